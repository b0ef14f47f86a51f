foreach variable {CHECK_FIGURES CHECK_MODES CHECK_CORNERS CHECK_REPORT GRAY_SPREAD_MAX} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
set spread_max $::env(GRAY_SPREAD_MAX)

# four completion pointers of 6 bits
set pointers 4
set pointer_bits 6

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

set bits {}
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
                bit {
                    lassign $record - subchannel stage late early launch clocks
                    dict lappend bits [list $subchannel $mode $corner] [list $stage $late $early $launch $clocks]
                }
                unmatched {
                    fail "$mode $corner: synchronizer stage outside a subchannel, [lindex $record 1]"
                }
                default {
                    fail "$mode $corner: unparsed line '$record'"
                }
            }
        }
    }
}

say "completion pointer arrival at the first synchronizer stage, $source"
say ""
say [format "%-10s %-8s %-6s %-9s %4s %14s %12s %11s %5s  %s" subchannel mode corner launch bits "earliest (ps)" "latest (ps)" "spread (ps)" limit result]
set details {}
foreach subchannel [lsort -unique [lmap key [dict keys $bits] {lindex $key 0}]] {
    foreach mode $::env(CHECK_MODES) {
        foreach corner $::env(CHECK_CORNERS) {
            set key [list $subchannel $mode $corner]
            if {![dict exists $bits $key]} {
                fail "subchannel $subchannel $mode $corner: no pointer bits"
                continue
            }
            set earliest ""
            set latest ""
            set launch_clocks {}
            set problems {}
            foreach bit [dict get $bits $key] {
                lassign $bit stage late early launch clocks
                if {[llength $launch] != 1} {
                    lappend problems "$stage has [llength $launch] launch registers"
                    continue
                }
                if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                    lappend problems "$stage has no timed arrival"
                    continue
                }
                lappend launch_clocks {*}$clocks
                if {$earliest eq "" || $early < [lindex $earliest 0]} {
                    set earliest [list $early $stage $launch]
                }
                if {$latest eq "" || $late > [lindex $latest 0]} {
                    set latest [list $late $stage $launch]
                }
            }
            set count [llength [dict get $bits $key]]
            if {$count != $pointer_bits} {
                lappend problems "$count bits, not $pointer_bits"
            }
            if {[llength $problems] || $earliest eq ""} {
                fail "subchannel $subchannel $mode $corner: [join $problems {, }]"
                continue
            }
            set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
            set result [expr {$spread <= $spread_max ? "pass" : "FAIL"}]
            if {$result ne "pass"} {
                incr failures
                lappend details "subchannel $subchannel $mode $corner: latest at [lindex $latest 1] from [join [lindex $latest 2]]"
                lappend details "subchannel $subchannel $mode $corner: earliest at [lindex $earliest 1] from [join [lindex $earliest 2]]"
            }
            say [format "%-10s %-8s %-6s %-9s %4d %14.1f %12.1f %11.1f %5d  %s" $subchannel $mode $corner \
                [join [lsort -unique $launch_clocks] ,] $count [lindex $earliest 0] [lindex $latest 0] $spread $spread_max $result]
        }
    }
}
set found [llength [lsort -unique [lmap key [dict keys $bits] {lindex $key 0}]]]
if {$found != $pointers} {
    fail "$found completion pointers found, not $pointers"
}
foreach detail $details {
    say $detail
}

say ""
if {$failures} {
    say "check_gray_skew: $failures [expr {$failures == 1 ? "item" : "items"}] failed"
} else {
    say "check_gray_skew: all items passed"
}
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
