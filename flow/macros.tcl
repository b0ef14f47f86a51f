set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_width [expr {$core_right - $core_left}]

set site_width 0.054
set row_height 0.27

proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}

# landing macros in two tiers above the receive band
set receive_band 24.0
set tier_gap 2.0
set bank_width 8.36
set bank_height 28.0
set lower_tier [on_grid [expr {$core_bottom + $receive_band}] $row_height]
set upper_tier [on_grid [expr {$lower_tier + $bank_height + $tier_gap}] $row_height]

# pins sit on the left edge, so banks stand in facing pairs around a routing channel, the west bank
# turned by 180 degrees and the east bank mirrored about x, both with their read pins to the north
set lower_pairs 6
set back_gap 0.54
set lower_pitch [expr {($core_width - 2.0) / $lower_pairs}]
set lower_channel [expr {$lower_pitch - $back_gap - 2 * $bank_width}]
set lower_start [expr {$core_left + 1.0 + $back_gap / 2}]
set column_width [expr {$core_width / 4}]
set upper_channel 14.0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![regexp {^g_sub\\?\[(\d)\\?\]\.u_landing\.g_bank\\?\[(\d)\\?\]\.} [$inst getName] -> subchannel bank]} {
        error "landing macro [$inst getName] has no subchannel and bank in its name"
    }
    if {$bank < 3} {
        # lower tier: banks 0 to 2 of every subchannel, six pairs across the core
        set slot [expr {3 * $subchannel + $bank}]
        set pair [expr {$slot / 2}]
        set x [on_grid [expr {$lower_start + $pair * $lower_pitch}] $site_width]
        if {$slot % 2} {
            set x [expr {$x + [on_grid [expr {$bank_width + $lower_channel}] $site_width]}]
        }
        set y $lower_tier
    } else {
        # upper tier: banks 3 and 4, one pair centred on the subchannel's column
        set x [on_grid [expr {$core_left + $subchannel * $column_width + ($column_width - 2 * $bank_width - $upper_channel) / 2}] $site_width]
        set slot [expr {$bank - 3}]
        if {$slot} {
            set x [expr {$x + [on_grid [expr {$bank_width + $upper_channel}] $site_width]}]
        }
        set y $upper_tier
    }
    set orientation [expr {$slot % 2 ? "MX" : "R180"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# tag table in the north-west corner, pins facing the request unit to its east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($micron)}]
    set y [on_grid [expr {$core_top - $height}] $row_height]
    if {$y + $height > $core_top} {
        set y [expr {$y - $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list [on_grid $core_left $site_width] $y] -orientation MY
}
