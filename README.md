# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 117 MHz clock, subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 45,000 placed cells.

![Placed layout](runs/layout_placed.png)

The picture is the placed design (commit fcf8f77): basis SRAMs 0 and 1 in the north corners, spectrum SRAMs 0 and 1 and basis SRAM 2 in the middle row, the west channel above the pixel pins, and all 194 signal pins on the south edge.

## Status

**Not signed off.** The RTL, testbench, constraints and the flow through placement are in place and pass their checks. The routed database and the full sign-off run are still open, so every layout, parasitic and deck figure below is open.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 117 MHz (8.547 ns), setup slack >= 0 | -0.004 ns placed, ideal clocks | r02, fcf8f77 |
| Control clock | 58.5 MHz (17.094 ns) | +0.050 ns placed, ideal clocks | r02, fcf8f77 |
| Hold at the fast corner | slack >= 0 | not yet run | |
| Throughput | one line per 520 cycles | 520 cycles between groups (`bench_line_cycles`) | testbench workload run, fcf8f77 |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, 6 edges from the sampling edge | `make latency`, fcf8f77 |
| Starting utilization | 46% | 46.0% at the floorplan | r01, `make check-floorplan` |
| Outline | about 1.4 by 1 | core 1851.36 x 1323.00 um, die 1870.56 x 1338.12 um | r01 |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Scan | eight chains, 25 MHz shift | 8 chains (420 x 6, 414, 141 flops) shift clean in simulation on the placed database | `scripts/scan_shift.py` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells, ceiling 64,000 | 37,393 synthesized (without ABC buffers), 45,192 placed | r01 |
| Static IR drop | at most 3% per rail | not yet run | |
| DRC and LVS | clean | not yet run | |

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, configured by `signoff/ttp.toml` (which includes the specification's limits in `signoff/ttp.limits.toml`). Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (this is the test command); it runs `make ci` |
| `make ci` | model unit tests and vector cases, the testbench with coverage and mutants under `signoff`, latency and four-state runs, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make place`, `make groute` | the flow through placement, and a trial global route |
| `make signoff` | every stage to GDS from a clean checkout, then `signoff run signoff/ttp.toml` and the own scripts |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ttp` |
| `tb/` | self-checking testbench (twelve runs) |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | vector cases written by the model (`tests/cases/generate.py`), and the benches of the own scripts |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks: latency, four-state, scan shift, floorplan |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- Clock tree, routing, GDS and the full sign-off run.
- Two mutants survive the testbench and cannot be seen at the ports: an SRAM memory enable stuck at 1 while neither read nor write is asserted, and an inverted load of the reconstruction coefficient copy, which then loads one edge later but still well before its first use. The latency run (`make latency`) sees the second.
