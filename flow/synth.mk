export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DECODE_LANES $(DECODE_LANES)

# the slow corner maps the logic, and adders are left to abc
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888
