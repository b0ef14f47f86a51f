source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set stage [lindex [split [file tail $::env(VIEWS_ODB)] _] 0]
if {$stage >= 4} {
    set ::clock_tree_built 1
}

# port budgets are measured against the slow corner's clock arrivals
read_sdc $::env(PROJECT_DIR)/constraints/rra_$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp $::env(VIEWS_SDC)

# The timing model takes the driving cell's delay into every arc, the clock port's too, so
# the copy it is written from leaves set_driving_cell out.
set source [open $::env(VIEWS_SDC)]
set kept {}
set dropped 0
set command {}
foreach line [split [string trimright [read $source] \n] \n] {
    lappend command $line
    if {[string index $line end] eq "\\"} {
        continue
    }
    if {[regexp {^\s*set_driving_cell\s} [lindex $command 0]]} {
        incr dropped
    } else {
        lappend kept {*}$command
    }
    set command {}
}
close $source
if {$dropped == 0 || [regexp {set_driving_cell} [join $kept]]} {
    error "set_driving_cell: $dropped commands found, or one not at the start of a line"
}
set model [open $::env(VIEWS_MODEL_SDC) w]
puts $model [join $kept \n]
close $model
puts "views: $dropped set_driving_cell commands left out of [file tail $::env(VIEWS_MODEL_SDC)]"
