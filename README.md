# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The design is not signed off. The picture shows the routed block of run `route-3`, the release 1.0 database, with the 20 landing macros in two tiers above the receive band and the tag table at the north-west corner. The release run (`make signoff` at commit `d1856cc`, run `route-3`, judged whole as `signoff-3`) ends `SIGNOFF FAIL rra (not signed off): 23 passed; failed: rtl, ir; open: slack, clocks`. `rtl` and `ir` failed only because their pending rows from `route-2` had nothing left under them (the rows are removed): every register now matches the RTL and the static drop is 1.54%. Three misses are open, each in `signoff/pending` with its figure: one hold endpoint of the shift mode at the fast corner (-16.3 ps, `core_rst_n` into the core reset synchronizer), clock-pin slew of 128.08 ps at TT on 43 pins against 60 ps, both on one core clock leaf that spans a register-file pair, and channel 0's tree skew of 81.0 ps in shift against 80 ps (own check).

The RTL was frozen at `b5170f4` and has changed since only at `bff9c0f`, where the receive ports' tag fifo is written entry by entry for the RTL comparison of `signoff-2`. Later RTL changes need a reason from a report, a review or a failing test.

## Status

| target | limit | measured in `route-3` / `signoff-3` | check |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff` bench |
| read latency margin | at least 0 ps | 2,144 ps | `signoff` bench |
| line and branch coverage | at least 90% | 100% lines (572), 100% branches (223) | `signoff` coverage; in CI |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20, 5 survivors in `runs/bench.rst` | `signoff` mutants; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +22.8 ps | `signoff` slack |
| memory clocks, setup | 800 and 600 MHz | +131.0 ps (`mema_clk`, `ddr6400`), +338.2 ps (`memb_clk`, `ddr4800`) | `signoff` slack |
| ring and scan clocks, setup | 250 and 100 MHz | +1,596.3 ps and +700.7 ps | `signoff` slack |
| crossing bounds | as constrained | +226.1 ps (functional), +549.6 ps (shift) | `signoff` slack |
| hold, functional modes | at least 0 at SS and FF | +1.7 ps worst (`memb_clk`, `ddr4800`, FF) | `signoff` slack |
| hold, shift | at least 0 at SS and FF | **-16.3 ps** at FF on 1 of 19,172 endpoints (`core_rst_n` into `u_core_reset_sync.meta_q`); +18.1 ps at SS | `signoff` slack |
| clock skew per tree, every mode | at most 80 ps | **81.0 ps**, channel 0 tree, `shift`, slow; channel 1 at most 68.7 ps, core 69.1 ps, ring 10.0 ps | `make check_clock_tree` |
| insertion | 350 ps core, 380 ps memory | 349.4 ps core, 355.8 ps memory (slow, late, with derates) | same |
| DFI insertion match between rates | at most 25 ps | 17.0 ps | same |
| Gray pointer arrival spread | at most 800 ps | 92.1 ps | `make check_gray_skew` |
| slew, capacitance | Liberty's limits; clock pins at most 60 ps at TT | Liberty's limits met; **clock-pin slew 128.08 ps** on 43 of 14,875 pins | `signoff` electrical, clocks |
| static IR drop | at most 2.5% per rail | 1.54% VDD (10.8 mV), 1.40% VSS | `signoff` ir |
| DRC | no class beyond a stock block's | 0 beyond a stock block's in the default draw of 59 of 294 windows, and 0 in a second draw (`--seed 2`) | `signoff` drc |
| LVS, antennas | clean | LVS 7 of 7 (no device extraction in the kit), 0 antenna violations | `signoff` lvs; flow |
| RTL against netlist | every register matched | every register matched; 143 of 48,365 compare points rest on random cycles | `signoff` rtl |
| global-route overflow | none | none; M6 24.3%, M7 3.1% | `route-3` |
| detailed-route violations | none | 0 after 7 passes, and 0 after the ECO's 5 | `route-3` |
| die outline | `die_area_um2` at most 28,442 | 206.55 by 137.70 um, 28,441.9 um2 | `signoff` goals, `make check_area` |
| utilization | at most 70% (routing) | 63.1% of the core, cells and macros, fill left out | `make check_area` |
| SLVT share | at most 25% of cells | 5.7% | `make check_vt` |
| scan shift | 16 chains, each bit out after exactly its chain's length | passed on the routed netlist, chains of 346 to 1,032 flops | `make scan` |
| control outputs after reset, four-state | none unknown | none unknown in 64 samples of 6 outputs | `make xcheck`, in CI |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | RTL: 202 switches, 24,240 lines, shortest phase 625 ps at both muxes; routed netlist of `route-3` at zero delay: the same figures | `make rate_switch`, `make rate_switch_netlist` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written and checked on `route-3`; the Liberty views rest on typical-only register-file views and are estimates | `make views` |
| power | reported | 201.7 mW at the workload (register files estimated) | `signoff` power |

The figures come from the run of `make signoff` at `d1856cc` (`runs/route-3.rst`, `runs/signoff-3.rst`).

## Closed and open

Closed in `route-3`, each against its miss in `route-2`:

- Static IR drop, from 3.19% to 1.54%. Every register file has its own M6 and M7 mesh that meets the core's M8 straps with full via arrays, and its clock buffer stands on a core M5 strap (`runs/grid-1.rst`).
- RTL comparison, from 40 unmatched registers to none. The receive ports' tag fifo is written entry by entry, so synthesis no longer moves `tag_head_q` into the address of a memory read port.
- Channel 1's tree skew, from 101.8 ps to 68.7 ps. Latency balancing no longer pads the channel trees, and their branch buffers stand at the centre of their loads (`runs/cts-5.rst`).
- Shift-mode hold at the chain heads, the ring outputs and the port paths into D pins (152 endpoints in `route-2`). The tree stage repairs hold against the shift SDC and checks that functional slack holds, and the final stage runs the ECO on the routed database (304 buffers, routed with 0 violations).
- Review case R2-5: a header waiting for a slot during a configuration change is decoded under the new interleave when its slot is allocated (bench run `config`).

Open, each in `signoff/pending`:

- Shift-mode hold, -16.3 ps at one endpoint. The core reset synchronizer's first flop sits at the far end of `clknet_leaf_307_core_clock`, whose 30 sinks spread over 47 um across a register-file pair. Its clock arrives 81 ps after the port reference, after the tree stage had met the path on estimates, and the ECO leaves port paths into D pins out. This is the second attempt on this class.
- Clock-pin slew, 128.08 ps on 43 pins, on the same leaf. The tree stage splits leaves that straddle a register-file pair and took 8 of them, but not this one, and why was not established. Second attempt (171.55 ps on 30 pins in `route-2`).
- Channel 0's tree skew in shift, 81.0 ps against 80 ps, set by the falling-edge offset of 30 to 45 ps before the first tree buffer. Second attempt on the channel trees.

## Release 1.0

Release 1.0 (tag `v1.0`) is the database of `route-3`: the routed block and its GDS as `make signoff` builds them (never committed), the SDCs of the three modes and the flow, the hand-off views that `make views` writes, the rate-switch measurement on the released netlist, and the documents in `doc/`. Its figures are those of the table above, from `make signoff` at `d1856cc` (`runs/release-1.0.rst`); the design and flow files of `v1.0` are those of `d1856cc`. It is not signed off: `signoff run --release` on it ends `SIGNOFF FAIL rra (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults`, and the three misses listed under Closed and open remain, with the weaknesses below.

## Known weaknesses

- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates. The Liberty views of the block rest on them too.
- No timing check ends at the enable pins of the clock muxes' merge cells. The mode SDCs hold those enables constant, so sign-off sees each rate's steady state and not the switch. The 200-switch simulation, on the RTL and on the routed netlist at zero delay, shows the handshake but not the pulse that the cells' delays make. In `route-2` the enable flops on `mema_clk` took their clock through 14 buffers against 2 or 3 into the merge cells (`runs/rate-switch-2.rst`).
- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node, because the case analysis makes those nets constant. They are covered by the rate-switch simulation only.
- In shift every port is timed against the mean arrival of `scan_clk` over all registers. Port paths into scan flops' D pins keep their hold checks although the shift does not observe those pins, and the flow fixes them with delay cells.
- The ECO's retry on DRT-1231 (a pin without access point) has not been exercised: in `route-3` the ECO routed without it.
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
| `make final` | synthesis, floorplan, power grid, placement, clock trees with the shift-mode hold repair and its functional check, global and detailed routing, fill, the shift-mode hold ECO and GDS in `build/flow` (`make place`, `cts`, `grt`, `route` stop earlier) |
| `make views` | the hand-off views of the final database in `build/views`, and their check |
| `make check_clock_tree`, `check_gray_skew`, `check_area`, `check_vt` | the own checks of the final database (`CHECK_STAGE` names another), each with a `_bad_input` target |
| `make scan`, `make scan_function` | the scan shift simulation of the final netlist; the proof that no scan flop observes D while SE is 1 |
| `make rate_switch`, `make rate_switch_netlist` | the 200-switch simulation on the RTL, and on the final routed netlist with the cells' Liberty functions (`RATE_SWITCH_DATABASE` names another database) |
| `make xcheck`, `make model` | the four-state check, the Murphi models of the slot protocol |
| `make timing`, `make congestion`, `make ir`, `make picture` | reports on a stage's database |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on clean checkouts of `3b542ce` (25 minutes, 4 threads, beside a sign-off run), `8d2046c` (27 minutes, 4 threads, beside a detailed routing run) and `0363f34` (20 minutes, 8 threads), most of it in placement and the early sign-off run. In `route-3` the flow to GDS took about 2 hours on 8 threads (63 minutes of detailed routing and 28 of ECO), the whole `signoff run` 30 minutes and the own checks about 45 minutes.
