# Functional setup and hold after the shift-mode hold repair, against the flow SDC as the tree stage
# timed them. The stage fails if either worst slack fell below the flow's margin while the repair took
# from it. Delay on a port path into a D pin is what the shift repair is for, and it takes from that
# port's functional setup: in route-4 it took 28.8 ps from sched_ready, whose slack had risen to 39.6 ps
# once the spread leaves were split, and left 10.8 ps. A bound on the drop alone (5 ps, until then) stopped
# that run although the flow's margin held.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]

set record [open $::env(REPORTS_DIR)/cts_functional_slack.txt]
lassign [split [string trim [read $record]]] setup_before hold_before
close $record
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "functional setup %.1f ps before the shift repair, %.1f ps after" $setup_before $setup_after]
puts [format "functional hold %.1f ps before the shift repair, %.1f ps after" $hold_before $hold_after]
report_checks -path_delay max -group_path_count 3 -digits 1
foreach {kind before after margin} [list setup $setup_before $setup_after $::env(SETUP_SLACK_MARGIN) \
                                        hold $hold_before $hold_after $::env(HOLD_SLACK_MARGIN)] {
    if {$after < $margin && $after < $before - 0.5} {
        error [format "the shift-mode hold repair took %.1f ps of functional %s, leaving %.1f ps" [expr {$before - $after}] $kind $after]
    }
}
