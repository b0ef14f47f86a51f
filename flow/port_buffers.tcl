# ports under case analysis, and clock ports that reach only a clock root, are passed over by
# buffer_ports and the tree builder, so each gets its input buffer here
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($micron)}]

foreach {port cell} {scan_mode BUFx2_ASAP7_75t_L core_clk BUFx4_ASAP7_75t_L ring_clk BUFx4_ASAP7_75t_L} {
    set bterm [$block findBTerm $port]
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    if {$loads == 0} continue
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list [expr {$core_left + 1.0}] $y] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}
