set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach variable {PLACED_ODB SYNTH_ODB FLOW_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs: $variable does not name a file"
        exit 1
    }
}

# cell area at synthesis, read into a database of its own
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set synth_micron [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($synth_micron) / $synth_micron}]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline and utilization
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - 1.5) <= 0.005}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
set start [expr {100.0 * $synth_area / $core_area}]
result utilization [expr {abs($start - 56.0) <= 1.0}] [format "%.1f%% of the core at synthesis (%.0f of %.0f um2)" $start $synth_area $core_area]

set placed_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set placed_area [expr {$placed_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "INFO placed utilization %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# macros: bands, columns, orientation and keep-outs
set band_receive [expr {$core_bottom + 22.0}]
set band_core [expr {$core_bottom + 86.0}]
set column_width [expr {($core_right - $core_left) / 4}]
set halo 1.0
set macros {}
set landing 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set orientation [$inst getOrient]
    result fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "placement status [$inst getPlacementStatus]"
    if {[regexp {^g_sub\\?\[(\d)\\?\]\.u_landing\.g_bank\\?\[(\d)\\?\]\.} $name -> subchannel bank]} {
        incr landing
        set centre [expr {($left + $right) / 2}]
        set column [expr {int(($centre - $core_left) / $column_width)}]
        result column/$name [expr {$column == $subchannel}] [format "centre at x %.1f um, in column %d" $centre $column]
        result band/$name [expr {$bottom >= $band_receive && $top <= $band_core}] [format "y %.1f to %.1f um, landing band %.1f to %.1f" $bottom $top $band_receive $band_core]
        result orientation/$name [expr {$orientation in {R180 MX}}] "$orientation, read pins to the north"
    } elseif {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set corner [expr {$left - $core_left <= 1.0 && $core_top - $top <= 1.0}]
        result corner/$name $corner [format "at %.1f, %.1f um, north-west corner of the core" $left $top]
        result orientation/$name [expr {$orientation eq "MY"}] "$orientation, pins to the east"
    } else {
        result macro/$name 0 "unexpected macro [[$inst getMaster] getName]"
    }
}
result macro_count [expr {[llength $macros] == 21 && $landing == 20}] "[llength $macros] macros, $landing landing banks"

# the pin edge of every macro faces at least 5 um of free space
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {R180 MY}}]
    set edge [microns [expr {$pins_east ? [$box xMax] : [$box xMin]}]]
    set free [expr {$pins_east ? $core_right - $edge : $edge - $core_left}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$pins_east && [microns [$other_box xMin]] >= $edge} {
            set free [expr {min($free, [microns [$other_box xMin]] - $edge)}]
        } elseif {!$pins_east && [microns [$other_box xMax]] <= $edge} {
            set free [expr {min($free, $edge - [microns [$other_box xMax]])}]
        }
    }
    result channel/[$inst getName] [expr {$free >= 5.0}] [format "%.1f um free before the pins" $free]
}

proc near_macro {box macros halo} {
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[microns [$box xMax]] > [microns [$keep_out xMin]] - $halo && [microns [$box xMin]] < [microns [$keep_out xMax]] + $halo &&
            [microns [$box yMax]] > [microns [$keep_out yMin]] - $halo && [microns [$box yMin]] < [microns [$keep_out yMax]] + $halo} {
            return 1
        }
    }
    return 0
}

# keep-outs: no row within the halo of a macro, and once placement is legal, no cell either
set rows 0
foreach row [$block getRows] {
    if {[near_macro [$row getBBox] $macros [expr {$halo - 0.01}]]} {
        incr rows
    }
}
result keep_out_rows [expr {$rows == 0}] "$rows rows within $halo um of a macro"

if {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[near_macro [$inst getBBox] $macros [expr {$halo - 0.01}]]} {
            incr intruders
        }
    }
    result keep_out_cells [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
}

# pins: sides, subchannel order and layers
proc side {bterm} {
    global die_width die_height
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < 0.5} { return south }
    if {$y > $die_height - 0.5} { return north }
    if {$x < 0.5} { return west }
    if {$x > $die_width - 0.5} { return east }
    return inside
}

