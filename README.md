# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The block is flat: it has no hardened partition, so flat timing across a hierarchy does not apply, and the block's own sign-off timing is the timing of the whole.

![routed block](runs/route.png)

The block passes sign-off: the whole `signoff run` on the final database of `route-11`, the last closing run, ends in SIGNOFF PASS, and every own check passes on it. The picture shows that routed block, with the 20 landing macros in two tiers above the receive band and the tag table at the north-west corner. `route-11` ran the flow of `2a1bb7e` on a new machine from an empty build: the stages by `make place`, `make route` and `make signoff` in one clone as the commits landed (stage keys unchanged between them), and the setup ECO at the end of the final stage, the sign-off run and the own checks by their own commands on its database (`runs/route-11.rst`, `runs/signoff-11.rst`). Its sign-off run ends `SIGNOFF PASS rra: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`.

- The counter snapshot holds through a core reset (`86a218e`), so the ring never copies it while it changes.
- The added clock buffers, a cut leaf's far group and each register-file clock buffer, take the net ahead of the nearest leaf buffer of their tree (`0d360bb`). `route-10`'s three misses on one such net are met: no pin over Liberty's slew limit, hold +2.1 ps at FF (-38.2 ps in `route-10`), core skew 52.6 ps (142.0) and insertion 336.9 ps (405.5). Global routing now reads every clock net's load slew and stops over 160 ps; the worst read 100.8 ps.
- The final stage swaps the cells of any functional path under 5 ps of setup to SLVT (`2a1bb7e`): six cells on `flit_ready`'s tree took the flow's -0.1 ps to +15.0 ps, and sign-off reads +15.1 ps.

The RTL was frozen at `b5170f4` and has changed since at `bff9c0f`, where the receive ports' tag fifo is written entry by entry for the RTL comparison of `signoff-2`, and at `86a218e`, where the core's counter snapshot holds through a core reset, so that the ring never copies it while it changes (the bench case `core_reset_snapshot` fails on the RTL before it, `runs/bench.rst`). Later RTL changes need a reason from a report, a review or a failing test.

## Status

