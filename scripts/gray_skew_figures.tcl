source [file dirname [info script]]/timing_session.tcl

# first synchronizer stage of each completion pointer bit, and the register that launches it
foreach pin [get_pins -hierarchical {g_sub*.u_cq.u_pointer_sync.meta_q*/D}] {
    set name [get_full_name $pin]
    if {![regexp {^g_sub\[(\d+)\]\.} $name -> subchannel]} {
        puts $figures [list unmatched $name]
        continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat -only_cells]
    set launch [lsort [lmap cell $starts {get_full_name $cell}]]
    set clocks {}
    foreach cell $starts {
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            lappend clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        }
    }

    # launch clock arrival and data path, latest and earliest over both transitions
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $figures [list bit $subchannel [get_full_name [$pin instance]] $late $early $launch [lsort -unique $clocks]]
}

puts $figures end
close $figures
