# register-file clock pins: the leaf buffers of each tree
set block [ord::get_db_block]
set leaf_drivers [dict create]
dict for {net_name flops} $::clock_net_flops {
    set drivers {}
    foreach flop $flops {
        set leaf [[[$block findInst $flop] findITerm CLK] getNet]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                dict set drivers [$leaf getName] [list $x $y]
            }
        }
    }
    dict set leaf_drivers $net_name $drivers
}
# Each pin gets a buffer of its own, fed from the net ahead of that leaf buffer, so that it sees
# about the same insertion delay and a sharp edge. The pin takes 25 fF, so the buffer is the largest.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry macro pin net_name
    set iterm [[$block findInst $macro] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best_distance inf
    dict for {leaf location} [dict get $leaf_drivers $net_name] {
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    set leaf_buffer ""
    foreach leaf_iterm [[$block findNet $nearest] getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf_buffer [$leaf_iterm getInst]
        }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "$macro/$pin fed by [$buffer getName] from [$feed getName]"
    incr index
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Scan enable is free in the flow only so that the shift paths get hold repair. Every sign-off mode
# holds it constant, and it settles between shift and capture at the scan clock, so its setup bound is
# the shift budget of 40% of the scan period rather than one core cycle.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# setup and hold against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
