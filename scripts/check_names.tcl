# every instance of the database must have a name that no net bears: the written netlist declares
# both in one scope, and yosys stops on a cell named like a wire
foreach variable {CHECK_ODB CHECK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL inputs: $variable is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL inputs: no file $::env(CHECK_ODB)"
    exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set nets 0
foreach net [$block getNets] {
    set net_name([$net getName]) 1
    incr nets
}
set insts 0
set clashes {}
foreach inst [$block getInsts] {
    incr insts
    if {[info exists net_name([$inst getName])]} {
        lappend clashes [$inst getName]
    }
}

set lines [list "names of instances and nets in [file tail $::env(CHECK_ODB)]" ""]
lappend lines "instances: $insts" "nets: $nets" ""
if {$insts == 0 || $nets == 0} {
    lappend lines "FAIL no instances or no nets read"
    set failed 1
} else {
    set failed [llength $clashes]
    foreach name [lsort $clashes] {
        lappend lines "FAIL instance named like a net: $name"
    }
    lappend lines [format "instances named like a net: %d, none allowed: %s" \
        [llength $clashes] [expr {[llength $clashes] ? "FAIL" : "pass"}]]
}
lappend lines ""
lappend lines [expr {$failed ? "check_names: FAIL" : "check_names: pass"}]
set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
