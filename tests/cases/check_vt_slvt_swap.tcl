# cells swapped to their SLVT twins until the share is one point over the bound
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match *_SL [$master getName]]} {
        incr slvt
    } else {
        lappend cells $inst
    }
}
set total [expr {$slvt + [llength $cells]}]
set wanted [expr {int(ceil(($::env(SLVT_SHARE_MAX) + 1.0) / 100.0 * $total))}]

foreach inst $cells {
    if {$slvt >= $wanted} break
    set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} {
        incr slvt
    }
}
puts "swapped to SLVT: $slvt of $total cells"
write_db $::env(BAD_ODB)
