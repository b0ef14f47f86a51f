include = "signoff/rra.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rra/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rra/base/6_final.odb"
gds = "build/flow/results/asap7/rra/base/6_final.gds"

[[mode]]
name = "ddr6400"
sdc = ["constraints/rra_ddr6400.sdc"]

[[mode]]
name = "ddr4800"
sdc = ["constraints/rra_ddr4800.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rra_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement; the chain order is in the flow's scan_chains.txt report"

# in shift the clock-mux select registers still run on the raw memory clocks, at the specification's figures
[[timing.clock]]
name = ["mema_clk"]
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["memb_clk"]
modes = ["shift"]
period_ns = 1.666667
uncertainty_ns = [0.010, 0.045]
