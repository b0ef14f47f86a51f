# one dfi pin moved to the north edge
read_db $::env(PLACED_ODB)
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {dfi0_rddata[0]} -layer M5 -pin_size {0.024 0.048} \
    -location [list 100.0 [expr {[$die yMax] / double($micron) - 0.024}]]
write_db $::env(BAD_ODB)
