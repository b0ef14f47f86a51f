# the clock of one dfi capture register delayed by four delay cells
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set register [lindex [get_fanout -from [get_ports {dfi0_rddata[0]}] -endpoints_only -flat -only_cells] 0]
set pin [get_pins -of_objects $register -filter "is_register_clock"]
set inst [sta::sta_to_db_inst $register]
set location [lmap value [$inst getLocation] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
for {set stage 1} {$stage <= 4} {incr stage} {
    set net [get_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net $net -load_pins $pin -location $location \
        -buffer_name delayed_clock_$stage -net_name delayed_clock_$stage
}
set note [open $::env(BAD_ODB).pin w]
puts $note [get_full_name $pin]
close $note
write_db $::env(BAD_ODB)
