# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The design is not signed off. The picture shows the routed block of run `route-6`, the last closing run, with the 20 landing macros in two tiers above the receive band and the tag table at the north-west corner. `route-6` is `make signoff` from a clean checkout of `ea30374`, with the whole sign-off run and every own check (`runs/route-6.rst`, `runs/signoff-6.rst`). Its sign-off run ends `SIGNOFF FAIL rra (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks`.

- The two misses of `route-4` are met in it: `slack` passes 54 of 54 items (shift-mode hold +3.3 ps at FF, setup +45.3 ps) and `electrical` 19 of 19.
- Seven checks ended in errors, and `parasitics` failed, for one fault of the tree stage from `6b98dc3`: the four local `scan_mode` inverters were cells named like their own nets (`scan_mode_n_0` to `_3`), so the written netlist cannot be read (`Cannot add cell ... because a signal with the same name was already created`), and the SPEF's nodes of those nets read as the cells' pins. The own checks `scan` and `rate_switch_netlist` failed to compile the netlist for the same reason. These checks give no verdict on the design in `route-6`; they passed in `route-4`. `f04b25f` names the cells apart.
- `clocks` fails on 15 clock pins of channel 0's leaf 26 at TT, 82.971 ps against 60 ps, and the own check `check_clock_tree` on channel 0's skew, 81.6 to 96.1 ps against 80 ps. The tree and the cells' places are those of `route-4` (60.3 to 77.1 ps); detailed routing laid leaf 26 and two trunk wires with more resistance. Leaf 26's sinks span 52.3 um, under the 55 um at which the tree stage cut a spread leaf in two. `fe53212` lowers that bound to 45 um, and `530a9c4` adds a rule of twice the width and spacing on M4 to M7 for every clock net (`CLOCK_NDR`), off by default after the trial `route-7`.

The trial `route-7` of the three changes at `f04b25f` was stopped in detailed routing (`runs/route-7.rst`): with the clock-net rule the router's second pass took 48 minutes against 19 and left 7,415 violations against 5,293, so it could not reach sign-off in the time left. The rule is now off by default; the 45 um bound and the names stay. The flow as it stands was taken to global routing in `route-8` (leaf 26 cut in two, the tree stage's check passed, no overflow) and no further, so no routed database and no closing run has judged the fixes.

The RTL was frozen at `b5170f4` and has changed since only at `bff9c0f`, where the receive ports' tag fifo is written entry by entry for the RTL comparison of `signoff-2`. Later RTL changes need a reason from a report, a review or a failing test.

## Status

