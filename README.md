# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The routed block of run `route-2`: the 20 landing macros in two tiers above the receive band, crossed on M5 to M7, and the tag table at the north-west corner.

## Status

The design is not signed off. It has been routed to GDS twice. `route-1` (flow files of `5f91fa9`) was judged by a whole `signoff` run in all three modes at the slow and fast corners (`signoff-1`): 22 checks passed, and `rtl`, `ir`, `drc`, `slack`, `electrical` and `exceptions` failed. Commit `b5170f4` fixed each of those, and `route-2` at those fixes was judged whole again (`signoff-2`, at `ed0ff4b`): 21 checks passed; `drc`, `electrical` and `exceptions` failed only because their rows from `route-1` were still pending with nothing failing under them (the rows are removed); `slack`, `clocks`, `ir` and `rtl` fail. Both functional modes now meet setup and hold at both corners. What fails is listed in `signoff/pending` with its figure: the shift mode's hold at the ring outputs, at three scan-chain heads and on port paths into scan flops' D pins; the clock-pin slew of one leaf of the core tree; the static IR drop (3.19%); 40 registers that do not match the RTL through a merged register; and the skew of channel 1's clock tree (own check). The shift-mode hold ECO (`make eco`) stopped in detailed routing on `route-2` and is not part of the flow yet.

The RTL is frozen at commit `b5170f4`. Later RTL changes need a reason from a report, a review or a failing test.

| target | limit | measured | run |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff-2` (bench) |
| read latency margin | at least 0 ps | 2,144 ps (12.63 ns of 14.78 ns at DDR5-6400, 13.86 ns of 16.44 ns at DDR5-4800) | `signoff-2` (bench) |
| line and branch coverage | at least 90% | passed, 3 of 3 items | `signoff-2`; in CI |
| mutants | 26 of 30 and 14 of 20 | passed, 5 survivors in `runs/bench.rst` | `signoff-2`; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +44.3 ps | `signoff-2` |
| memory clocks, setup | 800 and 600 MHz | +86.4 ps (`mema_clk`, `ddr6400`) and +291.3 ps (`memb_clk`, `ddr4800`) | `signoff-2` |
| ring and scan clocks, setup | 250 and 100 MHz | +1,692.5 ps and +683.6 ps | `signoff-2` |
| hold, functional modes | at least 0 at SS and FF | +4.0 ps worst (FF) | `signoff-2` |
| hold, shift | at least 0 at SS and FF | -26.4 ps (FF) at 3 scan-chain heads from `scan_in`; 145 port paths into scan flops' D pins (`req_hdr`, `flit_ready` and others); outputs -30.0 ps (FF) at the ring outputs, `rate_sel` and `scan_out[15]` | `signoff-2` |
| clock skew per tree, every mode | at most 80 ps | 101.8 ps, channel 1 tree, `ddr4800`, slow; the other trees 70.0 ps or less | `make check_clock_tree`, `route-2` |
| insertion | 350 ps core, 380 ps memory | 337.5 ps core, 366.0 ps memory (slow, late, with derates) | same |
| DFI insertion match between rates | at most 25 ps | 11.9 ps | same |
| Gray pointer arrival spread | at most 800 ps | 96.7 ps | `make check_gray_skew`, `route-2` |
| slew, capacitance | Liberty's limits; clock pins at most 60 ps at TT | Liberty's limits met; clock-pin slew 171.55 ps on 30 pins of one core leaf | `signoff-2` |
| static IR drop | at most 2.5% per rail | 3.19% VDD at a register file at (166.9, 70.2); 2.59% in `route-1` before the via stacks were shortened for DRC | `signoff-2` |
| DRC | no class beyond a stock block's | none beyond a stock block's in the sampled windows | `signoff-2` |
| RTL against netlist | every register matched | 40 of 14,900 registers differ, all through the 20 bits of the receive ports' `tag_head_q`, which synthesis merged | `signoff-2` |
| global-route overflow | none | none; M6 at 24.4% | `route-2` |
| detailed-route violations | none | 0 after 8 iterations | `route-2` |
| die outline | 3:2 at 56% of the first synthesis | 206.55 by 137.70 um, 28,441.9 um2 | `make check_area`, `route-2` |
| utilization | at most 70% (routing) | 62.4% of the core, cells and macros, fill left out | same |
| SLVT share | at most 25% of cells | 6.6% | `make check_vt`, `route-2` |
| scan shift | 16 chains, each bit out after exactly its chain's length | passed on the routed netlist, chains of 346 to 1,032 flops | `make scan`, `route-2` |
| control outputs after reset, four-state | none unknown | none unknown | `make xcheck`, in CI |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | 202 switches, 24,240 lines, shortest phase 625 ps at both muxes | `make rate_switch` on the frozen RTL, `tests/rate_switch/results.txt` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written and checked on `route-1`; not yet on `route-2` | `make views` |

In `signoff-2` lock, placement, size, structure, grid, design, equivalence, LVS, crossings, parasitics, corners, macros, coverage, bench, power, routing, gate-level simulation, mutants, constrained, SDC and goals passed, and DRC, electrical and exceptions found nothing failing (`runs/signoff-2.rst`). That run has not been repeated with the pending rows removed.

The design was sized at its first synthesis: 72,641 cells against the plan's estimate of 48,000, with `DECODE_LANES` = 2, because one lane cannot reach the sustained return (`doc/specification.rst`, Size).

## Known weaknesses

- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node: the mode SDCs' case analysis on the merge cells' enables makes those nets constant. They are covered only by the rate-switch simulation.
- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates.
- In the shift mode every port is timed against the mean arrival of `scan_clk` over all registers, about 150 to 200 ps later than the ring tree; this is what makes the ring outputs and the ring chain's scan output miss hold in shift. Port paths into scan flops' D pins keep their hold checks in shift although the shift does not observe those pins.
- The shift-mode hold ECO (`flow/eco.tcl`, `make eco`) has not completed on any database: on `route-2` its detailed routing stopped at DRT-1231.
- Channel 1's clock tree spread from 58.2 ps of skew in `route-1` to 101.8 ps in `route-2` on a new placement, and the cause was not diagnosed.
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

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on clean checkouts of `114285b` (39 minutes, 6 threads) and `0363f34` (20 minutes, 8 threads), most of it in placement and the early sign-off run; the whole flow to GDS took about 115 minutes on 8 threads in `route-1`, 70 of them in detailed routing.
