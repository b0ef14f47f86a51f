foreach variable {CHECK_ODB FLOORPLAN_CONFIG AREA_UTILIZATION_MAX CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
foreach variable {CHECK_ODB FLOORPLAN_CONFIG} {
    if {![file exists $::env($variable)]} {
        puts "FAIL inputs: no file $::env($variable)"
        exit 1
    }
}
set utilization_max $::env(AREA_UTILIZATION_MAX)

# outline of the floorplan settings
set config [open $::env(FLOORPLAN_CONFIG)]
set settings [read $config]
close $config
set number {(-?[0-9.]+)}
if {![regexp -line "^\\s*(?:export\\s+)?DIE_AREA\\s*\\??=\\s*$number\\s+$number\\s+$number\\s+$number\\s*$" $settings \
        -> left bottom right top]} {
    puts "FAIL inputs: no DIE_AREA of four numbers in $::env(FLOORPLAN_CONFIG)"
    exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]

# cells and macros, without fill and decap
set cell_area 0.0
set macro_area 0.0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr spacers
        continue
    }
    set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# half a database unit of tolerance
set outline_ok 1
foreach actual $die_box expected [list $left $bottom $right $top] {
    if {abs($actual - $expected) > 0.5 / $micron} {
        set outline_ok 0
    }
}

set failures 0
set lines [list "area of [file tail $::env(CHECK_ODB)]" ""]
lappend lines [format "%-20s %20s %20s  %s" item measured expected result]
lappend lines [format "%-20s %20s %20s  %s" "die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    [format "%.3f x %.3f" [expr {$right - $left}] [expr {$top - $bottom}]] [expr {$outline_ok ? "pass" : "FAIL"}]]
lappend lines [format "%-20s %20s %20s" "die origin (um)" [format "%.3f, %.3f" {*}[lrange $die_box 0 1]] [format "%.3f, %.3f" $left $bottom]]
lappend lines [format "%-20s %20.1f" "die_area_um2" [expr {$die_width * $die_height}]]
lappend lines [format "%-20s %20.1f" "core area (um2)" $core_area]
lappend lines [format "%-20s %20.1f" "cell area (um2)" $cell_area]
lappend lines [format "%-20s %20.1f" "macro area (um2)" $macro_area]
lappend lines [format "%-20s %20.1f %20s  %s" "utilization (%)" $utilization "at most $utilization_max" \
    [expr {$utilization <= $utilization_max ? "pass" : "FAIL"}]]
lappend lines "fill and decap cells left out: $spacers"
if {!$outline_ok} {
    incr failures
}
if {$utilization > $utilization_max} {
    incr failures
}
lappend lines ""
if {$failures} {
    lappend lines "check_area: $failures [expr {$failures == 1 ? "item" : "items"}] failed"
} else {
    lappend lines "check_area: all items passed"
}

puts [join $lines \n]
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
