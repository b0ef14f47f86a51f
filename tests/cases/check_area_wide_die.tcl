# die made 1 um wider than the floorplan's outline
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $micron}] [$die yMax]]
write_db $::env(BAD_ODB)
