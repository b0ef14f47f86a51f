# antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# clock nets' load slew at global routing (flow/grt_post.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export GRT_CLOCK_SLEW_LIMIT ?= 160
