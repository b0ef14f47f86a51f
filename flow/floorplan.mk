# core of 3,704 sites by 494 rows at 56% utilization of the first synthesis, die 3:2
export DIE_AREA = 0 0 206.55 137.7
export CORE_AREA = 3.024 2.16 203.04 135.54

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export PDN_TCL = $(FLOW_DIR)/power.tcl

# the flow unsets SDC_FILE before the hook scripts run, which read the flow SDC again under this name
export RRA_FLOW_SDC = $(SDC_FILE)
