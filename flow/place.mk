export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

# Repair to 80% of Liberty's slew and capacitance limits: with the margins at zero, routed nets of high
# fanout came out up to 5% over the slew limit in sign-off's extraction (run route-1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
