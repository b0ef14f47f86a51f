# Clock nets' load slew on global-route parasitics, before detailed routing. In route-10 the worst clock
# net read 166.6 ps here and 328.2 ps once extracted, over Liberty's 320 ps, while the next ones read
# 110.5 ps or less. Half the limit stops the flow here rather than after two hours of detailed routing.
set limit [expr {$::env(GRT_CLOCK_SLEW_LIMIT) * 1e-12}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set low [$block getMinLayerForClock]
set high [$block getMaxLayerForClock]
if {$low > 0 && $high > 0} {
    puts "clock layer range: [[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName]"
} else {
    puts "clock layer range: none set, clock nets take the signal layers"
}

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "clock net [$net getName] not found in the timing graph"
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [sta::net_load_pins $sta_net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set slew [sta::time_ui_sta $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_pin ne ""} {
        lappend rows [list $worst [$net getName] $worst_pin]
    }
}
if {![llength $rows]} {
    error "no clock net load slew was read"
}

set report [open $::env(REPORTS_DIR)/grt_clock_slew.txt w]
set over 0
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew net_name pin_name
    set line [format "%8.1f ps  %s  %s" [expr {$slew * 1e12}] $net_name $pin_name]
    puts $report $line
    if {$slew > $limit} {
        puts "over the limit: $line"
        incr over
    }
}
close $report
puts "clock nets read: [llength $rows], worst load slew [format %.1f [expr {[lindex [lsort -real -decreasing -index 0 $rows] 0 0] * 1e12}]] ps, over $::env(GRT_CLOCK_SLEW_LIMIT) ps: $over"
if {$over} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-clock-slew.odb
    error "$over clock nets over $::env(GRT_CLOCK_SLEW_LIMIT) ps of load slew at global routing"
}
