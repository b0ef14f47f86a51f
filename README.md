# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing register files, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 75,000 placed instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

![placement](runs/place.png)

The placement above (run `place-4`) shows the 20 landing macros in two tiers above the receive band, one group of five per subchannel, and the tag table at the north-west corner.

## Status

The design is not signed off. It is placed, with every mode met at the slow corner before the clock tree. The figures of `place-4` and `cts-trial-1` come from the flow at commit `eae9601`; the bench figures from the RTL, which has not changed since `ac7dff5`. The clock tree, routing, GDS and the whole `signoff` run are still open, and `signoff/pending` lists what is known to fail.

| target | limit | measured | run, commit |
|---|---|---|---|
| sustained return | at least 800 lines per 1000 core cycles (57.6 GB/s) | 800 (57.6 GB/s) | bench `workload`, `signoff --only bench` at `ac7dff5` |
| read latency margin | at least 0 ps | 2,144 ps (12.63 ns of 14.78 ns at DDR5-6400, 13.86 ns of 16.44 ns at DDR5-4800) | bench `latency`, same run |
| line and branch coverage | at least 90% | 100% and 100% | `signoff --only coverage` at `93c1aca` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20, survivors in `runs/bench.rst` | `signoff --only bench,mutants`, second bench |
| core clock, setup | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | +43.4 ps, placed, ideal clocks | `place-4` |
| memory clocks, setup | 800 and 600 MHz | +47.0 ps and +245.3 ps, placed, ideal clocks | `place-4` |
| ring and scan clocks, setup | 250 and 100 MHz | +1,718.6 ps and +710.7 ps, placed, ideal clocks | `place-4` |
| hold | at FF, every mode | -3.4 ps in `ddr6400` on a trial tree, other modes not measured | `cts-trial-1` |
| utilization at synthesis | 56% | 56.0% (60.6% after placement repair) | `synthesis-1`, `place-4` |
| outline | 3:2 | die 206.55 by 137.70 um | `place-4` |
| global-route overflow | none | none, at placement | `place-4` |
| SLVT share | at most 25% of cells | 12.1% at synthesis | `synthesis-1` |
| static IR drop | at most 2.5% per rail | 2.89% VDD and 2.61% VSS at the clock roots, 0.98% elsewhere, estimate before the tree at default activity | `place-4` |
| clock skew, insertion, DFI insertion match | 80 ps; 350 and 380 ps; 25 ps | not measured | |
| Gray pointer skew | at most 800 ps | not measured | |
| scan shift | 16 chains, each bit out after exactly its chain's length | passed on the placed netlist, chains of 346 to 1,034 flops | `runs/scan-1.rst` |
| control outputs after reset, four-state | none unknown | none unknown | `runs/xcheck-1.rst` |
| rate-switch simulation | 200 switches under traffic, no phase under 625 ps, every line once and intact | 202 switches, 24,240 lines, shortest phase 625 ps at both muxes | `tests/rate_switch/results.txt` |

The design was sized at its first synthesis: 72,641 cells against the plan's estimate of 48,000, with `DECODE_LANES` = 2, because one lane cannot reach the sustained return (`doc/specification.rst`, Size).

## Documents

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, latency and buffer derivations, size, clocks, floorplan), `interface.rst` (ports, formats, registers, resets and every case where requests meet), `design_review.rst`, `model_check.rst`, `constraints.rst` and `integration.rst`. `runs/` holds the table of runs and a record of each run that decided something.

## Tools

The project needs the tools installed on the build machine: the `signoff` command (sign-off checks), Verilator and Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: reference-model tests, the four-state check, `signoff run signoff/rra.toml --only lock,design,bench,mutants`, the flow through placement, the floorplan check and its bad-input case, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make timing`, `make congestion`, `make ir`, `make picture` | reports on the placed database |
| `make scan` | the scan shift simulation of the stitched netlist |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes. `make ci` took 40 minutes on a clean checkout at `d3c3d71`, most of it in global placement, which is over the 20-minute aim.
