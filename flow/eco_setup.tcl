# Setup ECO on the routed database. The cells of every functional path that ends under ECO_SETUP_MARGIN
# at the slow corner take the SLVT flavour of the same cell, which has the same footprint and pins, so
# no cell moves and no wire changes. Flops, clock cells and the hold buffers keep their flavour. In
# route-11 the final extraction left -0.1 ps on the input flit_ready into u_packer.skid_q, whose
# buffer tree under the 32-load limit is the deepest input path.
#
# Reads RESULTS_DIR/6_final.odb and 6_final.spef; writes RESULTS_DIR/6_1_fill.odb and 6_1_fill.sdc when
# a cell changed, from which the final report and GDS are made again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(RRA_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]

set margin $::env(ECO_SETUP_MARGIN)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup ECO: functional setup %.1f ps, hold %.1f ps before it" $setup_before $hold_before]

set swapped {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [sta::time_ui_sta $margin]]
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [$master isSequential] || [string match hold* [$inst getName]]
                || [string match clk* [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            set faster [$db findMaster ${stem}SL]
            if {$faster eq "NULL" || $faster eq ""} continue
            $inst swapMaster $faster
            lappend swapped [list [$inst getName] $name [$faster getName]]
            incr changed
        }
    }
    set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "setup ECO: pass %d, %d endpoints under %.1f ps, %d cells to SLVT, setup now %.1f ps" \
        $pass [llength $ends] $margin $changed $setup_now]
    if {!$changed} break
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup ECO: functional setup %.1f ps, hold %.1f ps after %d swaps" $setup_after $hold_after [llength $swapped]]
set record [open $::env(REPORTS_DIR)/eco_setup.txt w]
puts $record [format "setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $setup_before $setup_after $hold_before $hold_after]
foreach entry $swapped {
    puts $record [join $entry "  "]
}
close $record

if {![llength $swapped]} {
    puts "setup ECO: no path under the margin, database unchanged"
    exit
}
if {$hold_after < 0 && $hold_after < $hold_before} {
    error [format "setup ECO: the swaps left functional hold at %.1f ps, nothing written" $hold_after]
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
