# Hold repair in the shift mode, after the tree and the functional repair.
#
# In shift every root passes scan_clk and the shift SDC times every port against the mean scan_clk
# arrival over all registers, which the core and memory trees set. The ring tree is about 190 ps
# shorter, so its outputs change too early, and scan inputs into chain heads on the later trees change
# too early for them (route-2: -30.0 ps and -26.4 ps at the fast corner). The flow SDC can't show
# either, so the shift SDC is read here on the repaired tree and its hold misses get delay cells.
# Port paths into scan flops' D pins keep their hold checks too. They are repaired in a second pass of
# their own, since many of them carry functional inputs whose setup the shift SDC can't see: in one pass
# with 15 ps on every path the repair put 6,844 buffers in and took 29.8 ps of functional setup from
# sched_ready. flow/setup_check.tcl then holds the functional slack to its value before.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rra_shift.sdc
set_propagated_clock [all_clocks]
if {!$::env(SHIFT_HOLD_PORTS_TO_D)} {
    set_false_path -hold -from [all_inputs] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
}

puts "shift mode before the repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

set margin [expr {$::env(SHIFT_HOLD_PORTS_TO_D) ? $::env(SHIFT_PORT_HOLD_MARGIN) : $::env(SHIFT_HOLD_MARGIN)}]
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "shift mode after the repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/4_cts.odb