| target | limit | measured in `route-11` / `signoff-11` | check |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | `signoff` bench |
| read latency margin | at least 0 ps | 2,144 ps | `signoff` bench |
| line and branch coverage | at least 90% | passes 3 of 3; 100% lines and branches in the CI run on `621d88c` | `signoff` coverage; in CI |
| mutants | 26 of 30 and 14 of 20 | passes; 29 of 30 and 16 of 20 (96.7%, 80.0% in the CI run on `621d88c`), the 5 survivors of `runs/bench.rst` | `signoff` mutants; in CI |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +15.1 ps (`flit_ready` into `u_packer.flit_data[276]`, after the setup ECO's six SLVT swaps; +1.7 ps in `route-10`) | `signoff` slack |
| memory clocks, ring and scan clocks, crossing bounds, setup | as constrained | met in every mode at every corner | `signoff` slack |
| hold, functional modes | at least 0 at SS and FF | +2.1 ps at FF (a scan link in `g_sub[0].u_cq`, which the functional modes time too), +11.5 ps at TT, +24.5 ps at SS | `signoff` slack |
| hold, shift | at least 0 at SS and FF | +2.1 ps at FF (the same link), +11.5 ps at TT, +24.5 ps at SS | `signoff` slack |
| clock skew per tree, every mode | at most 80 ps | core 52.6 ps (slow), 44.2 ps (fast); channels at most 64.5 ps; ring 11.9 ps | `make check_clock_tree` |
| insertion | 350 ps core, 380 ps memory | 336.9 ps core (slow, late, with derates), channels at most 330.4 ps | same |
| DFI insertion match between rates | at most 25 ps | 24.3 ps (subchannels 0 and 1, slow) | same |
| Gray pointer arrival spread | at most 800 ps | 89.6 ps | `make check_gray_skew` |
| slew, capacitance | Liberty's limits; clock pins at most 60 ps at TT | within, every mode and corner; clock pins 41.767 ps at TT | `signoff` electrical, clocks |
| static IR drop | at most 2.5% per rail | 1.55% (10.8 mV) VDD, 1.36% VSS | `signoff` ir |
| DRC | no class beyond a stock block's | 0 beyond a stock block's in the default draw of 59 of 294 windows (30,829 markers in 18 rules that stock blocks break too); the second draw (`--seed 2`), another 59 windows: 30,764 markers in 18 such rules, none beyond | `signoff` drc |
| LVS | clean | 7 of 7 (no device extraction in the kit) | `signoff` lvs |
| RTL against netlist, equivalence, crossings, structure, gate-level simulation | every register matched; as listed | all pass | `signoff` rtl, equiv, crossings, structure, gatesim |
| parasitics | every loaded net extracted | 3 of 3 | `signoff` parasitics |
| names in the database | no instance named like a net | none (180,980 instances with fill, 84,274 nets) | `make check_names` |
| global-route overflow | none | none | `route-11` |
| detailed-route violations | none | 0 after the eighth pass (103 minutes); the ECO rounds found nothing to repair | `route-11` |
| die outline | `die_area_um2` at most 28,442 | 206.55 by 137.70 um, 28,441.9 um2 | `signoff` goals, `make check_area` |
| utilization | at most 70% (routing) | 63.5% of the core, cells and macros, fill left out | `make check_area` |
| SLVT share | at most 25% of cells | 5.5% | `make check_vt` |
| scan shift | 16 chains, each bit out after exactly its chain's length | passes; 16 chains, longest 1,032 flops | `make scan` |
| control outputs after reset, four-state | none unknown | none unknown in 64 samples of 6 outputs | `make xcheck`, in CI |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | RTL and routed netlist: shortest phase 625 ps at both muxes | `make rate_switch`, `make rate_switch_netlist` |
| hand-off views | GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC | all 15 written one corner a session and checked (25 items); shortest clock-to-output 187.1 ps fast against 339.2 ps slow; the Liberty views rest on typical-only register-file views and are estimates | `make views` |
| power | reported | 202.13 mW | `signoff` power |

The figures come from `route-11` at `2a1bb7e` (`runs/route-11.rst`, `runs/signoff-11.rst`) unless a row names another run.

## Closed and open

Closed in `route-11`, against their misses in `route-10`, met by the whole sign-off run of a closing run and by the own checks:

- Slew over Liberty's limit on two clock-buffer inputs of `clknet_5_17__leaf_core_clock` (328.2 ps at FF in `route-10`), hold on the scan links whose capture flops that net clocked late (-38.2 ps at FF), and the core tree's skew and insertion (142.0 ps, 405.5 ps). One cause, at the tree stage: the far group of a cut leaf and three register-file clock buffers hung on that net. The added buffers now take the net ahead of the nearest leaf buffer of their tree (`0d360bb`), the first attempt at that cause.
- The counter snapshot through a core reset (`86a218e`, bench case `core_reset_snapshot`).
- Functional setup of -0.1 ps on the flow's final extraction of `route-11`, on `flit_ready`'s input tree, mended by the setup ECO (`2a1bb7e`) before sign-off.

Closed in `route-10`: Liberty's slew limit on data nets, by the fanout limit of 32 loads a net (`e158c89`, the third attempt; 29 pins over in `route-9`). Closed in `route-9`: the netlist's name clash, clock-pin slew on channel 0's leaf 26 and channel 0's skew. Closed earlier: shift-mode hold on port paths into scan flops' D pins (`route-6`), shift hold from `core_rst_n` (`route-4`); static IR drop, the RTL comparison, channel 1's skew, shift hold at the chain heads, ring outputs and 145 port paths, and review case R2-5 (`route-3`).

Open: nothing in `signoff/pending`, which is empty, and no own check fails. The margins that are thin are listed under Known weaknesses (hold +2.1 ps at FF, the DFI insertion match 24.3 ps against 25).

## Release 1.0

Release 1.0 (tag `v1.0`) is the database of `route-3`: the routed block and its GDS as `make signoff` builds them (never committed), the SDCs of the three modes and the flow, the hand-off views that `make views` writes, the rate-switch measurement on the released netlist, and the documents in `doc/`. Its figures come from `make signoff` at `d1856cc` (`runs/release-1.0.rst`, `runs/route-3.rst`, `runs/signoff-3.rst`); the design and flow files of `v1.0` are those of `d1856cc`. It is not signed off: `signoff run --release` on it ends `SIGNOFF FAIL rra (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. Its three misses (shift hold from `core_rst_n`, clock-pin slew, channel 0 skew) are met in `route-4`, which is not a release: `route-4` has misses of its own (above). Its hand-off views were written and checked by `make signoff`, but no tag was set on it.

## Known weaknesses

- The register files have a typical-only timing view, so every figure that depends on a macro pin, and the power and IR drop of the macros, are estimates. The Liberty views of the block rest on them too.
- No timing check ends at the enable pins of the clock muxes' merge cells. The mode SDCs hold those enables constant, so sign-off sees each rate's steady state and not the switch. The 200-switch simulation, on the RTL and on the routed netlist at zero delay, shows the handshake but not the pulse that the cells' delays make. In `route-2` the enable flops on `mema_clk` took their clock through 14 buffers against 2 or 3 into the merge cells (`runs/rate-switch-2.rst`).
- The crossings check does not see the four mux-state synchronizer crossings from the clock muxes' enables to the ring node, because the case analysis makes those nets constant. They are covered by the rate-switch simulation only.
- In shift every port is timed against the mean arrival of `scan_clk` over all registers. Port paths into scan flops' D pins keep their hold checks although the shift does not observe those pins, and the flow fixes them with delay cells.
- The ECO's detailed routing is not shown to end clean once DRT-1231 (a pin without access point) stops it. In `route-5` a retry without new global routes stayed at 1,953 violations; in `route-9` the retry in the same session routed as if from guides alone (35,745 violations after its first pass, then 2,095 for 60 passes), and the round kept the database from before it, as it must, so the slew miss that it was to mend went to sign-off. DRT-1231 on `u_packer.flit_data[249]$_DFFE_PP_/SE` came back in every incremental detailed route tried on `route-9`'s database, with 1,356 nets or with 21. From `207f555` such a round starts again in a new session (at most three); whether that converges has not been seen to the end: a trial on `route-9`'s database was cut off with the machine while its second session routed, and `route-10`'s round was stopped for time before it routed; in `route-11` neither round had anything to repair. Once a round repairs, it pads only shift hold endpoints under 0 ps, and its neighbour rule takes only cells in the same row within 0.1 um of a new cell.
- No flow step stops on a cell named like a net; `route-6`'s clash was found by the sign-off run, after routing. The own check `make check_names` (instances against nets in a stage's database), run by `make signoff` from `57845d4`, reads it after the flow: on `route-6`'s final database it fails on the four `scan_mode_n_*` cells, on `route-8`'s global-routed database and `route-9`'s final one it passes.
- The flow limits fanout to 32 loads a net (`e158c89`), but sign-off's modes set no fanout limit and Liberty has none, so nothing after the flow checks fanout; the routed slew is what sign-off judges. The limit left `flit_ready` +1.7 ps of setup in `route-10`, against +31.7 ps in `route-9`, and -0.1 ps on the flow's final extraction of `route-11`, which the setup ECO mended.
- The setup ECO (`flow/eco_setup.tcl`) only swaps cells to SLVT. A path that the swaps cannot mend stays as it is, and the final functional check, which runs after it, fails. In `route-11` it was run by the commands of the final stage at `2a1bb7e` on the database that `make signoff` at `040a72b` had finished; `make` has not yet run that final stage from its start.
- The tree stage estimates clock wires on M5 and reads no clock net's slew; global routing, which takes clock nets on M4 to M7, reads every clock net's load slew and stops the flow over 160 ps. That bound rests on one pairing of a global-route reading with an extraction (166.6 against 328.2 ps in `route-10`). The check was seen to fail on the placed database before the tree (four unbuffered clock nets), not on a built tree over the bound. In `route-10` one feed net reached 4.6 times its tree-stage estimate.
- Global routing can end with RSZ-0064 on hold in the flow's SDC (-30.1 ps on a scan link in `route-10`, none in `route-11`), which the flow does not stop on.
- The DFI insertion match between rates is 24.3 ps in `route-11` against the bound of 25 ps, on subchannels 0 and 1 at the slow corner (14.0 ps in `route-10`).
- Hold at FF is +2.1 ps and the ECO's margin is 10 ps only where a shift endpoint misses, so a few picoseconds of extraction difference separate the design from a hold miss.
- The `core_reset` bench run fails at seed 9, which `design.json` does not list, on a precondition of an older case ("core reset came with too little traffic in the scheduler"); the listed seed 7 passes (`runs/bench.rst`).
- The scan leg from the port's buffers to the two channel roots changed by 17 to 25 ps of delay between `route-3` and `route-4` with no change to the trees. The tree stage's 30 ps margin on the port paths with functional room covers that on estimates; inputs with less than 200 ps of functional setup (103 of 1,516 on `route-5`'s routed database, among them `flit_ready`, `sched_ready`, `sched_flush_done` and `req_valid`) keep 10 ps there and get no delay cell from the ECO, so their shift-mode hold rests on placement estimates.
- The ECO repairs slew on extracted parasitics, but not on clock nets, which `repair_design` leaves alone (the two clock-buffer inputs of `route-10`), nor on nets that every mode holds constant, such as the `scan_mode` select, and its second round is the last: a net that the second round routes again is not measured before the final report.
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

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `.ci/run` passed on clean checkouts of `1cb6f58` (37 minutes, 4 threads, beside the sign-off run of `route-11`), `621d88c` (33 minutes, 6 threads, beside the tree stage, global and detailed routing of `route-11`), `e191b90` (37 minutes, 8 threads, its first 5 minutes beside a global-route probe), `ca77dbf` (36 minutes, 6 threads, beside the second DRC draw of `route-10`), `e158c89` (35 minutes, 6 threads, beside placement and the tree stage of `route-10`), `8789f43` (19 minutes, 8 threads alone), `f04b25f` (24 minutes, 8 threads, beside the tree stage and detailed routing of `route-7`), `a34f71e` (31 minutes, 6 threads, beside the detailed routing of `route-5`), `d36fc39` (31 minutes, 6 threads), `3e6299e` (32 minutes, 4 threads), `3b542ce` (25 minutes, 4 threads) and `0363f34` (20 minutes, 8 threads alone), most of it in placement and the early sign-off run. In `route-11` the flow to the routed, filled database took 2 hours 45 minutes (103 minutes of detailed routing), the whole `signoff run` 59 minutes beside the own checks. In `route-10` it took 3 hours (117 minutes of detailed routing, against 57 in `route-9`), the whole `signoff run` 56 minutes beside the own checks, which took 45.
