source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env(TC_NLDM_LIB_FILES) {
    read_liberty $library
}
foreach library $::env(ADDITIONAL_LIBS) {
    read_liberty $library
}
read_db $::env(IR_ODB)
read_sdc $::env(PROJECT_DIR)/constraints/rra_ddr6400.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
estimate_parasitics -placement

# each register file at the specification's 1.8 mW, the logic at the default activity
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.8e-3
    }
}
report_power > $::env(IR_REPORT)
report_power -instances [get_cells {u_core_clock_root.u_cell u_ring_clock_root.u_cell u_clock_mux*.u_scan.u_cell}] > $::env(IR_REPORT).roots

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
    analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_REPORT).$net.csv
}
