source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CONGESTION_ODB)
source $::env(FASTROUTE_TCL)

# clock nets are left out, because before the tree each is one net of up to 9,300 pins, which piled
# 65,535 tracks of use onto one gcell edge and stopped the router (GRT-0229)
global_route -congestion_iterations 30 -allow_congestion -verbose -skip_large_fanout_nets 1000 \
    -congestion_report_file $::env(CONGESTION_REPORT).overflow.rpt

# track use by layer over the landing band, as the length that the guides put in the band against
# the tracks that cross it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_bottom 1e9
set band_top 0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![string match *u_landing* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_top [expr {max($band_top, [$box yMax])}]
    set macro_area [expr {$macro_area + [$box getDX] / double($micron) * [$box getDY] / double($micron)}]
}
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [$core xMax]

set used {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set left [expr {max([$box xMin], $band_left)}]
        set right [expr {min([$box xMax], $band_right)}]
        set bottom [expr {max([$box yMin], $band_bottom)}]
        set top [expr {min([$box yMax], $band_top)}]
        if {$left >= $right || $bottom >= $top} continue
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
            set length [expr {($right - $left) / double($micron)}]
        } else {
            set length [expr {($top - $bottom) / double($micron)}]
        }
        dict set used $layer [expr {([dict exists $used $layer] ? [dict get $used $layer] : 0) + $length}]
    }
}

set report [open $::env(CONGESTION_REPORT) w]
set width [expr {($band_right - $band_left) / double($micron)}]
set height [expr {($band_top - $band_bottom) / double($micron)}]
puts $report [format "landing band %.1f x %.1f um at y %.1f" $width $height [expr {$band_bottom / double($micron)}]]
set open_share [expr {1.0 - $macro_area / ($width * $height)}]
puts $report [format "macros cover %.0f%% of it and block M1 to M4" [expr {100.0 * (1.0 - $open_share)}]]
puts $report [format "%-6s %-10s %12s %12s %7s" layer direction "guides (um)" "tracks (um)" "use"]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [expr {[$layer getPitch] / double($micron)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [expr {$height / $pitch * $width}]
    } else {
        set tracks [expr {$width / $pitch * $height}]
    }
    if {[$layer getRoutingLevel] <= 4} {
        set tracks [expr {$tracks * $open_share}]
    }
    set length [expr {[dict exists $used $layer_name] ? [dict get $used $layer_name] : 0}]
    puts $report [format "%-6s %-10s %12.0f %12.0f %6.1f%%" $layer_name [$layer getDirection] $length $tracks [expr {100.0 * $length / $tracks}]]
}
close $report
