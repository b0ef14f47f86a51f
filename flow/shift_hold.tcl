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
set d_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
set margin $::env(SHIFT_HOLD_MARGIN)
if {$::env(SHIFT_HOLD_PORTS_TO_D) eq "room"} {
    # Port paths into D pins whose port has functional setup to spare get the larger margin. In route-4
    # the tree stage met them with 10 ps on placement estimates, and routing left 288 of them at -12.5 ps
    # at the fast corner, as the scan legs to the channel roots came out 17 to 25 ps slower than in
    # route-3. The other ports keep their check in the next pass, at the common margin.
    set tight {}
    set record [open $::env(REPORTS_DIR)/cts_port_room.txt]
    foreach line [split [string trim [read $record]] \n] {
        lassign $line port room
        if {$room < $::env(SHIFT_PORT_ROOM)} {
            lappend tight [get_ports $port]
        }
    }
    close $record
    puts "[llength $tight] inputs have less than $::env(SHIFT_PORT_ROOM) ps of functional setup and wait for the next pass"
    if {[llength $tight]} {
        set_false_path -hold -from $tight -to $d_pins
    }
    set_false_path -hold -from [all_registers] -to [all_registers]
    set_false_path -hold -to [all_outputs]
    set margin $::env(SHIFT_PORT_ROOM_HOLD_MARGIN)
} elseif {$::env(SHIFT_HOLD_PORTS_TO_D)} {
    set margin $::env(SHIFT_PORT_HOLD_MARGIN)
} else {
    set_false_path -hold -from [all_inputs] -to $d_pins
}

puts "shift mode before the repair:"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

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
