set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set column_width [expr {($core_right - $core_left) / 4}]

# port names in bit order, so that every bus lies in order along its edge
proc in_bit_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        if {![llength $bits]} {
            error "no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

proc edge_span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# dfi read ports on the south edge, subchannel 0 at the west, tags beside their data
for {set subchannel 0} {$subchannel < 4} {incr subchannel} {
    set from [expr {$core_left + $subchannel * $column_width + 1.0}]
    set to [expr {$from + $column_width - 2.0}]
    set names [in_bit_order [list dfi${subchannel}_rddata\[*\] dfi${subchannel}_rddata_valid\[*\] \
        dfi${subchannel}_rdtag_valid dfi${subchannel}_rdtag_slot\[*\]]]
    set_io_pin_constraint -pin_names $names -region [edge_span bottom $from $to] -group -order
}

# request and scheduler ports to the north-west, over the request unit beside the tag table
set request [in_bit_order {req_valid req_ready req_hdr[*]}]
set scheduler [in_bit_order {sched_valid sched_ready sched_sub[*] sched_slot[*] sched_addr[*] sched_flush sched_flush_done}]
set_io_pin_constraint -pin_names [concat $request $scheduler] -region [edge_span top [expr {$core_left + 12.0}] [expr {$core_left + 66.0}]]

# response credits at the arbiter, flits over the packer
set credits [in_bit_order {crd_rtn_valid crd_rtn_num[*]}]
set_io_pin_constraint -pin_names $credits -region [edge_span top [expr {$core_left + 66.0}] [expr {$core_left + 72.0}]]
set flits [in_bit_order {flit_valid flit_ready flit_data[*]}]
set_io_pin_constraint -pin_names $flits -region [edge_span top [expr {$core_left + 72.0}] [expr {$core_right - 1.0}]] -group -order

# west edge, south to north: memory clocks by the muxes, scan, ring, core clock by the core band
set memory [in_bit_order {mema_clk memb_clk mem_rst_n scan_clk}]
set_io_pin_constraint -pin_names $memory -region [edge_span left [expr {$core_bottom + 8.0}] [expr {$core_bottom + 14.0}]] -group -order
set scan [in_bit_order {scan_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $scan -region [edge_span left [expr {$core_bottom + 16.0}] [expr {$core_bottom + 40.0}]]
set ring [in_bit_order {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] rate_sel rate_ack}]
set_io_pin_constraint -pin_names $ring -region [edge_span left [expr {$core_bottom + 42.0}] [expr {$core_bottom + 84.0}]]
set core_ports [in_bit_order {core_clk core_rst_n}]
set_io_pin_constraint -pin_names $core_ports -region [edge_span left [expr {$core_top - 24.0}] [expr {$core_top - 18.0}]] -group -order
