# Functional timing of the routed database before the shift-mode hold ECO, against the flow SDC with
# the extracted parasitics: each input's setup slack, from which the ECO takes the inputs whose port
# paths into D pins it may delay, and the worst setup and hold, which the check after the ECO holds.
#
# Reads RESULTS_DIR/6_final.odb and 6_final.spef, writes REPORTS_DIR/eco_port_room.txt and
# eco_functional_slack.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# the parasitics come before the SDC, whose port budgets are taken from the clock arrivals
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]

set record [open $::env(REPORTS_DIR)/eco_functional_slack.txt w]
puts $record [format "%.3f %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
set record [open $::env(REPORTS_DIR)/eco_port_room.txt w]
foreach port [all_inputs] {
    puts $record "[get_full_name $port] [get_property $port slack_max]"
}
close $record
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
