foreach variable {CHECK_FIGURES CHECK_MODES CHECK_CORNERS CHECK_REPORT CLOCK_SKEW_MAX CLOCK_INSERTION_MAX
        CHANNEL_INSERTION_MAX DFI_INSERTION_MATCH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
set skew_max $::env(CLOCK_SKEW_MAX)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set channel_max $::env(CHANNEL_INSERTION_MAX)
set match_max $::env(DFI_INSERTION_MATCH)

set failures 0
set lines {}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}
proc fail {text} {
    global failures
    incr failures
    say "FAIL $text"
}

# figures of each mode and corner, each from a session of its own
set rows {}
set roots {}
set dfi {}
set source ""
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        set file [file join $::env(CHECK_FIGURES) ${mode}_$corner.txt]
        if {![file exists $file]} {
            fail "$mode $corner: no figures, the session did not run"
            continue
        }
        set channel [open $file]
        set records [split [string trim [read $channel]] \n]
        close $channel
        if {[lindex $records end] ne "end"} {
            fail "$mode $corner: figures end early, the session stopped"
            continue
        }
        foreach record [lrange $records 0 end-1] {
            switch -- [lindex $record 0] {
                session {
                    lassign $record - session_mode session_corner database parasitics
                    if {$session_mode ne $mode || $session_corner ne $corner} {
                        fail "$mode $corner: figures are of $session_mode $session_corner"
                    }
                    set source "$database, parasitics $parasitics"
                }
                domain {
                    lassign $record - clock root count low low_pin high high_pin
                    lappend rows [list $mode $corner $clock $root $count $low $low_pin $high $high_pin]
                    dict set roots [list $mode $corner $root] 1
                }
                unclocked {
                    lassign $record - count example
                    if {$count != 0} {
                        fail "$mode $corner: $count register clock pins without exactly one clock, such as $example"
                    }
                }
                dfi {
                    lassign $record - subchannel clocks registers measured mean
                    dict set dfi $subchannel $mode $corner [list $clocks $registers $measured $mean]
                }
                default {
                    fail "$mode $corner: unparsed line '$record'"
                }
            }
        }
    }
}
# the bounded trees must be found in every session
foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
        foreach root {u_core_clock_root u_clock_mux0 u_clock_mux1} {
            if {![dict exists $roots [list $mode $corner $root]]} {
                fail "$mode $corner: no registers behind $root"
            }
        }
    }
}

# skew and insertion by domain
say "clock tree of $source, late arrivals with the mode's derates"
say ""
say [format "%-8s %-6s %-9s %-18s %9s %9s %14s %7s  %s" mode corner clock root registers "skew (ps)" "insertion (ps)" limits result]
set details {}
foreach row $rows {
    lassign $row mode corner clock root count low low_pin high high_pin
    set skew [expr {$high - $low}]
    # Insertion is bounded for the core and memory clocks behind the core root and the channel muxes,
    # and only reported elsewhere: the specification bounds skew in every mode, but insertion only for
    # the core and memory clocks, which scan_clk is not.
    set limit -
    if {$clock in {core_clk mema_clk memb_clk}} {
        switch -glob -- $root {
            u_core_clock_root { set limit $insertion_max }
            u_clock_mux* { set limit $channel_max }
        }
    }
    set result pass
    if {$skew > $skew_max} {
        set result "FAIL skew"
    }
    if {$limit ne "-" && $high > $limit} {
        set result [expr {$result eq "pass" ? "FAIL insertion" : "$result, insertion"}]
    }
    if {$result ne "pass"} {
        incr failures
        lappend details "$mode $corner $clock $root: latest [format %.1f $high] ps at $high_pin"
        lappend details "$mode $corner $clock $root: earliest [format %.1f $low] ps at $low_pin"
    }
    say [format "%-8s %-6s %-9s %-18s %9d %9.1f %14.1f %7s  %s" $mode $corner $clock $root $count $skew $high $skew_max/$limit $result]
}
foreach detail $details {
    say $detail
}

# dfi capture registers, one rate against the other
say ""
say [format "%-10s %-6s %13s %13s %16s %5s  %s" subchannel corner "mema_clk (ps)" "memb_clk (ps)" "difference (ps)" limit result]
if {![dict size $dfi]} {
    fail "no dfi capture registers measured"
}
foreach subchannel [lsort -integer [dict keys $dfi]] {
    foreach corner $::env(CHECK_CORNERS) {
        set means {}
        set problem ""
        foreach {mode clock} {ddr6400 mema_clk ddr4800 memb_clk} {
            if {![dict exists $dfi $subchannel $mode $corner]} {
                set problem "no figures in $mode"
                continue
            }
            lassign [dict get $dfi $subchannel $mode $corner] clocks registers measured mean
            if {$registers == 0 || $measured != $registers} {
                set problem "$measured of $registers registers timed in $mode"
            } elseif {$clocks ne $clock} {
                set problem "registers on $clocks in $mode"
            } else {
                lappend means $mean
            }
        }
        if {$problem ne ""} {
            fail "dfi$subchannel $corner: $problem"
            continue
        }
        lassign $means mema memb
        set difference [expr {abs($mema - $memb)}]
        set result [expr {$difference <= $match_max ? "pass" : "FAIL"}]
        if {$result ne "pass"} {
            incr failures
        }
        say [format "%-10s %-6s %13.1f %13.1f %16.1f %5d  %s" $subchannel $corner $mema $memb $difference $match_max $result]
    }
}

say ""
if {$failures} {
    say "check_clock_tree: $failures [expr {$failures == 1 ? "item" : "items"}] failed"
} else {
    say "check_clock_tree: all items passed"
}
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
