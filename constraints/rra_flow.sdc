source constraints/rra_clocks.tcl
source constraints/rra_variation.tcl

# scan clock held off, since the shift mode times it
set_case_analysis 0 [get_ports scan_mode]

# the mux selects stay free, so that one tree behind each mux is built and repaired for both rates
set_clock_groups -physically_exclusive -group mema_clk -group memb_clk

set memory_clocks {mema_clk memb_clk}
source constraints/rra_ports.tcl
source constraints/rra_crossings.tcl

# scan enable stays free, because the flow neither buffers nor repairs a net under case analysis
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan chain ends take every functional clock, so that each chain is timed on its own clock as
# while shifting, and the other clocks count as crossings
foreach clock {core_clk mema_clk memb_clk ring_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 0 -add_delay [get_ports {scan_in[*]}]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max 0 -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports {scan_out[*]}]
}

# at most 32 loads a net, for the flow's repairs only (sign-off's modes set no fanout limit): in route-9
# five data nets of 54 to 71 loads, kept 20% under Liberty's slew limit on placement and global-route
# estimates, reached 342.3 ps against 320 ps once routed (wire resistance on their long lower-metal
# trees); split into smaller nets, each tree is shorter
set_max_fanout 32 [current_design]
