foreach variable {CHECK_ODB CHECK_MODE CHECK_CORNER CHECK_FIGURES PROJECT_DIR PLATFORM_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(PROJECT_DIR)/constraints/rra_$mode.sdc
set libraries [string toupper $corner]_LIB_FILES
foreach file [list $::env(CHECK_ODB) $sdc] {
    if {![file exists $file]} {
        puts "FAIL inputs: no file $file"
        exit 1
    }
}
if {![info exists ::env($libraries)] || [llength $::env($libraries)] == 0} {
    puts "FAIL inputs: no Liberty files for the $corner corner ($libraries)"
    exit 1
}

# one corner a session, because a second corner in the same session mixes latencies
define_corners $corner
foreach library $::env($libraries) {
    read_liberty -corner $corner $library
}
read_db $::env(CHECK_ODB)

if {[info exists ::env(CHECK_TREE_BUILT)] && $::env(CHECK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics [file tail $::env(CHECK_SPEF)]
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

set figures [open $::env(CHECK_FIGURES) w]
puts $figures [list session $mode $corner [file tail $::env(CHECK_ODB)] $parasitics]
