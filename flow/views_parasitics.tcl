source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set stage [lindex [split [file tail $::env(VIEWS_ODB)] _] 0]

# routed: extraction, or the flow's own spef where the platform has no rules
# placed: wire estimate, since there is nothing to extract yet
if {$stage >= 5 && [info exists ::env(RCX_RULES)] && [file exists $::env(RCX_RULES)]} {
    # the extractor drops a capacitance summary in the working folder
    set here [pwd]
    cd [file dirname $::env(VIEWS_SPEF)]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_SPEF)
    file delete $::env(DESIGN_NAME).totCap
    cd $here
} elseif {$stage >= 5} {
    set flow_spef [file rootname $::env(VIEWS_ODB)].spef
    if {![file exists $flow_spef]} {
        error "no extraction rules and no $flow_spef"
    }
    file copy -force $flow_spef $::env(VIEWS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # clock wires as the flow estimates them once the tree is built
    if {$stage >= 4} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
}
