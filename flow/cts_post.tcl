set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Channel trees: the delay buffers that latency balancing put inside them come out again. It pads the
# trees from placement estimates, and in route-2 it put 31 into channel 1's tree, which moved some
# sinks two levels later and left a few others alone on their leaf buffers, 101.8 ps of skew. The
# buffers ahead of the select synchronizers on the raw memory clocks stay.
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {![string match *u_cq.write_clk* [$input getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "delay buffers taken out of the channel trees: $removed"

# Channel trees: each branch buffer goes to the centre of its loads, the deepest level first. The tree
# builder left some 25 to 40 um away from them beside the register files.
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_([0-9]+)_.*u_cq\.write_clk} [$inst getName] -> level] && $level > 0
        && ![string match clkbuf_leaf* [$inst getName]]} {
        lappend branches [list $level $inst]
    }
}
foreach entry [lsort -integer -decreasing -index 0 $branches] {
    set inst [lindex $entry 1]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    if {abs($x - $old_x) + abs($y - $old_y) > 10 * $micron} {
        $inst setLocation $x $y
        puts "[$inst getName] moved by [format %.1f [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($micron)}]] um to the centre of its loads"
    }
}

# Feed nets for the buffers added below. A cut's far group and a register-file clock buffer were fed from
# the net ahead of one leaf buffer whatever its place: in route-10 the net ahead of a leaf beside a
# register file carried a cut leaf's far half and three register-file clock buffers, 70 by 52 um in
# all, and its loads saw 328.2 ps of slew once extracted against 72.0 ps estimated. Each added buffer
# now takes the net ahead of a leaf buffer of the same tree whose driver is nearest to it, so that its
# latency stays that of a leaf and its wire stays short.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "[$net getName]: no clock root within 40 buffers"
}
set tree_feeds [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set feed [[$inst findITerm A] getNet]
    set root [tree_root $feed]
    if {![dict exists $tree_feeds $root] || $feed ni [dict get $tree_feeds $root]} {
        dict lappend tree_feeds $root $feed
    }
}
proc nearest_feed {leaf_buffer x y} {
    upvar tree_feeds tree_feeds
    set own_feed [[$leaf_buffer findITerm A] getNet]
    set root [tree_root $own_feed]
    if {![dict exists $tree_feeds $root]} {
        return $own_feed
    }
    set best ""
    set best_distance inf
    foreach feed [dict get $tree_feeds $root] {
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $feed
                }
            }
        }
    }
    if {$best eq ""} {
        error "[$leaf_buffer getName]: no leaf feed net in the tree of $root"
    }
    return $best
}
set micron_double [expr {double($micron)}]
proc feed_report {buffer feed} {
    upvar micron_double micron_double
    lassign [$buffer getLocation] x y
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
        }
    }
    return [format "%s fed from %s, %.1f um from its driver" [$buffer getName] [$feed getName] \
        [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $micron_double}]]
}

# Lower-tier register-file pairs block M1 to M4 over 17 um by 28 um. A leaf with sinks on both sides
# of one was routed round its end: in route-2 one core leaf ran 127 um on M2 to M4 and its clock pins
# saw 171.55 ps of slew at TT. The sinks on the far side from the leaf buffer get a buffer of their
# own, fed from the net ahead of that leaf buffer.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set walls {}
foreach box [lsort -integer -index 0 $boxes] {
    lassign $box left bottom right top
    set merged 0
    for {set index 0} {$index < [llength $walls]} {incr index} {
        lassign [lindex $walls $index] wall_left wall_bottom wall_right wall_top
        if {$bottom == $wall_bottom && $top == $wall_top && $left - $wall_right < $micron} {
            lset walls $index [list $wall_left $wall_bottom $right $wall_top]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend walls $box
    }
}
set pairs {}
foreach wall $walls {
    if {[lindex $wall 2] - [lindex $wall 0] > 12 * $micron} {
        lappend pairs $wall
    }
}
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach pair $pairs {
        lassign $pair left bottom right top
        set west {}
        set east {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$y < $bottom || $y > $top} continue
            if {$x < $left} {
                lappend west $iterm
            } elseif {$x > $right} {
                lappend east $iterm
            }
        }
        if {![llength $west] || ![llength $east]} continue
        set far [expr {$driver_x < ($left + $right) / 2 ? $east : $west}]
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $far]
        set feed [nearest_feed [$driver getInst] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_index]
        set output [odb::dbNet_create $block clknet_split_$split_index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        puts "[$net getName]: $count sinks beyond a register-file pair moved to clkbuf_split_$split_index"
        puts [feed_report $buffer $feed]
        incr split_index
        break
    }
}

