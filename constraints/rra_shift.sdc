# scan clock through every clock root
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# the mux select synchronisers stay on the raw memory clocks
create_clock -name mema_clk -period 1250 [get_ports mema_clk]
create_clock -name memb_clk -period 1666.667 [get_ports memb_clk]
set_clock_uncertainty -setup 35 [get_clocks mema_clk]
set_clock_uncertainty -setup 45 [get_clocks memb_clk]
set_clock_uncertainty -hold 10 [get_clocks {mema_clk memb_clk}]

source constraints/rra_variation.tcl

# shift: every root passes scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every port at 40% of the scan period
set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk mema_clk memb_clk ring_clk scan_clk scan_mode scan_en}} {
        lappend inputs $port
    }
}
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# With scan_en at 1 every scan flop takes its scan input, and its D pin is not observed: the kit's
# Liberty conditions the D checks on !SE, and tests/scan/check_scan_function.py proves from the cells'
# next-state functions that no scan flop's next state depends on D while SE is 1. The default D hold
# arc that the timer keeps beside the conditional ones is therefore dropped in shift for paths from
# registers, such as the crossings between trees of different insertion. Paths from the ports keep
# their hold checks, as every clocked port does.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]

# rate select into the mux select synchronisers, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {mema_clk memb_clk}]
# the rate select crossing has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {mema_clk memb_clk}]
# mux state back to the ring node, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks {mema_clk memb_clk}] -to [get_clocks scan_clk]
# the mux state crossing has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks {mema_clk memb_clk}] -to [get_clocks scan_clk]

# mux select handshake from the mema_clk leg to the memb_clk leg, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks mema_clk] -to [get_clocks memb_clk]
# the handshake from mema_clk to memb_clk has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks mema_clk] -to [get_clocks memb_clk]
# mux select handshake from the memb_clk leg to the mema_clk leg, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks memb_clk] -to [get_clocks mema_clk]
# the handshake from memb_clk to mema_clk has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks memb_clk] -to [get_clocks mema_clk]
