foreach variable {CHECK_ODB SLVT_SHARE_MAX CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL inputs: no file $::env(CHECK_ODB)"
    exit 1
}
set share_max $::env(SLVT_SHARE_MAX)

read_db $::env(CHECK_ODB)

# threshold voltage by the master name's suffix; fill, decap and taps are left out
array set count {LVT 0 RVT 0 SLVT 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        incr physical
        continue
    }
    switch -regexp -- [$master getName] {
        {_SL$} { incr count(SLVT) }
        {_L$} { incr count(LVT) }
        {_R$} { incr count(RVT) }
        default { lappend unknown [$master getName] }
    }
}
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT) + [llength $unknown]}]

set failures 0
set lines [list "threshold voltage of the standard cells in [file tail $::env(CHECK_ODB)]" ""]
lappend lines [format "%-8s %8s %9s" flavour cells "share (%)"]
foreach flavour {LVT RVT SLVT} {
    lappend lines [format "%-8s %8d %9.1f" $flavour $count($flavour) [expr {$total ? 100.0 * $count($flavour) / $total : 0}]]
}
lappend lines [format "%-8s %8d" total $total]
lappend lines "fill, decap and tap cells left out: $physical"
lappend lines ""
if {$total == 0} {
    incr failures
    lappend lines "FAIL no standard cells"
} else {
    set share [expr {100.0 * $count(SLVT) / $total}]
    set result [expr {$share <= $share_max ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
        incr failures
    }
    lappend lines [format "SLVT share %.1f%%, at most %s%%: %s" $share $share_max $result]
}
if {[llength $unknown]} {
    incr failures
    lappend lines "FAIL [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}
lappend lines ""
if {$failures} {
    lappend lines "check_vt: $failures [expr {$failures == 1 ? "item" : "items"}] failed"
} else {
    lappend lines "check_vt: all items passed"
}

puts [join $lines \n]
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$failures ? 1 : 0}]
