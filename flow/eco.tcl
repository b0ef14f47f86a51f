# Shift-mode hold ECO on the routed, filled database with its extracted parasitics. The tree stage
# repairs shift hold on placement estimates (flow/shift_hold.tcl), and this session mends what routing
# left. New buffers are placed while every other cell stays where it is, and only the changed nets and
# those of the new cells' neighbours are routed again.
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
# For the ECO alone, the port paths into scan flops' D pins are dropped too, but for the inputs that
# no functional mode times: delay cells on a functional input would take from its budget in the
# functional modes, which this session does not see, and their hold in shift stays judged by sign-off.
# The resets and rate_ack reach only synchronizers, and the functional modes bound them by an 800 ps
# maximum delay with no clock budget (constraints/rra_crossings.tcl), so they keep their check here;
# sign-off's functional timing judges that bound after the ECO. In route-3, core_rst_n into the core reset synchronizer was the one shift hold miss left
# (-16.3 ps at the fast corner), after the tree stage had met it on estimates.
set untimed_inputs {core_rst_n mem_rst_n ring_rst_n rate_ack}
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $untimed_inputs} {
        lappend timed_inputs $port
    }
}
if {[llength $timed_inputs] != [llength [all_inputs]] - [llength $untimed_inputs]} {
    error "ECO: not every input of $untimed_inputs is a port"
}
set_false_path -hold -from $timed_inputs -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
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

# The nets of new or moved cells, and of the cells that abut them, lose their wires and are routed
# again. A neighbour's pins can lose their access points to a new cell, which stops detailed routing
# with DRT-1231 on a net that was not touched (route-2).
set added 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        lappend touched $inst
    } elseif {[dict get $before $name] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
if {!$added} {
    puts "ECO: no hold repair needed, database unchanged"
    exit
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set neighbours {}
set margin [expr {[$block getDbUnitsPerMicron] / 10}]
foreach inst $touched {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $margin}]
    set x_max [expr {[$box xMax] + $margin}]
    for {set row [expr {[$box yMin] / $row_height - 1}]} {$row * $row_height < [$box yMax]} {incr row} {
        if {![dict exists $rows $row]} continue
        foreach other [dict get $rows $row] {
            set other_box [$other getBBox]
            if {[$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max
                && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                lappend neighbours $other
            }
        }
    }
}
set neighbours [lsort -unique $neighbours]

set changed [dict create]
proc add_nets {inst} {
    upvar changed changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach inst [concat $touched $neighbours] {
    add_nets $inst
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added_masters [dict create]
foreach inst $touched {
    if {![dict exists $before [$inst getName]]} {
        dict incr added_masters [[$inst getMaster] getName]
    }
}
puts "ECO: $added cells added ($added_masters), [llength $neighbours] neighbours, [dict size $changed] nets to route again"

global_route -end_incremental
set_propagated_clock [all_clocks]

# A pin that still has no access point names its net, whose wires go too, and routing starts again.
for {set attempt 1} {1} {incr attempt} {
    set output ""
    # tee takes the command as a list and substitutes nothing itself
    if {![catch {tee -variable output [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]} message]} {
        break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        error "ECO: detailed routing failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: DRT-1231 names $inst_name, which is not in the database"
    }
    puts "ECO: DRT-1231 at $inst_name/$pin_name, its cell's nets are routed again"
    set changed [dict create]
    add_nets $inst
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
