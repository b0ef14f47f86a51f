source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rra.lef
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/rra.v

# taps, fill and decap stay in the powered netlist, so that it describes the whole GDS
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/rra_power.v
