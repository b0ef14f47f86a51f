source [file dirname [info script]]/timing_session.tcl

# clock root of a register clock pin, past the buffers and inverters of the tree
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {iterm} {
    global clock_roots
    set net [$iterm getNet]
    if {$net eq "NULL"} { return unconnected }
    set key [$net getName]
    if {[info exists clock_roots($key)]} { return $clock_roots($key) }
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set root [lindex [split [$inst getName] .] 0]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    # each channel mux roots a tree of its own, and each tree is a domain with its own skew bound
    set clock_roots($key) $root
    return $root
}

# insertion of one register clock pin at its active edge, from the clock port
set falling {}
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
    dict set falling [get_full_name $pin] 1
}

proc insertion {pin clock} {
    global falling
    set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
    set source [lindex [$clock sources] 0]
    set arrival [get_property $pin arrival_max_$edge]
    set start [get_property $source arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return [expr {$arrival - $start}]
}

# register clock pins, and the macros' write clocks, which have timing checks but no register
set clock_pins [all_registers -clock_pins]
set listed {}
foreach pin $clock_pins {
    dict set listed [get_full_name $pin] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
        if {![dict exists $listed [get_full_name $pin]]} {
            lappend clock_pins $pin
        }
    }
}

# skew and insertion by clock and tree root
set unclocked 0
set unclocked_example ""
array set count {}
array set low {}
array set high {}
foreach pin $clock_pins {
    set clocks [get_property $pin clocks]
    set name [get_full_name $pin]
    set latency [expr {[llength $clocks] == 1 ? [insertion $pin [lindex $clocks 0]] : ""}]
    if {$latency eq ""} {
        incr unclocked
        if {$unclocked_example eq ""} {
            set unclocked_example "$name ([llength $clocks] clocks)"
        }
        continue
    }
    set domain [list [get_name [lindex $clocks 0]] [clock_root [sta::sta_to_db_pin $pin]]]
    if {![info exists count($domain)]} {
        set count($domain) 0
        set low($domain) [list $latency $name]
        set high($domain) [list $latency $name]
    }
    incr count($domain)
    if {$latency < [lindex $low($domain) 0]} {
        set low($domain) [list $latency $name]
    }
    if {$latency > [lindex $high($domain) 0]} {
        set high($domain) [list $latency $name]
    }
}
foreach domain [lsort [array names count]] {
    puts $figures [list domain {*}$domain $count($domain) {*}$low($domain) {*}$high($domain)]
}
puts $figures [list unclocked $unclocked $unclocked_example]

# mean insertion of the registers that capture each subchannel's dfi inputs
set subchannels {}
foreach port [get_ports {dfi*_rddata* dfi*_rdtag*}] {
    if {[regexp {^dfi(\d+)_} [get_name $port] -> subchannel]} {
        dict lappend subchannels $subchannel $port
    }
}
foreach subchannel [lsort -integer [dict keys $subchannels]] {
    set registers {}
    foreach cell [get_fanout -from [dict get $subchannels $subchannel] -endpoints_only -flat -only_cells] {
        dict set registers [get_full_name $cell] 1
    }
    set total 0.0
    set measured 0
    set clock_names {}
    foreach pin $clock_pins {
        if {![dict exists $registers [get_full_name [$pin instance]]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set latency [insertion $pin [lindex $clocks 0]]
        if {$latency eq ""} continue
        set total [expr {$total + $latency}]
        incr measured
        lappend clock_names [get_name [lindex $clocks 0]]
    }
    set mean [expr {$measured ? $total / $measured : ""}]
    puts $figures [list dfi $subchannel [lsort -unique $clock_names] [dict size $registers] $measured $mean]
}

puts $figures end
close $figures
