source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)
set stage [lindex [split [file tail $::env(VIEWS_ODB)] _] 0]
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name rra_$::env(VIEWS_MODE)_$corner -cell_name rra $::env(VIEWS_LIB)
