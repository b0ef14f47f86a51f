# Functional setup repair after the shift-mode hold passes, with their delay cells held. A port path
# into a D pin that needs delay in shift may share its port's net with the port's longest functional
# path: in route-5's first tree stage the last pass put two BUFx2 on sched_ready, 32.9 ps of functional
# setup went, and 6.5 ps was left against the flow's 10 ps margin. The logic behind the delay cells is
# repaired again here, against the flow SDC, and every delay cell is held so that none is removed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]

set delay_cells [get_cells hold*]
puts "[llength $delay_cells] hold delay cells held"
set_dont_touch $delay_cells
puts "functional before the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "functional after the repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_dont_touch $delay_cells

write_db $::env(RESULTS_DIR)/4_cts.odb
