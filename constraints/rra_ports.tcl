# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# transaction layer headers
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports {req_valid req_hdr[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_hdr[*]}]
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# scheduler hand-off, flit output and response credits
set link_inputs [get_ports {sched_ready sched_flush_done flit_ready crd_rtn_valid crd_rtn_num[*]}]
set link_outputs [get_ports {sched_valid sched_sub[*] sched_slot[*] sched_addr[*] sched_flush flit_valid flit_data[*]}]
set_input_delay {*}$core -max 356 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 356 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# dfi read data and slot tags, on the selected memory clock
foreach clock $memory_clocks {
    set memory [at_mean_arrival $clock]
    set period [get_property [get_clocks $clock] period]
    set_input_delay {*}$memory -max [expr {ceil(0.40 * $period)}] -add_delay [get_ports {dfi*_rddata*}]
    set_input_delay {*}$memory -min 30 -add_delay [get_ports {dfi*_rddata*}]
    set_input_delay {*}$memory -max [expr {ceil(0.45 * $period)}] -add_delay [get_ports {dfi*_rdtag*}]
    set_input_delay {*}$memory -min 0 -add_delay [get_ports {dfi*_rdtag*}]
}

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
