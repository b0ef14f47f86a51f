# Slew and shift-mode hold ECO on the routed, filled database with its extracted parasitics. The flow
# repairs slew and capacitance on placement and global-route estimates, and shift hold on placement
# estimates (flow/shift_hold.tcl); this session mends what routing left. New buffers are placed while
# every other cell stays where it is, and only the changed nets and those of the new and resized cells'
# neighbours are routed again.
#
# Reads RESULTS_DIR/6_final.odb and 6_final.spef, and REPORTS_DIR/eco_port_room.txt of flow/eco_room.tcl;
# writes RESULTS_DIR/6_1_fill.odb and 6_1_fill.sdc, from which the flow's final report and GDS are made
# again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
# The parasitics come before the SDC, whose port budgets are taken from the clock arrivals. Read the
# other way round, as until route-4, the ports were timed from the register whose arrival is nearest
# the mean without wires, and the ECO's shift hold on port paths differed from sign-off's.
# One set of extraction rules serves both corners, and each corner reads it.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rra_shift.sdc
set_propagated_clock [all_clocks]
# Port paths into scan flops' D pins keep their hold check where the port has ECO_PORT_SETUP_ROOM or more
# of functional setup on this database (flow/eco_room.tcl): a delay cell there takes from that budget in
# the functional modes, which this session does not see, and the check after the ECO holds the worst
# functional setup. In route-4, 288 such paths from the receive registers' inputs missed by up to
# 12.5 ps at the fast corner, with 440 ps or more of functional setup at the slow one. The resets and
# rate_ack reach only synchronizers, and the functional modes bound them by an 800 ps maximum delay
# with no clock budget (constraints/rra_crossings.tcl), so they keep their check here too.
set untimed_inputs {core_rst_n mem_rst_n ring_rst_n rate_ack}
set room [dict create]
set record [open $::env(REPORTS_DIR)/eco_port_room.txt]
foreach line [split [string trim [read $record]] \n] {
    lassign $line port slack
    dict set room $port $slack
}
close $record
set tight {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![dict exists $room $name]} {
        error "ECO: no functional setup recorded for the input $name"
    }
    if {$name ni $untimed_inputs && [dict get $room $name] < $::env(ECO_PORT_SETUP_ROOM)} {
        lappend tight $port
    }
}
puts "ECO: [llength $tight] of [llength [all_inputs]] inputs have less than $::env(ECO_PORT_SETUP_ROOM) ps of functional setup, and their port paths into D pins keep no hold check here"
if {[llength $tight]} {
    set_false_path -hold -from $tight -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
}

puts "before the ECO, shift mode:"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

# A round repairs only a database that misses in sign-off's terms: a shift-mode hold endpoint under
# 0 ps in this view, or a pin over Liberty's slew or capacitance limit. Once it repairs, it takes every
# endpoint to ECO_HOLD_MARGIN and every pin to ECO_SLEW_MARGIN % under the limit. In route-5 this view
# and sign-off's slack check gave the same worst shift hold (+3.3 ps at FF) on the database before the
# ECO, which passed; the ECO then padded 267 endpoints under its margin, and its routing met DRT-1231
# and did not converge (runs/route-5.rst).
set hold_misses [sta::endpoint_violation_count min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "ECO: $hold_misses shift-mode hold endpoints under 0 ps, $slew_misses pins over the slew limit, $cap_misses over the capacitance limit"
if {$hold_misses == 0 && $slew_misses == 0 && $cap_misses == 0} {
    puts "ECO: no miss to repair, database unchanged"
    exit
}

# cells and their places before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance to ECO_SLEW_MARGIN % under Liberty's limits: on extracted parasitics a smaller
# margin than the flow's serves. In route-4 one 66-load net, repaired to 80% of the limit on global-route
# estimates, reached 338.4 ps at its far loads against 320 ps.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
# hold is padded only where a shift hold endpoint misses: in route-9 a round for 29 slew pins on five
# nets padded 304 endpoints that met hold as well, and its 1,356 nets to route again met DRT-1231
if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
    puts "ECO: no shift hold endpoint under 0 ps, so no hold repair"
}

# only the new and resized cells move: every other cell is locked while they are legalised
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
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
    } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend touched $inst
    }
}
if {![llength $touched]} {
    puts "ECO: no slew or hold repair needed, database unchanged"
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
# the cells that an earlier session of this round named in DRT-1231 lose their nets' wires too
set no_access {}
if {[file exists $::env(ECO_ACCESS_FILE)]} {
    set record [open $::env(ECO_ACCESS_FILE)]
    set no_access [split [string trim [read $record]] \n]
    close $record
}
foreach inst_name $no_access {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: $::env(ECO_ACCESS_FILE) names $inst_name, which is not in the database"
    }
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

# Detailed routing must end with no violation. A pin without access point (DRT-1231) stops it, and a
# retry in the same session does not start from the routed block: in route-9 it had 35,745 violations
# after its first pass, as many as a route of the whole block from its guides (33,925), and then stayed
# at 2,095 for 55 passes. So the cell that
# DRT-1231 names is added to ECO_ACCESS_FILE and this session writes nothing; the flow starts the round
# again in a new session from the same database, which routes that cell's nets again too, for at most
# three sessions. Where routing leaves violations, or the third session meets DRT-1231, this round
# writes nothing, and the database from before it goes on to the final report and to sign-off, which
# judge it; the log and REPORTS_DIR/eco_kept.txt say so.
set output ""
# tee takes the command as a list and substitutes nothing itself
if {[catch {tee -variable output [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]} message]} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        error "ECO: detailed routing failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst_name [string map {\\ {}} $inst_name]
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "ECO: DRT-1231 names $inst_name, which is not in the database"
    }
    set record [open $::env(ECO_ACCESS_FILE) a]
    puts $record [$inst getName]
    close $record
    puts "ECO: DRT-1231 at $inst_name/$pin_name; this session writes nothing, and the next one routes that cell's nets again"
    exit 3
}
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {![llength $counts]} {
    error "ECO: detailed routing printed no count of violations"
}
if {[lindex $counts end] != 0} {
    set failed "detailed routing left [lindex $counts end] violations ($::env(REPORTS_DIR)/eco_drc.rpt)"
    set record [open $::env(REPORTS_DIR)/eco_kept.txt a]
    puts $record "$::env(RUN_LOG_NAME_STEM): $failed; the database from before this round is kept"
    close $record
    puts "ECO: $failed; the database from before this round is kept"
    exit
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
