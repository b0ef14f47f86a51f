export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DECODE_LANES $(DECODE_LANES)

# the slow corner maps the logic, and adders are left to abc
export CORNER = WC
export ADDER_MAP_FILE =
# no FSM extraction, so that every register keeps its RTL encoding and name for the sign-off
# comparison with the RTL (in route-1 the recoded state registers of the receive ports did not match)
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 888
