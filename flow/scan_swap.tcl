set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set raw_clocks {mema_clk memb_clk}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge strength flavour]} {
        if {[string match DFF* $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }

    # flops on the raw memory clocks (the clock mux selects) stay plain
    set clock_net [[$inst findITerm CLK] getNet]
    set on_raw_clock 0
    foreach bterm [$clock_net getBTerms] {
        if {[$bterm getName] in $raw_clocks} {
            set on_raw_clock 1
        }
    }
    if {$on_raw_clock} {
        lappend kept [$inst getName]
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${strength}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "no SDF${edge}x${strength}_ASAP7_75t_${flavour} for [$inst getName]"
    }
    # the scan twin keeps the name and connections
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 901 "scan flops: $swapped swapped, [llength $kept] left plain on the raw memory clocks"
foreach name $kept {
    utl::info FLW 902 "  plain: $name"
}

# Recreating the flops empties the pin list of the Gray pointer bound (a bound to the first stage
# of the completion queue synchronisers), and an emptied list would leave it a bound on every path
# from the memory clocks. The memory-clock exceptions are dropped and the flow SDC is read again,
# so that the SDC written after the floorplan holds the bound on the scan twins.
unset_path_exceptions -from [get_clocks {mema_clk memb_clk}]
source $::env(RRA_FLOW_SDC)
