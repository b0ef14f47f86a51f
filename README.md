# Read response aligner

The read response aligner (`rra`) returns read data in a CXL Type-3 memory expander. It takes MemRd headers from the transaction layer, hands each read to the DRAM scheduler with a landing slot, captures the DFI read data of two DDR5 channels (four 40-bit subchannels) into 20 landing SRAMs, corrects one 4-bit symbol per beat with a Reed-Solomon RS(10,8) code, and returns the lines as 68-byte flits, four lines in five flits. It is one flat ASAP7 block of about 48,000 instances and 21 register-file macros, to be closed at 1,125 MHz in DDR5-6400, DDR5-4800 and scan shift on one routed database.

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, latency and buffer derivations, clocks, floorplan), `interface.rst` (ports, formats, registers, resets and every case where requests meet), `design_review.rst`, `model_check.rst` and `constraints.rst`.

## Status

The design is not signed off. The figures below name the run and the commit that made them.

| target | limit | measured | source |
|---|---|---|---|
| sustained return | 800 lines per 1000 core cycles (57.6 GB/s) | not yet recorded | bench `workload` |
| read latency margin | at least 0 ps | not yet recorded | bench `latency` |
| core clock | 1,125 MHz at SS, 0.63 V, 100 C, 5% OCV | not yet recorded | placement |

## Tools

The project needs the tools installed on the build machine: the `signoff` command (sign-off checks), Verilator and Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, KLayout, Python 3 with pytest, and rumur for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: reference-model tests, `signoff run signoff/rra.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make signoff` | the whole flow to GDS and every sign-off check |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
