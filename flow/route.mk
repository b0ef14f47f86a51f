# antennas are repaired after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
