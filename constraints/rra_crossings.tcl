# core and memory
# completion queue entries, channel reset state and the reset handshake
set_max_delay 800 -ignore_clock_latency -from [get_clocks {mema_clk memb_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {mema_clk memb_clk}] -to [get_clocks core_clk]
# core reset into the receive ports and the flush state
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {mema_clk memb_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {mema_clk memb_clk}]

# gray completion pointers: the 800 ps skew limit less a launch and a capture skew
set_max_delay 640 -ignore_clock_latency -from [get_clocks {mema_clk memb_clk}] -to [get_pins {g_sub*.u_cq.*meta_q*/D}]

# core and ring
# drain request, configuration and counter snapshot requests
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# idle level, error counters and acknowledges
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ring and memory
# rate select into the synchronisers on the raw memory clocks
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {mema_clk memb_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {mema_clk memb_clk}]
# mux state back to the ring node
set_max_delay 800 -ignore_clock_latency -from [get_clocks {mema_clk memb_clk}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks {mema_clk memb_clk}] -to [get_clocks ring_clk]

# asynchronous inputs
# raw resets reach only reset synchronisers
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mem_rst_n ring_rst_n}]
# rate acknowledge from the memory clock generator, synchronised on the ring clock
set_max_delay 800 -ignore_clock_latency -from [get_ports rate_ack]
set_false_path -hold -from [get_ports rate_ack]

# asynchronous output
# rate select is a static level that the memory clock generator synchronises
set_max_delay 800 -ignore_clock_latency -to [get_ports rate_sel]
set_false_path -hold -to [get_ports rate_sel]
