# Functional setup and hold after a shift-mode hold repair, against the flow SDC. The check fails if
# either worst slack fell below the flow's margin while the repair took from it. Delay on a port path
# into a D pin is what the shift repair is for, and it takes from that port's functional setup: in
# route-4 the tree stage's repair took 28.8 ps from sched_ready, whose slack had risen to 39.6 ps once
# the spread leaves were split, and left 10.8 ps. A bound on the drop alone (5 ps, until then) stopped
# that run although the flow's margin held.
#
# After the tree stage (the default) it reads 4_cts.odb on placement estimates and the record of
# flow/cts_post.tcl; after the ECO, SETUP_CHECK_ODB, SETUP_CHECK_SPEF and SETUP_CHECK_RECORD name the
# final database, its extraction and the record of flow/eco_room.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [expr {[info exists ::env(SETUP_CHECK_ODB)] ? $::env(SETUP_CHECK_ODB) : "4_cts.odb"}]
set record_name [expr {[info exists ::env(SETUP_CHECK_RECORD)] ? $::env(SETUP_CHECK_RECORD) : "cts_functional_slack.txt"}]
read_db $::env(RESULTS_DIR)/$odb
source $::env(PLATFORM_DIR)/setRC.tcl
# parasitics before the SDC, whose port budgets are taken from the clock arrivals
if {[info exists ::env(SETUP_CHECK_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SETUP_CHECK_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]

set record [open $::env(REPORTS_DIR)/$record_name]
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
