include = "signoff/rra.limits.toml"
design = "design.json"
patience = 4

# the flow's results; -D results=FOLDER judges another copy of them
[vars]
results = "build/flow/results/asap7/rra/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# crossings, channel and core

[[crossing]]
scheme = "synchroniser"
from = ["g_sub*.u_cq.write_gray_q", "g_sub*.u_cq.write_binary_q[5]"]
reason = "Each completion queue's write pointer is Gray coded, and where synthesis merged its top bit with the equal top bit of the binary count, that binary flop carries it."

[[crossing]]
scheme = "qualified"
from = ["g_sub*.u_cq.entries_q"]
reason = "A completion queue word is read only once the synchronized write pointer shows it, and it is not written again until the core has popped it."

[[crossing]]
scheme = "synchroniser"
from = ["u_req.flush_active"]
reason = "The flush flag is a level that each receive port synchronizes on its channel clock."

# crossings, core and ring

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_rate_switch.drain_request", "u_ring_node.u_rate_switch.config_request", "u_ring_node.snapshot_request"]
reason = "The ring's drain, configuration and snapshot requests are levels that the core synchronizes."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_rate_switch.config_value"]
reason = "The configuration value is held while the request is high and is taken by the core only after the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_req.core_idle", "u_req.config_ack", "u_req.snapshot_ack"]
reason = "The core's idle level and its acknowledges are levels that the ring node synchronizes."

[[crossing]]
scheme = "qualified"
from = ["u_req.snapshot_corrected", "u_req.snapshot_poisoned", "u_req.snapshot_reset_poisoned", "u_req.snapshot_interleave"]
reason = "The counter snapshot is held while the acknowledge is high and through a core reset, and is taken by the ring node only after the synchronized acknowledge."

# crossings, ring and raw memory clocks

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_rate_switch.rate_in_force"]
gated_by = ["u_clock_mux*.on_a", "u_clock_mux*.on_b"]
reason = "The mux select is a level that each leg synchronizes on its own raw clock, gated by the other leg's enable, which changes only after the select has changed."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux*.on_a", "u_clock_mux*.on_b"]
gated_by = ["u_ring_node.u_rate_switch.rate_in_force"]
reason = "Each leg's enable is a level that the other leg and the ring node synchronize, and the mux select gates it on the way to the other leg."

# crossings, asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from = ["rate_ack"]
reason = "The rate acknowledge comes from the memory clock generator with no clock of this block, and the ring node synchronizes it."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "ring_rst_n"]
modes = ["ddr6400", "ddr4800"]
reason = "Each raw reset enters every domain that it resets through a two-stage reset synchronizer."

# structure

[[allow]]
what = "constant_output"
names = ["flit_data[2]", "flit_data[3]", "flit_data[6]", "flit_data[7]", "flit_data[8]", "flit_data[9]", "flit_data[10]", "flit_data[11]", "flit_data[12]", "flit_data[13]", "flit_data[14]", "flit_data[15]"]
reason = "The flit format keeps the top two bits of the flit type and bits 15 to 6 at zero."

[[allow]]
what = "unread_input"
names = ["req_hdr[66]", "req_hdr[67]", "req_hdr[68]", "req_hdr[69]", "req_hdr[70]", "req_hdr[71]", "req_hdr[72]", "req_hdr[73]", "req_hdr[74]", "req_hdr[75]", "req_hdr[76]", "req_hdr[77]", "req_hdr[78]", "req_hdr[79]", "req_hdr[80]", "req_hdr[81]", "req_hdr[82]", "req_hdr[83]", "req_hdr[84]", "req_hdr[85]", "req_hdr[86]", "req_hdr[87]", "req_hdr[88]", "req_hdr[89]", "req_hdr[90]", "req_hdr[91]", "req_hdr[92]", "req_hdr[93]", "req_hdr[94]", "req_hdr[95]"]
reason = "Bits 95 to 66 of the MemRd header are reserved and ignored by the block."
