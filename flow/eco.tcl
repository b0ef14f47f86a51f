# ECO on the routed, filled database: hold repair in the shift mode, which the flow's SDC can't see.
#
# The flow times the scan ports and the ring outputs against each functional clock's own registers,
# but in shift every root passes scan_clk and the shift SDC times all ports against the mean arrival
# of scan_clk over every register. The ring tree is 150 to 200 ps earlier than that mean, so its outputs
# and the scan output of its chain change too early, and scan inputs into chain heads on the late core
# tree change too early for them (run route-1). This session reads the routed database with its
# extracted parasitics and the shift SDC, repairs hold, places the new buffers while every other cell
# stays where it is, and routes the nets that changed.
#
# Reads RESULTS_DIR/6_final.odb and 6_final.spef, writes RESULTS_DIR/6_1_fill.odb and 6_1_fill.sdc,
# from which the flow's final report and GDS are made again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rra_shift.sdc
set_propagated_clock [all_clocks]
# For the ECO alone, the port paths into scan flops' D pins are dropped too: in shift those pins are
# not observed, and delay cells on the functional inputs would take from their budgets in the
# functional modes, which this session does not see. Their hold in shift stays judged by sign-off.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
source $::env(PLATFORM_DIR)/setRC.tcl
# one set of extraction rules serves both corners, and each corner reads it
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "before the ECO, shift mode:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

# cells and their places before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# only the new cells move: every other cell is locked while the new ones are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of new or moved cells lose their wires and are routed again
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 0
    if {![dict exists $before $name]} {
        incr added
        set moved 1
    } elseif {[dict get $before $name] ne [$inst getLocation]} {
        set moved 1
    }
    if {!$moved} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added_masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict incr added_masters [[$inst getMaster] getName]
    }
}
puts "ECO: $added cells added ($added_masters), [dict size $changed] nets to route again"

global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
