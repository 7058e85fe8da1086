# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 117 MHz clock, subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 47,600 placed cells (without fill).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run r10 (release 1.1), cells coloured by unit and the 55 spare-cell clusters ringed in red. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge. The routed design is in `runs/layout_routed.png`, the global route's demand map of run r05 in `runs/r05a_route_map.png`.

## Status

**Release 1.1, signed off.** `make signoff` from a clean checkout of commit ee344d9 with an empty `build/` gives SIGNOFF PASS in all three modes (functional, scan shift and scan capture) at the slow, typical and fast corners, and so does `signoff run signoff/ttp.toml --release` on the same build. `signoff/pending` is empty, and `runs/signoff.csv` (written by `--record` on the working build of the same flow, run r10) matches the figures (sign-off `record`, 15 of 15). `make signoff` took 69 minutes on 15 cores, with 31 checks passed and lock, frozen and levels not applicable in the checkout. Later commits change only documents and records.

Release 1.1 prepares the base layers for a metal-only change. The RTL is frozen at fcf8f77, and the outline, pins, pin order and SRAM floorplan are those of 1.0.1. What changed:

- 55 clusters of spare cells (1,045 cells: inverters, buffers, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2 and scan flip-flops, each input on a tie cell of its own cluster) are placed and fixed after global placement, by the plan in the specification (Spare cells). `make spare-check` holds the layout to the plan and fails on three planted faults.
- Scan capture (`scan_mode` = 1, `scan_en` = 0) has its own constraints (`constraints/capture.sdc`) and sign-off mode. The flow repairs hold in capture and reports all three modes.
- The GDS is written without dates, so two builds of one commit give one sha256 (`5924a1c6...`, in `runs/layout_digest.txt`, checked by `make gds-same`).
- The layout was closed again from placement (run r10), and the views were rewritten from it.

The figures below come from the release sign-off run (clean checkout of ee344d9) unless marked.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 117 MHz (8.547 ns), slack >= 0 | +0.673 ns (1.0.1: +0.664) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.080 ns (fast; 1.0.1: +0.062) | sign-off `slack` |
| Flow against sign-off | equal within a few ps | flow +0.673 / +0.080 ns with `scan_en` held, sign-off +0.6728 / +0.0803 ns | final stage, sign-off |
| Control clock | 58.5 MHz (17.094 ns) | met | sign-off `slack` |
| Scan shift and capture | 25 MHz | met in both (+24.4 ns setup at slow); 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Spare cells | about 2% of the placed cells, clustered by plan | 1,045 in 55 clusters (2.2% of 1.0.1's 47,574), every logic cell within 311.6 um of each kind (bound 350 um) | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist; every line of the twelve bench runs on the RTL | `make latency`, sign-off `coverage` (extra bench) |
| Starting utilization | 46% | 46.0% at the floorplan | floorplan log, `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um (2,503,033.75 um2), core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 37,260 synthesized without ABC buffers, 48,694 placed and routed with the spares | sign-off `size`, `layout` |
| Static IR drop | at most 3% per rail | 0.069% (0.82 mV) on VDD, 0.065% on VSS, fed at the crossings of a 200 um TopMetal2 grid, 36.0 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router markers, 0 DRC markers (main rules), LVS clean, 0 antenna nets | sign-off |
| Reproducible GDS | one sha256 for two builds of a commit | working build and clean-checkout build of the release both `5924a1c6...` | `make gds-same` |
| Hand-off views | readable by the tools that consume them | 158 of 158 checks; chip-level trial routed with 0 violations, every strap fed, +1.464 ns setup (slow) and +0.132 ns hold (fast) | `make views-check`, `make chip-trial` |

The size stands above the plan's "about 32,000" because five SRAMs with 3,075 flops, their scan and reset tie cells, the repair and clock buffers of a 2.5 mm2 block and now the spares come to more; the specification's Sizing section breaks down the 1.0 figure. Power rose by 1.28 mW from 1.0.1, almost all of it the clock power of the 110 spare flip-flops and of the 31 clock leaf buffers that drive only them (run r10). The kit's extra DRC rules are left out of working and release runs, as a release of this size leaves them out; they ran once on the 1.0 layout and passed (run r07), and were not run on the 1.1 layout.

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, configured by `signoff/ttp.toml` (settings in `signoff/block.toml`, the specification's limits in `signoff/ttp.limits.toml`, the chip grid's feed points in `signoff/power_sources.toml`). Only its SIGNOFF PASS counts as signed off. `signoff/ttp_extra_rules.toml` runs the kit's extra DRC rules.
- OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (this is the test command); it runs `make ci` |
| `make ci` | model unit tests and vector cases, the testbench with coverage and mutants under `signoff`, latency on the RTL, the four-state run, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make place`, `make groute`, `make final` | the flow through placement, a trial global route with repair, and every stage to GDS |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin order) and their check against the database |
| `make chip-trial` | a chip-level trial of the views: the block placed, fed, routed and timed at chip level from the views alone |
| `make gds-same` | the GDS, written without dates, against the release layout's sha256 |
| `make spare-check` | the spare cells of the routed layout against their plan |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's insertion delay and skew per corner |
| `make signoff` | every stage to GDS from a clean checkout, the GDS comparison, the views, their check and the chip-level trial, the own scripts and the spare check, then `signoff run signoff/ttp.toml` |

