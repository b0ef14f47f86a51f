# one completion pointer bit delayed by sixteen delay cells ahead of its first synchronizer stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set pin [lindex [get_pins -hierarchical {g_sub*.u_cq.u_pointer_sync.meta_q*/D}] 0]
set inst [sta::sta_to_db_inst [$pin instance]]
set location [lmap value [$inst getLocation] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
for {set stage 1} {$stage <= 16} {incr stage} {
    set net [get_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net $net -load_pins $pin -location $location \
        -buffer_name delayed_pointer_$stage -net_name delayed_pointer_$stage
}
set note [open $::env(BAD_ODB).pin w]
puts $note [get_full_name [$pin instance]]
close $note
write_db $::env(BAD_ODB)
