# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The design is not signed off. The picture shows the routed block of run `route-4`, the last closing run that was judged whole, with the 20 landing macros in two tiers above the receive band and the tag table at the north-west corner. Its database was built by `make signoff` from a clean checkout of `3e6299e`; the whole sign-off run and every own check ran on it at `cd6e31d`, which changed only `signoff/pending` (`runs/route-4.rst`). The sign-off run (`signoff-4`) ends `SIGNOFF FAIL rra (not signed off): 25 passed; failed: electrical; open: slack`. Two misses are open, each in `signoff/pending`: shift-mode hold on 288 port paths into scan flops' D pins at the fast corner (-12.5 ps worst) and on 14 at the typical corner (-4.1 ps), and Liberty's slew limit on 19 pins (338.4 ps worst against 320 ps).

The flow now holds a fourth attempt on the first and a first attempt on the second (from `6b98dc3` to `97aa9b2`). Its closing run `route-5` did not end (`runs/route-5.rst`): its ECO met DRT-1231, and its retry had not converged when the run was stopped for lack of time. `signoff run --only slack,electrical` on `route-5`'s routed database before the ECO passed both (54 of 54 and 19 of 19 items; setup +45.3 ps, hold +3.3 ps over every mode and corner), so the tree-stage half of the change met both misses on that database; but that database is an intermediate of the flow, not what `make final` at `97aa9b2` ends in, and no other check ran on it. On `route-4`'s database the ECO alone left shift-mode hold at +9.4 ps and one slew miss that only a new tree removes (`runs/eco-1.rst`).

The RTL was frozen at `b5170f4` and has changed since only at `bff9c0f`, where the receive ports' tag fifo is written entry by entry for the RTL comparison of `signoff-2`. Later RTL changes need a reason from a report, a review or a failing test.

## Status

