# functional clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name mema_clk -period 1250 [get_ports mema_clk]
create_clock -name memb_clk -period 1666.667 [get_ports memb_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks mema_clk]
set_clock_uncertainty -setup 45 [get_clocks memb_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]
