set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count 16

# the clock root that drives a pin, past any buffers and inverters, found once for each net
proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set root [$inst getName]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set clock_roots($key) $root
    return $root
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $edge $x $y]
}
if {[dict size $domains] > $chain_count} {
    error "[dict size $domains] clock domains for $chain_count chains"
}

# chains stay within a domain, and each further chain goes to the domain with the longest chains,
# which keeps the longest chain as short as it can be
set chains_of {}
dict for {root flops} $domains {
    dict set chains_of $root 1
}
for {set count [dict size $domains]} {$count < $chain_count} {incr count} {
    set longest ""
    set longest_length 0
    dict for {root flops} $domains {
        set length [expr {int(ceil([llength $flops] / double([dict get $chains_of $root])))}]
        if {$length > $longest_length} {
            set longest $root
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# flops in rows of 5 um, alternately west to east and east to west
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst edge x y
        set row [expr {int($y / 5.0)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach root [lsort [dict keys $domains]] {
    set ordered [serpentine [dict get $domains $root]]
    set count [dict get $chains_of $root]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set piece [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
        # falling-edge flops go first, since a rising-edge flop after them takes their bit half a cycle
        # later, as a lockup latch would
        set falling [lsearch -all -inline -index 1 $piece L]
        set rising [lsearch -all -inline -index 1 $piece H]
        set chain [lmap flop [concat $falling $rising] {lindex $flop 0}]

        # a chain must not end on a synchroniser's first stage, which may feed only its second
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match *.meta_q* [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $chain] - 1} {
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        }
        lappend chains [list $root $chain]
    }
}

# a tie cell that drives nothing any more goes with its net
proc remove_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# stitch: scan_in, QN to SI along the chain, and the buffer at scan_out in place of its tie cell
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry root chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
            $output connect $previous
        }
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master]} {
            set buffer $driver
            set tie_net [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            remove_tie $tie_net
        } elseif {[string match TIELO* $driver_master]} {
            odb::dbInst_destroy $driver
        } else {
            error "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $previous
    set last [[lindex $chain end] getBBox]
    $buffer setLocation [$last xMin] [$last yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $index domain $root length [llength $chain]"
    foreach inst $chain {
        puts $report "  [$inst getName] [[$inst getMaster] getName]"
    }
    utl::info FLW 903 "scan chain $index: [llength $chain] flops on $root"
    incr index
}
close $report