# Leaves spread over two groups. The builder's clusters may span 80 um, and a leaf whose sinks lie in two
# groups around the register files was routed on M2 to M4 round them: in route-3 two leaves ran 112 and
# 126 um and their clock pins saw 128.08 and 98.2 ps of slew at TT. clknet_leaf_307_core_clock had its
# buffer beside one register-file pair and 19 of its 30 sinks beyond it, but none on the buffer's own side
# within the pair's height, so the rule above passed it over; clknet_leaf_27 of channel 0 had its buffer
# in the gap between the two tiers and its sinks above and below them. Those were the only leaves whose
# sinks spanned more than 60 um (half-perimeter); the next one spanned 53.6 um. A leaf over the bound is
# cut in two by position (two-means from its two farthest sinks): the group nearer the leaf buffer keeps
# it, and the buffer moves to that group's centre; the other group gets a buffer of its own at its centre,
# fed from the net ahead of the leaf buffer, as a split above does. The bound was 55 um until route-5,
# where channel 0's leaf 26 spanned 52.3 um and was left whole: its 15 farthest clock pins saw up to
# 82.97 ps of slew at TT against 60 in sign-off's clock check, and were channel 0's latest sinks, 20 ps
# later than in route-4. Core leaf 295 spanned 53.6 um; the next leaf spans 42.8 um.
set spread_bound [expr {45 * $micron}]
proc sink_groups {sinks} {
    set points [lmap iterm $sinks {[$iterm getInst] getLocation}]
    set first [lindex $points 0]
    set seed_a $first
    set best -1
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}]
        if {$distance > $best} {
            set best $distance
            set seed_a $point
        }
    }
    set seed_b $seed_a
    set best -1
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - [lindex $seed_a 0]) + abs([lindex $point 1] - [lindex $seed_a 1])}]
        if {$distance > $best} {
            set best $distance
            set seed_b $point
        }
    }
    set centres [list $seed_a $seed_b]
    for {set round 0} {$round < 20} {incr round} {
        set groups [list {} {}]
        foreach iterm $sinks point $points {
            lassign $point x y
            set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
            set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $iterm]]
        }
        set centres [lmap group $groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [expr {max(1, [llength $group])}]
            list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }]
    }
    return [list $groups $centres]
}
set spread_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $spread_bound} {
        lappend spread_nets [list $net $driver $sinks $span]
    }
}
foreach entry $spread_nets {
    lassign $entry net driver sinks span
    lassign [sink_groups $sinks] groups centres
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
        error "[$net getName]: its sinks spread over [format %.1f [expr {$span / double($micron)}]] um and did not fall into two groups"
    }
    set leaf_buffer [$driver getInst]
    lassign [$leaf_buffer getLocation] driver_x driver_y
    set distances [lmap centre $centres {expr {abs($driver_x - [lindex $centre 0]) + abs($driver_y - [lindex $centre 1])}}]
    set near [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
    set far [expr {1 - $near}]
    set feed [nearest_feed $leaf_buffer {*}[lindex $centres $far]]
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_index]
    set output [odb::dbNet_create $block clknet_split_$split_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm [lindex $groups $far] {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}[lindex $centres $far]
    $buffer setPlacementStatus PLACED
    $leaf_buffer setLocation {*}[lindex $centres $near]
    puts [format "%s: sinks over %.1f um, %d kept and its buffer moved %.1f um to their centre, %d moved to clkbuf_split_%d" \
        [$net getName] [expr {$span / double($micron)}] [llength [lindex $groups $near]] \
        [expr {[lindex $distances $near] / double($micron)}] [llength [lindex $groups $far]] $split_index]
    puts [feed_report $buffer $feed]
    incr split_index
}

# register-file clock pins: the leaf buffers of each tree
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

# The buffer stands on the core's nearest M5 supply strap rather than at the pin. Macro halos cut the
# straps, and at the end of a row beside a macro these buffers drew their current over up to 5 um of
# M1 and M2 rail (17.9 mV of static drop in route-2, the worst point once the macros' own grid was
# mended).
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2 * $micron}] [expr {[$box xMax] + 2 * $micron}] [$box yMin] [$box yMax]]
    }
}
set core_straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set over_macro 0
        foreach macro_box $macro_boxes {
            lassign $macro_box left right bottom top
            if {$center > $left && $center < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                set over_macro 1
            }
        }
        if {!$over_macro} {
            lappend core_straps [list $center [$box yMin] [$box yMax]]
        }
    }
}
proc nearest_strap {x y} {
    upvar core_straps core_straps
    set best ""
    set best_distance inf
    foreach strap $core_straps {
        lassign $strap center bottom top
        if {$y < $bottom || $y > $top} continue
        set distance [expr {abs($center - $x)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $center
        }
    }
    if {$best eq ""} {
        error "no core M5 strap crosses y = $y"
    }
    return $best
}
set buffer_width [$buffer_master getWidth]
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
    set buffer_x [expr {[nearest_strap $pin_x $pin_y] - $buffer_width / 2}]
    set buffer_y [expr {round($pin_y)}]
    set feed [nearest_feed $leaf_buffer $buffer_x $buffer_y]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts "$macro/$pin: [feed_report $buffer $feed]"
    incr index
}
detailed_placement

# the clock nets' wide rule (flow/cts.mk)
if {$::env(CLOCK_NDR)} {
    set tech [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach name {M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        lappend widths $name [expr {2.0 * [$layer getWidth] / $micron}]
        lappend spacings $name [expr {2.0 * [$layer getSpacing] / $micron}]
    }
    create_ndr -name RRA_CLOCK_2W2S -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule RRA_CLOCK_2W2S]
    if {$rule eq "NULL"} {
        error "the clock nets' rule RRA_CLOCK_2W2S was not created"
    }
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            $net setNonDefaultRule $rule
            incr ruled
        }
    }
    puts "clock nets at twice the width and spacing on M4 to M7 ($widths; $spacings): $ruled"
}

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

# functional slack for the check after the shift-mode hold repair
set record [open $::env(REPORTS_DIR)/cts_functional_slack.txt w]
puts $record [format "%.3f %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
# each input's functional setup slack, for the shift repair's larger margin on port paths with room
set record [open $::env(REPORTS_DIR)/cts_port_room.txt w]
foreach port [all_inputs] {
    puts $record "[get_full_name $port] [get_property $port slack_max]"
}
close $record