| target | limit | measured in `route-4` / `signoff-4` | check |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff` bench |
| read latency margin | at least 0 ps | 2,144 ps | `signoff` bench |
| line and branch coverage | at least 90% | 100% lines, 100% branches | `signoff` coverage; in CI |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20, 5 survivors in `runs/bench.rst` | `signoff` mutants; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +39.2 ps | `signoff` slack |
| memory clocks, setup | 800 and 600 MHz | +70.9 ps (`mema_clk`, `ddr6400`), +274.9 ps (`memb_clk`, `ddr4800`) | `signoff` slack |
| ring and scan clocks, setup | 250 and 100 MHz | +1,601.3 ps and +731.0 ps | `signoff` slack |
| crossing bounds | as constrained | +265.2 ps (functional), +551.0 ps (shift) | `signoff` slack |
| hold, functional modes | at least 0 at SS and FF | +1.9 ps worst (`dfi3_rdtag_slot[0]`, `ddr4800`, FF) | `signoff` slack |
| hold, shift | at least 0 at SS and FF | **-12.5 ps** at FF on 288 of 19,172 endpoints and **-4.1 ps** at TT on 14, all port paths into scan flops' D pins (worst `dfi0_rddata_valid[3]` into `g_sub[0].u_rx.valid_q[3]`); +3.4 ps at SS | `signoff` slack |
| clock skew per tree, every mode | at most 80 ps | 77.1 ps worst (channel 0, `shift`, slow); channel 1 at most 75.2 ps, core 63.7 ps, ring 11.5 ps | `make check_clock_tree` |
| insertion | 350 ps core, 380 ps memory | 343.0 ps core, 340.0 ps memory (slow, late, with derates) | same |
| DFI insertion match between rates | at most 25 ps | 21.7 ps | same |
| Gray pointer arrival spread | at most 800 ps | 91.6 ps | `make check_gray_skew` |
| slew, capacitance | Liberty's limits; clock pins at most 60 ps at TT | **slew over Liberty's 320 ps on 18 pins at FF** (338.4 ps worst, one 66-load select net) **and 1 at SS** (331.5 ps, the `scan_mode` select at channel 1's root); capacitance within limits; clock-pin slew at most 39.98 ps at TT (45.19 ps SS, 38.82 ps FF) | `signoff` electrical, clocks |
| static IR drop | at most 2.5% per rail | 1.55% VDD (10.9 mV) | `signoff` ir |
| DRC | no class beyond a stock block's | 0 beyond a stock block's in the default draw of 59 of 294 windows, and 0 in a second draw (`--seed 2`) | `signoff` drc |
| LVS, antennas | clean | LVS 7 of 7 (no device extraction in the kit), 0 antenna violations | `signoff` lvs; flow |
| RTL against netlist | every register matched | every register matched; 143 of 48,365 compare points rest on random cycles | `signoff` rtl |
| global-route overflow | none | none; M6 24.3%, M7 3.2% | `route-4` |
| detailed-route violations | none | 0 after 6 passes, and 0 after the ECO's 5 | `route-4` |
| die outline | `die_area_um2` at most 28,442 | 206.55 by 137.70 um, 28,441.9 um2 | `signoff` goals, `make check_area` |
| utilization | at most 70% (routing) | 63.1% of the core, cells and macros, fill left out | `make check_area` |
| SLVT share | at most 25% of cells | 5.7% of 79,473 cells | `make check_vt` |
| scan shift | 16 chains, each bit out after exactly its chain's length | passed on the routed netlist, chains of 346 to 1,032 flops | `make scan` |
| control outputs after reset, four-state | none unknown | none unknown in 64 samples of 6 outputs | `make xcheck`, in CI |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | RTL: 202 switches, 24,240 lines, shortest phase 625 ps at both muxes; routed netlist of `route-4` at zero delay: the same figures | `make rate_switch`, `make rate_switch_netlist` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written one corner a session and checked on `route-4`; the Liberty views rest on typical-only register-file views and are estimates | `make views` |
| power | reported | 201.65 mW at the workload (register files estimated) | `signoff` power |

The figures come from `make signoff` on the database built at `3e6299e` and judged at `cd6e31d` (`runs/route-4.rst`, `runs/signoff-4.rst`).

## Closed and open

Closed in `route-4`, each against its miss in `route-3`, in the third attempt on each class (`runs/cts-6.rst`):

- Clock-pin slew, from 128.08 ps on 43 pins to 39.98 ps at TT. The 43 pins lay on two leaves whose flops formed two groups around the register files (`clknet_leaf_307_core_clock` and channel 0's `clknet_leaf_27`), routed 112 and 126 um on M2 to M4. The tree stage now cuts every leaf whose flops span more than 55 um into two, each group on a leaf buffer at its centre.
- Channel 0's tree skew in shift, from 81.0 ps to 77.1 ps. Its latest flops sat at the far end of leaf 27, 32 ps of wire behind their buffer, and the same split took them.
- Shift-mode hold from `core_rst_n` into the core reset synchronizer, from -16.3 ps to +16.5 ps at FF. Its flop left leaf 307 with the split, and the ECO now also repairs hold on the paths from the resets and `rate_ack` into D pins, which the functional modes bound only by an 800 ps maximum delay.

Closed earlier, in `route-3` against `route-2`: static IR drop (3.19% to 1.54%), the RTL comparison (40 unmatched registers to none), channel 1's tree skew (101.8 to 68.7 ps), shift-mode hold at the chain heads, ring outputs and 145 port paths (`runs/route-3.rst`), and review case R2-5.

Open, each in `signoff/pending`:

- Shift-mode hold on port paths into scan flops' D pins, -12.5 ps at FF on 288 endpoints and -4.1 ps at TT on 14 in `route-4`, all DFI inputs into the receive registers. In shift every port is timed against the mean `scan_clk` arrival, and the one wire of the scan leg from the port's buffers to the two channel roots came out of routing 17 and 25 ps slower than in `route-3` (52.5 and 75.0 ps at FF), while the trees below the roots are within 1 ps. Three attempts were closed by runs: the tree-stage shift repair in one pass (`cts-5`'s first trial, stopped by the functional check), its two passes with the ECO (`route-3`), and the leaf split with the reset paths in the ECO (`route-4`); the best figure of a closing run is `route-4`'s -12.5 ps. The fourth attempt (`runs/eco-1.rst`, `runs/route-5.rst`): those inputs have 440 ps or more of functional setup, so the tree stage gives their paths 30 ps of hold margin, and the ECO, which now measures each input's functional setup on the routed database and reads the extraction before the SDC (read the other way round, it had timed the ports from another register), delays them too, in two rounds; a functional setup repair with the delay cells held follows the tree stage's shift passes. On `route-4`'s database the ECO alone gave +9.4 ps; on `route-5`'s routed database before its ECO, sign-off's slack check passed with +3.3 ps. The closing run did not end, because its ECO's DRT-1231 retry did not converge.
- Liberty's slew limit, new in `route-4`: 18 pins at FF on `net16787`, which one `BUFx24` drives to 66 loads of `g_sub[2].u_rx.window_select_q[0]` over 100 um (338.4 ps worst), and at SS the `scan_mode` select at channel 1's root (331.5 ps), which one `INVx11` drove 190 um to the far roots and which no repair sizes because every mode holds it constant. First attempt: the ECO repairs slew to 90% of the limit on the extracted parasitics, in a second round too, since a first round of 1,430 cells on `route-4`'s database routed 4,898 nets again and left one 60-load net at 346.3 ps; each root takes the inverted select from an `INVx2` beside it. On `route-4`'s database the ECO left the `scan_mode` pin alone (331.8 ps at SS), as its slew repair does not take constant nets; on `route-5`'s routed database, with the local inverters and before its ECO, sign-off's electrical check passed all 19 items. The closing run did not end.

## Release 1.0

Release 1.0 (tag `v1.0`) is the database of `route-3`: the routed block and its GDS as `make signoff` builds them (never committed), the SDCs of the three modes and the flow, the hand-off views that `make views` writes, the rate-switch measurement on the released netlist, and the documents in `doc/`. Its figures come from `make signoff` at `d1856cc` (`runs/release-1.0.rst`, `runs/route-3.rst`, `runs/signoff-3.rst`); the design and flow files of `v1.0` are those of `d1856cc`. It is not signed off: `signoff run --release` on it ends `SIGNOFF FAIL rra (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. Its three misses (shift hold from `core_rst_n`, clock-pin slew, channel 0 skew) are met in `route-4`, which is not a release: `route-4` has misses of its own (above). Its hand-off views were written and checked by `make signoff`, but no tag was set on it.

## Known weaknesses

- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates. The Liberty views of the block rest on them too.
- No timing check ends at the enable pins of the clock muxes' merge cells. The mode SDCs hold those enables constant, so sign-off sees each rate's steady state and not the switch. The 200-switch simulation, on the RTL and on the routed netlist at zero delay, shows the handshake but not the pulse that the cells' delays make. In `route-2` the enable flops on `mema_clk` took their clock through 14 buffers against 2 or 3 into the merge cells (`runs/rate-switch-2.rst`).
- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node, because the case analysis makes those nets constant. They are covered by the rate-switch simulation only.
- In shift every port is timed against the mean arrival of `scan_clk` over all registers. Port paths into scan flops' D pins keep their hold checks although the shift does not observe those pins, and the flow fixes them with delay cells.
- The ECO's retry on DRT-1231 (a pin without access point) was first exercised in `route-5`, at `u_packer.flit_data[249]/SE`, and failed: it routed the stripped nets without a new global route and stayed at 1,953 violations, and the ECO wrote its database regardless. From `97aa9b2` the retry gives those nets a new global route and the ECO fails unless detailed routing ends clean; in `route-5`'s second start that retry had 35,451 violations after its first pass when the run was stopped, so it is not shown to converge. The ECO also pads every shift hold path under its 10 ps margin, so on a database that already passes, as `route-5`'s did, it can only add risk. The ECO's neighbour rule takes only cells in the same row within 0.1 um of a new cell, and the flop whose pin lost its access was not among them.
- The scan leg from the port's buffers to the two channel roots changed by 17 to 25 ps of delay between `route-3` and `route-4` with no change to the trees. The tree stage's 30 ps margin on the port paths with functional room covers that on estimates; inputs with less than 200 ps of functional setup (103 of 1,516 on `route-5`'s routed database, among them `flit_ready`, `sched_ready`, `sched_flush_done` and `req_valid`) keep 10 ps there and get no delay cell from the ECO, so their shift-mode hold rests on placement estimates.
- The ECO repairs slew on extracted parasitics, but not on nets that every mode holds constant, such as the `scan_mode` select, and its second round is the last: a net that the second round routes again is not measured before the final report.
- Placement runs up to `place-4` were repaired against a blanket 640 ps bound on every memory-clock path, which the scan swap used to leave in the flow's SDC (`doc/constraints.rst`).

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, latency and buffer derivations, size, clocks and clock trees, floorplan), `interface.rst` (ports, formats, registers, resets and every case where requests meet), `design_review.rst`, `model_check.rst`, `constraints.rst` and `integration.rst` (with the hand-off views). `runs/` holds the table of runs and a record of each run that decided something.

## Tools

The project needs the tools installed on the build machine: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the block off), Verilator and Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: reference-model tests, the four-state check, the proof behind the shift exception and its bad input, `signoff run signoff/rra.toml --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan check and its bad-input case, and `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the whole `signoff run` with `--record` into `runs/signoff.csv`, and every own check with its bad input; fails at the end if any step failed |
| `make final` | synthesis, floorplan, power grid, placement, clock trees with the shift-mode hold repair, the functional setup repair and their check, global and detailed routing, fill, two rounds of the slew and shift-mode hold ECO with the functional check after them, and GDS in `build/flow` (`make place`, `cts`, `grt`, `route` stop earlier) |
| `make views` | the hand-off views of the final database in `build/views`, and their check |
| `make check_clock_tree`, `check_gray_skew`, `check_area`, `check_vt` | the own checks of the final database (`CHECK_STAGE` names another), each with a `_bad_input` target |
| `make scan`, `make scan_function` | the scan shift simulation of the final netlist; the proof that no scan flop observes D while SE is 1 |
| `make rate_switch`, `make rate_switch_netlist` | the 200-switch simulation on the RTL, and on the final routed netlist with the cells' Liberty functions (`RATE_SWITCH_DATABASE` names another database) |
| `make xcheck`, `make model` | the four-state check, the Murphi models of the slot protocol |
| `make timing`, `make congestion`, `make ir`, `make picture` | reports on a stage's database |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on clean checkouts of `a34f71e` (31 minutes, 6 threads, beside the detailed routing of `route-5`), `d36fc39` (31 minutes, 6 threads, beside the own checks of `route-4`), `3e6299e` (32 minutes, 4 threads, beside the flow of `route-4`), `3b542ce` (25 minutes, 4 threads, beside a sign-off run) and `0363f34` (20 minutes, 8 threads alone), most of it in placement and the early sign-off run. In `route-4` the flow to GDS took 2 hours 38 minutes on 8 threads (71 minutes of detailed routing and 36 of ECO), the whole `signoff run` 32 minutes and the own checks about 50 minutes.
