# fast model of one mode written with both corners loaded
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_MODEL_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_DIR)/rra_$corner.spef
}
set stage [lindex [split [file tail $::env(VIEWS_ODB)] _] 0]
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
write_timing_model -scene fast -library_name rra_$::env(VIEWS_MODE)_fast -cell_name rra $::env(VIEWS_LIB)
