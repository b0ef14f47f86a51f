source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# the flow's mapping, with the units kept apart so that each reports its own area
synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
abc {*}$abc_args
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_area.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
