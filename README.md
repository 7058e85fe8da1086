# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 117 MHz clock, subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 45,000 placed cells.

![Routed layout](runs/layout_routed.png)

The picture is the routed design of run r03 (flow commit fb00a8b, RTL fcf8f77): basis SRAMs 0 and 1 in the north corners, spectrum SRAMs 0 and 1 and basis SRAM 2 in the middle row, the west channel above the pixel pins, and all 194 signal pins on the south edge. The placed design is in `runs/layout_placed.png`.

## Status

**Not signed off.** The RTL is frozen at fcf8f77 and the outline at 1870.56 x 1338.12 um. The full-size design is routed to GDS (run r03), and `signoff run signoff/ttp.toml` has been run on it with every check in both modes. Function, equivalence, gate simulation, timing closure at the fast corner, clocks, constraints, placement, the power grid, power and IR drop pass. Routing, LVS, DRC, setup at the slow corner (by 0.031 ns), electrical limits at the SRAM pins and two antenna nets fail, all traced to one cause or two in the flow, and are listed in `signoff/pending` with their figures. Structure, crossings and the RTL comparison failed on configuration faults in that run and pass on the same database since 62f2b29. The figures below come from run r03 (sign-off on `build/r03`, configuration at 62f2b29) unless marked.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 117 MHz (8.547 ns), slack >= 0 | -0.031 ns on 2 endpoints (**missed**) | r03 sign-off |
| Hold, every corner | slack >= 0 | met (flow: +0.006 ns slow, +0.013 ns fast) | r03 sign-off `slack` |
| Control clock | 58.5 MHz (17.094 ns) | met | r03 sign-off |
| Scan shift mode | 25 MHz | timing met; 8 chains shift clean in simulation | r03 sign-off, `scripts/scan_shift.py` on r03 |
| Throughput | one line per 520 cycles | 520 cycles between groups (`bench_line_cycles`) | testbench workload run |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, 6 edges from the sampling edge | `make latency` |
| Starting utilization | 46% | 46.0% at the floorplan, 51% routed | r01, r03 |
| Outline | about 1.4 by 1, frozen at RTL freeze | core 1851.36 x 1323.00 um, die 1870.56 x 1338.12 um (2.503 mm2) | r01 |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells, ceiling 64,000 | 37,393 synthesized (without ABC buffers), 46,310 after the clock tree and hold repair | r01, r03 |
| Static IR drop | at most 3% per rail | 0.05% (0.58 mV on VDD), fed over the block's TopMetal1 pins, 33.8 mW | r03 sign-off `ir`, `power` |
| Routing, DRC, LVS | clean | 626 router markers, 195 DRC back-end markers and 4 LVS shorts, all over basis SRAM 2 (**missed**); front-end and well rules clean, one extra-rule group unfinished | r03, `signoff/pending` |
| Electrical, antennas | within Liberty limits and ratios | slew and load at 15 SRAM pins, 2 antenna nets (**missed**) | r03 sign-off |

The IR figure assumes that the chip's grid feeds every TopMetal1 strap of the block; the chip's own share of the 3% is the integrator's (see the integration notes).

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

- Routing over basis SRAM 2: the flow's TopMetal1 tracks are at 2.28 um, under the layer's 3.28 um pitch, so global routing sends south-band nets over the SRAM where the detailed router can't fit them. With the real pitch (run r04) routing was clean but those nets detoured through the west channel and setup missed by 2.26 ns. The next runs are in `runs/r04_real_topmetal_pitch.rst`.
- Setup at the slow corner: the flow repairs against nominal RC while sign-off times the slow corner at maximum RC (1.12 times the capacitance). r04 added the maximum-RC view to the flow; it is not in the current flow.
- Slew and load at SRAM pins, and two antenna nets: repair on the extracted database in the ECO stage.
- The r03 sign-off run was stopped after 81 minutes because one of the six groups of the DRC deck's extra rules had not finished after 77 minutes. Every other check had reported, so that group is unchecked and the run printed no verdict line.
- Hand-off views: `flow/views.tcl` (the `make views` target) wrote the Liberty and SPEF for each corner, the abstract LEF, the netlist and the SDC from run r03's database in separate sessions a corner. The three SPEF files come from the kit's one nominal extraction rule set. They are views of a block that is not signed off.
- Two mutants survive the testbench and cannot be seen at the ports: an SRAM memory enable stuck at 1 while neither read nor write is asserted, and an inverted load of the reconstruction coefficient copy, which then loads one edge later but still well before its first use. The latency run (`make latency`) sees the second.
