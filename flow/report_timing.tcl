source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/rra_$::env(TIMING_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst slack and total negative slack by capture clock; paths under set_max_delay go by their own name
proc slack_by_clock {delay corner} {
    set worst {}
    set total {}
    set failing {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        if {[$path is_path_delay]} {
            set name "$name max_delay"
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {$slack < 0} {
            dict set total $name [expr {[expr {[dict exists $total $name] ? [dict get $total $name] : 0}] + $slack}]
            dict incr failing $name
        }
    }
    return [list $worst $total $failing]
}

set report [open $::env(TIMING_REPORT) w]
puts $report "mode $::env(TIMING_MODE), [file tail $::env(TIMING_ODB)]"
foreach {delay corner} {max slow min fast min slow} {
    lassign [slack_by_clock $delay $corner] worst total failing
    puts $report ""
    puts $report [format "%-22s %10s %12s %8s" "[expr {$delay eq "max" ? "setup" : "hold"}] $corner" "wns (ps)" "tns (ps)" "failing"]
    foreach name [lsort [dict keys $worst]] {
        set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0}]
        set count [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
        puts $report [format "%-22s %10.1f %12.1f %8d" $name [dict get $worst $name] $tns $count]
    }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(TIMING_REPORT).paths
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $::env(TIMING_REPORT).paths
