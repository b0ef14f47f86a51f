source constraints/rra_clocks.tcl
source constraints/rra_variation.tcl

# functional mode: scan is off and the test controller holds the scan inputs low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# both channel muxes pass mema_clk
set_case_analysis 1 [get_pins {u_clock_mux*.u_merge.u_cell/A2}]
set_case_analysis 0 [get_pins {u_clock_mux*.u_merge.u_cell/B2}]

set memory_clocks mema_clk
source constraints/rra_ports.tcl
source constraints/rra_crossings.tcl

# mux select handshake from the mema_clk leg to the memb_clk leg, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks mema_clk] -to [get_clocks memb_clk]
# the handshake from mema_clk to memb_clk has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks mema_clk] -to [get_clocks memb_clk]
# mux select handshake from the memb_clk leg to the mema_clk leg, bounded as an asynchronous crossing
set_max_delay 800 -ignore_clock_latency -from [get_clocks memb_clk] -to [get_clocks mema_clk]
# the handshake from memb_clk to mema_clk has no hold check between these asynchronous clocks
set_false_path -hold -from [get_clocks memb_clk] -to [get_clocks mema_clk]

# scan outputs follow the chain ends, which only shifting reads
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# the scan outputs have no hold check outside shift, where nothing captures them
set_false_path -hold -to [get_ports {scan_out[*]}]