| target | limit | measured in `route-6` / `signoff-6` | check |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff` bench |
| read latency margin | at least 0 ps | 2,144 ps | `signoff` bench |
| line and branch coverage | at least 90% | 100% lines, 100% branches | `signoff` coverage; in CI |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20, 5 survivors in `runs/bench.rst` | `signoff` mutants; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +45.3 ps | `signoff` slack |
| memory clocks, ring and scan clocks, crossing bounds, setup | as constrained | met in every mode at every corner; shift +543.5 ps | `signoff` slack |
| hold, functional modes | at least 0 at SS and FF | +3.3 ps worst (FF) | `signoff` slack |
| hold, shift | at least 0 at SS and FF | +3.3 ps at FF, +12.7 ps at TT, +28.2 ps at SS; no port path into a D pin misses | `signoff` slack |
| clock skew per tree, every mode | at most 80 ps | **channel 0: 81.6 ps (`ddr6400`, slow), 88.0 ps (`ddr4800`, slow), 96.1 ps (shift, slow), 92.7 ps (shift, fast)**; channel 1 at most 72.4 ps, core 56.9 ps, ring 8.5 ps | `make check_clock_tree` |
| insertion | 350 ps core, 380 ps memory | 325.9 ps core, 360.5 ps memory (slow, late, with derates) | same |
| DFI insertion match between rates | at most 25 ps | 13.0 ps | same |
| Gray pointer arrival spread | at most 800 ps | 93.9 ps | `make check_gray_skew` |
| slew, capacitance | Liberty's limits; clock pins at most 60 ps at TT | Liberty's limits met at every corner; **clock pins: 82.971 ps at TT on 15 pins of channel 0's leaf 26** | `signoff` electrical, clocks |
| static IR drop | at most 2.5% per rail | not judged in `signoff-6` (netlist unreadable); 1.55% VDD in `signoff-4` | `signoff` ir |
| DRC | no class beyond a stock block's | 0 beyond a stock block's in the default draw of 59 of 294 windows (31,554 markers in 18 rules that stock blocks break too); the second draw was not run | `signoff` drc |
| LVS, antennas | clean | LVS 7 of 7 (no device extraction in the kit), 0 antenna violations | `signoff` lvs; flow |
| RTL against netlist, equivalence, crossings, structure, gate-level simulation | every register matched; as listed | **not judged in `signoff-6`: the netlist could not be read**; all passed in `signoff-4` | `signoff` rtl, equiv, crossings, structure, gatesim |
| parasitics | every loaded net extracted | **4 nets partial** (`scan_mode_n_0` to `_3`, the name clash) | `signoff` parasitics |
| global-route overflow | none | none | `route-6` |
| detailed-route violations | none | 0 after 9 passes; the ECO found nothing to repair | `route-6` |
| die outline | `die_area_um2` at most 28,442 | 206.55 by 137.70 um, 28,441.9 um2 | `signoff` goals, `make check_area` |
| utilization | at most 70% (routing) | 63.7% of the core, cells and macros, fill left out | `make check_area` |
| SLVT share | at most 25% of cells | 5.6% | `make check_vt` |
| scan shift | 16 chains, each bit out after exactly its chain's length | **not run in `route-6`: the netlist does not compile**; passed in `route-4` | `make scan` |
| control outputs after reset, four-state | none unknown | none unknown in 64 samples of 6 outputs | `make xcheck`, in CI |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | RTL: shortest phase 625 ps at both muxes; **routed netlist: does not compile in `route-6`**, passed in `route-4` | `make rate_switch`, `make rate_switch_netlist` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written one corner a session and checked (25 items); shortest clock-to-output 182.5 ps fast against 327.6 ps slow; the netlist and SPEF views carry the `scan_mode_n_*` name clash, which the check does not read for; the Liberty views rest on typical-only register-file views and are estimates | `make views` |
| power | reported | not reported in `signoff-6` (netlist unreadable); 201.65 mW in `signoff-4` | `signoff` power |

The figures come from `make signoff` at `ea30374` (`runs/route-6.rst`, `runs/signoff-6.rst`) unless a row names another run.

## Closed and open

Closed in `route-6`, each against its miss in `route-4`, met by the whole sign-off run of a closing run:

- Shift-mode hold on port paths into scan flops' D pins: -12.5 ps at FF on 288 endpoints and -4.1 ps at TT on 14 in `route-4`, +3.3 ps at FF (a chain link) with no port path failing in `route-6`. The fourth attempt (`6b98dc3`, `c0ae71d`): the tree stage gives port paths into D pins 30 ps of hold margin where the input has 200 ps or more of functional setup, then repairs functional setup with the delay cells held. The ECO now repairs only what misses in sign-off's terms (`ea30374`), and found nothing on `route-6`'s database.
- Liberty's slew limit: 18 pins at FF (338.4 ps) and the `scan_mode` select at SS (331.5 ps) in `route-4`, none in `route-6`. The first attempt: each clock root takes the inverted select from an `INVx2` beside it, and the ECO repairs slew on extracted parasitics where a pin is over the limit.

Closed earlier: clock-pin slew and channel 0's skew in `route-4` (now open again, below), shift hold from `core_rst_n` (`route-4`); static IR drop, the RTL comparison, channel 1's skew, shift hold at the chain heads, ring outputs and 145 port paths, and review case R2-5 (`route-3`).

Open, each in `signoff/pending`:

- The written netlist of `route-6` cannot be read, so `rtl`, `structure`, `crossings`, `equiv`, `power`, `ir` and `gatesim` ended in errors, `parasitics` failed on four nets, and the own checks `scan` and `rate_switch_netlist` did not compile. Cause: the tree stage's local `scan_mode` inverters were named like their nets (`6b98dc3`). Fixed in `f04b25f`; no closing run has judged the fix yet.
- Clock-pin slew at TT, 82.971 ps on 15 pins of channel 0's leaf 26, and (an own check, not in `signoff/pending`) channel 0's skew, 81.6 to 96.1 ps. The first attempt on this return of both: leaves spanning more than 45 um are cut in two (`fe53212`), which cuts leaf 26. A rule of twice the width and spacing on every clock net (`530a9c4`) was tried in `route-7` with the bound, and stopped in detailed routing for its cost; it is off by default. Neither has been judged after routing.

## Release 1.0

Release 1.0 (tag `v1.0`) is the database of `route-3`: the routed block and its GDS as `make signoff` builds them (never committed), the SDCs of the three modes and the flow, the hand-off views that `make views` writes, the rate-switch measurement on the released netlist, and the documents in `doc/`. Its figures come from `make signoff` at `d1856cc` (`runs/release-1.0.rst`, `runs/route-3.rst`, `runs/signoff-3.rst`); the design and flow files of `v1.0` are those of `d1856cc`. It is not signed off: `signoff run --release` on it ends `SIGNOFF FAIL rra (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. Its three misses (shift hold from `core_rst_n`, clock-pin slew, channel 0 skew) are met in `route-4`, which is not a release: `route-4` has misses of its own (above). Its hand-off views were written and checked by `make signoff`, but no tag was set on it.

## Known weaknesses

- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates. The Liberty views of the block rest on them too.
- No timing check ends at the enable pins of the clock muxes' merge cells. The mode SDCs hold those enables constant, so sign-off sees each rate's steady state and not the switch. The 200-switch simulation, on the RTL and on the routed netlist at zero delay, shows the handshake but not the pulse that the cells' delays make. In `route-2` the enable flops on `mema_clk` took their clock through 14 buffers against 2 or 3 into the merge cells (`runs/rate-switch-2.rst`).
- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node, because the case analysis makes those nets constant. They are covered by the rate-switch simulation only.
- In shift every port is timed against the mean arrival of `scan_clk` over all registers. Port paths into scan flops' D pins keep their hold checks although the shift does not observe those pins, and the flow fixes them with delay cells.
- The ECO's retry on DRT-1231 (a pin without access point) is not shown to converge: in `route-5` the retry without new global routes stayed at 1,953 violations, and the one with them had 35,451 after its first pass when the run was stopped. From `ea30374` a round repairs only a database that misses in sign-off's terms, and a round whose detailed routing does not end clean keeps the database from before it (named in `eco_kept.txt`), so a miss it could not mend goes on to sign-off. Once it repairs, it pads every shift hold path under its 10 ps margin, and its neighbour rule takes only cells in the same row within 0.1 um of a new cell.
- No flow step stops on a cell named like a net; `route-6`'s clash was found by the sign-off run, after routing. The own check `make check_names` (instances against nets in a stage's database) reads it after the flow: on `route-6`'s final database it fails on the four `scan_mode_n_*` cells, and on the global-routed database of `route-8` it passes (86,544 instances, 84,267 nets).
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
| `make final` | synthesis, floorplan, power grid, placement, clock trees with the shift-mode hold repair, the functional setup repair and their check, global and detailed routing, fill, two rounds of the slew and shift-mode hold ECO (each repairs only where a shift hold endpoint is under 0 ps or a pin over Liberty's slew or capacitance limit) with the functional check after them, and GDS in `build/flow` (`make place`, `cts`, `grt`, `route` stop earlier) |
| `make views` | the hand-off views of the final database in `build/views`, and their check |
| `make check_clock_tree`, `check_gray_skew`, `check_area`, `check_vt`, `check_names` | the own checks of the final database (`CHECK_STAGE` names another), each with a `_bad_input` target |
| `make scan`, `make scan_function` | the scan shift simulation of the final netlist; the proof that no scan flop observes D while SE is 1 |
| `make rate_switch`, `make rate_switch_netlist` | the 200-switch simulation on the RTL, and on the final routed netlist with the cells' Liberty functions (`RATE_SWITCH_DATABASE` names another database) |
| `make xcheck`, `make model` | the four-state check, the Murphi models of the slot protocol |
| `make timing`, `make congestion`, `make ir`, `make picture` | reports on a stage's database |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on clean checkouts of `8789f43` (19 minutes, 8 threads alone), `f04b25f` (24 minutes, 8 threads, beside the tree stage and detailed routing of `route-7`), `a34f71e` (31 minutes, 6 threads, beside the detailed routing of `route-5`), `d36fc39` (31 minutes, 6 threads), `3e6299e` (32 minutes, 4 threads), `3b542ce` (25 minutes, 4 threads) and `0363f34` (20 minutes, 8 threads alone), most of it in placement and the early sign-off run. In `route-6` the flow to GDS took 2 hours 14 minutes on 8 threads (68 minutes of detailed routing; the ECO found nothing to repair), the whole `signoff run` 28 minutes and the own checks 32 minutes.
