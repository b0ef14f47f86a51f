# one logic cell renamed to the name of a net it does not drive, as the tree stage once named the
# local scan_mode inverters
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set target ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 1} {
        set target [$net getName]
        break
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        set victim $inst
        break
    }
}
set old [$victim getName]
$victim rename $target
puts "renamed instance $old to $target"
set out [open $::env(BAD_ODB).name w]
puts $out $target
close $out
write_db $::env(BAD_ODB)