`build/` holds every generated file and may be a link to a cache folder. `FLOW_FLOORPLAN=rows` builds the rejected arrangement of run r05 for comparison.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ttp` |
| `tb/` | self-checking testbench (twelve runs) |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | vector cases written by the model (`tests/cases/generate.py`), the benches of the own scripts, and planted faults (`tests/faults/`) |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks and view writers: latency, throughput, four-state, scan shift, floorplan, spare cells, abstract LEF, views, GDS digest, clock report, feed points, pictures |
| `chip/` | the chip-level trial of the views |
| `views/` | the committed abstract LEF and Liberty models, held to the rebuilt ones by sign-off |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

## Open items

Nothing is pending at sign-off. What was left out, found weak or not run:

- The kit's extra DRC rules are not part of `signoff/ttp.toml` (see Status); their one run, on the 1.0 layout, passed (run r07). They were not run on the 1.1 layout.
- The kit's density rules were not checked (`decks.density` is not set). The block carries no metal fill, which is left to the chip.
- Three lesser findings of the floorplan review stay open (doc/design_review.rst, F2, F3, F5): the VDD! strips along the pin edge of the turned SRAMs hang on one via stack each, the Metal5 straps over the logic feed no cell, and 16 buffers drive the unused spectrum outputs `A_DOUT[31:24]`.
- The result FIFO's `[[retimed]]` entry names 423 bits, not only the 158 that synthesis merged, because synthesis renumbers the bits above a dropped one. Keeping the flop names in synthesis would narrow it further; that was not tried.
- The spare flip-flops sit on `core_clk`'s tree and cost about 1.3 mW of clock power, because sign-off has no entry for a register whose clock is tied off.
- The spare plan is checked on the layout, not exercised: no metal-only change has been made with the spares.
- The flow times the scan paths at the functional period with `scan_en` free, which no sign-off mode does, so its own setup figure with `scan_en` free (+0.006 ns in run r10) is not the sign-off figure.
- The gate-level runs of `make throughput` and `make latency` have no delays, and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations): no derates in the Liberty models, no antenna figures in the LEF, SDC views whose port budgets refer to one register inside the block per clock for all corners (on 1.0.1 the input ports' hold at fast read 3.5 ps better than in sign-off), and `min_clock_tree_path` and `max_clock_tree_path` arcs that OpenSTA does not apply.
- The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and its chip pins face the block's pins straight on (review W3). Each LEF pin carries its internal Metal2 wire within a corridor of the minimum spacing (review W2). Both stay open in 1.1. The router alone did not see the 1.0 LEF's fault; the trial's own spacing check of the wires against the obstructions did.
- The ECO's DRT-1231 (a scan flop pin without an access point, runs r04 and r10) went away in run r10 once the changed nets reached the router without the antenna repair's global-route wires; that this was its only cause is not proved.
- Two mutants survive the testbench and cannot be seen at the ports: an SRAM memory enable stuck at 1 while neither read nor write is asserted, and an inverted load of the reconstruction coefficient copy, which then loads one edge later but still before its first use. `make latency` sees the second, and so does the extra bench's latency probe on the RTL, but sign-off's mutant runs simulate a flattened netlist with renumbered nets, where the probe binds to nothing (doc/design_review.rst, V7). The extra bench does not count at a release.
