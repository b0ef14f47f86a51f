# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The routed block of run `route-1`: the 20 landing macros in two tiers above the receive band, crossed on M5 to M7, and the tag table at the north-west corner.

## Status

The design is not signed off. It has been routed to GDS once (`route-1`, flow files of commit `5f91fa9`) and judged by a whole `signoff` run in all three modes at the slow and fast corners (`signoff-1`): 22 checks passed and six failed, `rtl`, `ir`, `drc`, `slack`, `electrical` and `exceptions`, each listed in `signoff/pending` with its figure. Commit `b5170f4` carries a fix for each miss and a second full run, `route-2`, has not been judged yet. The shift-mode hold misses at the ring outputs, `scan_out[15]` and five scan-chain heads are left for the scripted ECO of `flow/eco.tcl`, which has not yet completed on a routed database.

The RTL is frozen at commit `b5170f4`. Later RTL changes need a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff-1` (bench) |
| read latency margin | at least 0 ps | 2,144 ps (12.63 ns of 14.78 ns at DDR5-6400, 13.86 ns of 16.44 ns at DDR5-4800) | `signoff-1` (bench) |
| line and branch coverage | at least 90% | passed, 3 of 3 items | `signoff-1`; in CI |
| mutants | 26 of 30 and 14 of 20 | passed, 5 survivors in `runs/bench.rst` | `signoff-1`; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | -1.8 ps: one input path, `flit_ready` into the packer (5 endpoints) | `signoff-1` |
| memory clocks, setup | 800 and 600 MHz | +88.1 ps (`mema_clk`, `ddr6400`) and +291.6 ps (`memb_clk`, `ddr4800`) | `signoff-1` |
| ring and scan clocks, setup | 250 and 100 MHz | +1,685.2 ps and +699.2 ps | `signoff-1` |
| hold, functional modes | at least 0 at SS and FF | -0.2 ps (`memb_clk`, `ddr4800`, SS), -0.1 ps (FF), one endpoint each | `signoff-1` |
| hold, shift | at least 0 at SS and FF | -107.4 ps (SS), -92.9 ps (FF) on D pins that the shift does not observe; with the D-pin exception 5 SI pins at -4.1 ps (FF); outputs -38.1 ps (FF) | `signoff-1`, then `--only slack` with the new SDC |
| clock skew per tree, every mode | at most 80 ps | 76.8 ps worst (channel 1 tree, shift, slow) | `make check_clock_tree`, `route-1` |
| insertion | 350 ps core, 380 ps memory | 338.8 ps core, 343.5 ps memory (slow, late, with derates) | same |
| DFI insertion match between rates | at most 25 ps | 18.3 ps (subchannels 0 and 1, slow) | same |
| Gray pointer arrival spread | at most 800 ps | 129.6 ps | `make check_gray_skew`, `route-1` |
| slew | Liberty's limits | 1.105 ns against 0.32 ns at the roots' scan selects, and 41 pins up to 5% over | `signoff-1` |
| static IR drop | at most 2.5% per rail | 2.59% VDD at a register file at the east edge | `signoff-1` |
| DRC | no class beyond a stock block's | M6.W.2, 219 markers in the sampled windows, from the power grid's via stacks | `signoff-1` |
| RTL against netlist | every register matched | 2,305 of 14,702 registers and 21 macro inputs not matched | `signoff-1` |
| global-route overflow | none | none; M6 at 22% | `route-1` |
| detailed-route violations | none | 0 after 8 iterations | `route-1` |
| die outline | 3:2 at 56% of the first synthesis | 206.55 by 137.70 um, 28,441.9 um2 | `make check_area`, `route-1` |
| utilization | at most 70% (routing) | 61.8% of the core, cells and macros, fill left out | same |
| SLVT share | at most 25% of cells | 5.6% | `make check_vt`, `route-1` |
| scan shift | 16 chains, each bit out after exactly its chain's length | passed on the routed netlist, chains of 346 to 1,034 flops | `make scan`, `route-1` |
| control outputs after reset, four-state | none unknown | none unknown | `runs/xcheck-1.rst` |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | 202 switches, 24,240 lines, shortest phase 625 ps at both muxes | `tests/rate_switch/results.txt` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written and checked | `make views`, `route-1` |

Sign-off passed for lock, placement, size, structure, grid, design, equivalence, LVS, crossings, parasitics, corners, macros, coverage, bench, power, routing, gate-level simulation, mutants, clocks, constrained, SDC and goals (`runs/signoff-1.rst`).

The design was sized at its first synthesis: 72,641 cells against the plan's estimate of 48,000, with `DECODE_LANES` = 2, because one lane cannot reach the sustained return (`doc/specification.rst`, Size).

## Known weaknesses

- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node: the mode SDCs' case analysis on the merge cells' enables makes those nets constant. They are covered only by the rate-switch simulation.
- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates.
- In the shift mode every port is timed against the mean arrival of `scan_clk` over all registers, about 150 to 200 ps later than the ring tree; this is what makes the ring outputs and the ring chain's scan output miss hold in shift.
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
| `make final` | synthesis, floorplan, power grid, placement, clock trees, global and detailed routing, fill and GDS in `build/flow` (`make place`, `cts`, `grt`, `route` stop earlier) |
| `make views` | the hand-off views of the final database in `build/views`, and their check |
| `make check_clock_tree`, `check_gray_skew`, `check_area`, `check_vt` | the own checks of the final database (`CHECK_STAGE` names another), each with a `_bad_input` target |
| `make scan`, `make scan_function` | the scan shift simulation of the final netlist; the proof that no scan flop observes D while SE is 1 |
| `make rate_switch`, `make xcheck`, `make model` | the 200-switch simulation, the four-state check, the Murphi models of the slot protocol |
| `make timing`, `make congestion`, `make ir`, `make picture` | reports on a stage's database |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on a clean checkout of `114285b` in 39 minutes with 6 threads, most of it in placement and the early sign-off run; the whole flow to GDS took about 115 minutes on 8 threads in `route-1`, 70 of them in detailed routing.