set wrong {}
set unplaced {}
set high {}
array set span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0 || [[$bterm getBBox] dx] == 0} {
        lappend unplaced $name
        continue
    }
    switch -regexp -- $name {
        {^dfi\d_} { set expected south }
        {^(req|sched|flit|crd)_} { set expected north }
        default { set expected west }
    }
    if {[side $bterm] ne $expected} {
        lappend wrong "$name on the [side $bterm] edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
                lappend high $name
            }
        }
    }
    if {[regexp {^dfi(\d)_} $name -> subchannel]} {
        set x [microns [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
        lappend span($subchannel) $x
    }
}
result pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal ports without a pin [lrange $unplaced 0 4]"
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
result pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above M7 [lrange $high 0 4]"
for {set subchannel 0} {$subchannel < 4} {incr subchannel} {
    if {![info exists span($subchannel)]} {
        result dfi_order/$subchannel 0 "no pins of dfi$subchannel"
        continue
    }
    set from [tcl::mathfunc::min {*}$span($subchannel)]
    set to [tcl::mathfunc::max {*}$span($subchannel)]
    set column_from [expr {$core_left + $subchannel * $column_width}]
    set inside [expr {$from >= $column_from && $to <= $column_from + $column_width}]
    result dfi_order/$subchannel $inside [format "dfi%d pins from %.1f to %.1f um, column %.1f to %.1f" $subchannel $from $to $column_from [expr {$column_from + $column_width}]]
}

# routing layers of the flow, and the supply pins on the top mesh only
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
result routing_layers [expr {[regexp {MIN_ROUTING_LAYER\s*=\s*M2\s} $settings] && [regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $settings]}] "flow signal layers M2 to M7"
set supply_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        result supply/$net_name 0 "no net $net_name"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                lappend supply_layers [[$pin_box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq "M9"}] "supply pins on $supply_layers"

# scan: every flop off the raw memory clocks is a scan flop, in 16 chains of one clock each
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    set key [$net getName]
    if {[info exists clock_roots($key)]} { return $clock_roots($key) }
    while {1} {
        set driver [driver_of $net]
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

# the scan inputs of a net's loads, past buffers that repair or isolation added
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {mema_clk memb_clk}} {
            lappend plain "[$inst getName] on $root"
        }
    }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops off the raw memory clocks [lrange $plain 0 2]"

set seen 0
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        result chain/$index 0 "no port scan_in\[$index\]"
        continue
    }
    set heads [scan_loads [$bterm getNet]]
    if {[llength $heads] != 1} {
        result chain/$index 0 "scan_in\[$index\] reaches [llength $heads] scan inputs"
        continue
    }
    set inst [lindex $heads 0]
    set roots {}
    set length 0
    set rising_seen 0
    set order_ok 1
    set ended 0
    while {$length <= $scan_flops} {
        incr length
        lappend roots [clock_root [$inst findITerm CLK]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set rising_seen 1
        } elseif {$rising_seen} {
            set order_ok 0
        }
        set output [[$inst findITerm QN] getNet]
        if {[reaches_port $output "scan_out\[$index\]"]} {
            set ended 1
            break
        }
        set next [scan_loads $output]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
    }
    set roots [lsort -unique $roots]
    set last_stage [string match *.meta_q* [$inst getName]]
    set ok [expr {$ended && [llength $roots] == 1 && $order_ok && !$last_stage}]
    result chain/$index $ok "$length flops on $roots, ends at scan_out\[$index\]: $ended, falling edge first: $order_ok, ends on a first synchroniser stage: $last_stage"
    incr seen $length
    lappend lengths $length
}
result chain_cover [expr {$seen == $scan_flops}] "chains hold $seen of $scan_flops scan flops"
if {[llength $lengths]} {
    puts "INFO chain lengths $lengths"
}

# band contents, by the registers that keep their unit's name
proc unit_flops {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $xs $ys]
}

for {set subchannel 0} {$subchannel < 4} {incr subchannel} {
    lassign [unit_flops "^g_sub\\\\?\\\[$subchannel\\\\?\\\]\\.u_rx\\."] xs ys
    if {![llength $xs]} {
        result receive/$subchannel 0 "no registers of g_sub\[$subchannel\].u_rx"
        continue
    }
    set column_from [expr {$core_left + $subchannel * $column_width}]
    set x [median $xs]
    set y [median $ys]
    set ok [expr {$x >= $column_from && $x <= $column_from + $column_width && $y <= $band_core}]
    result receive/$subchannel $ok [format "registers centred at %.1f, %.1f um, below the core band at %.1f" $x $y $band_core]
}
foreach {unit pattern} {packer {^u_packer\.} lanes {^g_lane\\?\[} arbiter {^u_arb\.}} {
    lassign [unit_flops $pattern] xs ys
    if {![llength $ys]} {
        result core_band/$unit 0 "no registers match $pattern"
        continue
    }
    set y [median $ys]
    result core_band/$unit [expr {$y >= $band_receive + 28.0}] [format "registers centred at y %.1f um, above the lower tier" $y]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
