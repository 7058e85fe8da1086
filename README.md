# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 130 MHz clock (a 250 kHz line rate), subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 49,100 placed cells (without fill, spares included).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of release 1.3, cells coloured by unit and the 55 spare-cell clusters ringed in red; the 1.4 layout keeps its floorplan, and its picture was not drawn again. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge.

## Status

**Release 1.4, the 130 MHz grade: not signed off.** `core_clk` runs at 7.692 ns and `ctrl_clk` at 15.384 ns, against the specification's new limits. Function, register map (`INFO.REVISION` reads 1), outline, pins and their order are those of 1.3, and the layout has new base layers. One target is missed: the power on the sign-off workload is 25.585 mW against the goal of at most 25.0 mW, and stands in `signoff/pending` after three attempts (run r20). Everything else that sign-off judges passed.

The release candidate was built from a clean clone of commit c3ca36c with an empty `build/` (`make final views`, 8 threads), GDS sha256 `310bdd682da504b00c7ff41c2ba049906d2eac07a3a2bae0e7412c8b2bfb8e0a`. The clone then took the commits that add its views (75c9553), its `runs/signoff.csv` (4d1bc14) and the chip-level SDC fix (551e4d6), none of which is an input of the flow, and on that build `signoff run signoff/ttp.toml` gave SIGNOFF OPEN in func, shift and capture at every corner: 31 checks passed, `goals` open on power, `frozen` and `levels` had nothing to judge, and the planted faults were all caught (1,579 s, run r20). `--release` was not run, since the open power goal fails it by design. The views check, the chip-level trial, latency, throughput, four-state, scan shift, the floorplan check and the spare check passed on the same build. A second clean build of the final commit was not made. The figures below come from that candidate (run r20) unless marked.

What 1.4 changed, each from a report that called for it (runs r17, r19, r20):

- The update array registers the residual pair again in each component-lane slice (edge 6), so products land at edge 7, the new basis at 8 and the port B write at 9. 1.3's worst path (residual to product) would have been -0.546 ns at 7.692 ns.
- Registers behind a clock gate lost a condition that equalled the gate's enable, which removed hold multiplexers (315 to 88 `mux2` in the synthesized netlist of commit b2d9e48) and brought branch coverage from 91.0% to 98.8%.
- A `running` flag feeds the clock-gate and SRAM enables in place of a counter compare, the projection's rounding half is registered, and the lane copies of `RATE` and `RECON_SHIFT` are kept apart from synthesis merging.
- The update array's rounding from the `RATE` copies is timed over two cycles. `RATE` settles on the edge after a pass start and the first word's rounding comes seven edges later, and an assertion in the RTL holds that (it fires on the planted fault `late_pass_rate`).
- The clock tree stage balances the gated and free branches of `core_clk` twice (before and after the SRAM taps) by feeding gates and late leaves from other tree points and padding early leaves. The spread at the registers fell from 1.005 to 0.477 ns at slow. The SRAM clocks run 1.2 to 1.5 ns ahead.
- `make release-1.3` rebuilds release 1.3 from its commit and found its sha256 `27593929...` (run r18).

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 130 MHz (7.692 ns), slack >= 0 | +0.250 ns (1.3: +0.309 at 8.547 ns) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.076 ns (fast) | sign-off `slack` |
| Control clock | 65 MHz (15.384 ns) | met | sign-off `slack` |
| Power on the sign-off workload | at most 25.0 mW (release goal) | **25.585 mW, missed** (1.3: 22.25 at 117 MHz) | sign-off `power`, `goals`; `signoff/pending` |
| Operating power, line stream only | reported against 1.3's 52.34 mW | 59.71 mW at 130 MHz (1.3: 52.34 at 117 MHz) | sign-off `power` on `signoff/ttp_operating.toml`, run r20 |
| `core_clk` spread at the registers, slow | at most 0.5 ns (release target) | 0.477 ns (1.3: 1.005), 440 hold buffers (1.3: 404) | `make clock-report` |
| Scan shift and capture | 25 MHz | met in both; 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Spare cells | about 2% of the placed cells, clustered by plan | 1,155 in 55 clusters, none used, every spare on its plan | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist | `make latency` |
| Starting utilization | 46% | 46.0% at the floorplan | `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um, core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 45,164 synthesized cells, 659,631 um2 of cells | sign-off `size` |
| Static IR drop | at most 3% per rail | 0.046% (0.55 mV) worst rail at the 200 um TopMetal2 feed, 25.6 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router violations, DRC (590 main rules) and LVS passed, antennas passed | sign-off |
| Kit's extra DRC rules | clean | not run on the 1.4 layout | see Open items |
| Hand-off views | readable by the tools that consume them | views check 0 failed; chip-level trial PASS | `make views-check`, `make chip-trial` |
| Release 1.3 rebuild | its sha256 | `27593929...` found again | `make release-1.3`, run r18 |

The size stands above the plan's "about 32,000" because five SRAMs with their flops, scan and reset tie cells, the repair and clock buffers of a 2.5 mm2 block and the spares come to more; the specification's Sizing section breaks it down.

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, configured by `signoff/ttp.toml` (settings in `signoff/block.toml`, the specification's limits in `signoff/ttp.limits.toml`, the chip grid's feed points in `signoff/power_sources.toml`). Only its SIGNOFF PASS counts as signed off. `signoff/ttp_extra_rules.toml` runs the kit's extra DRC rules.
- OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (this is the test command); it runs `make ci` |
| `make ci` | model unit tests and vector cases, the testbench with coverage and mutants under `signoff`, latency on the RTL, the four-state run on the synthesized netlist, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make final` | the layout: synthesis to the routed database and its GDS in `build/flow` |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin order) and their check against the database |
| `make chip-trial` | a chip-level trial of the views: the block placed, fed, routed and timed at chip level from the views alone |
| `make spare-check` | the spare cells of the routed layout against their plan |
| `make revision-trial` | flips a bit of `INFO.REVISION` on the routed database and requires exactly one changed via mask |
| `make power-table`, `make power-compare` | sign-off's power by group, unit and cell kind, alone and against the release 1.3 rebuild (`operating-table`, `operating-compare` for the line stream; `power-compare-1.2` and `operating-compare-1.2` against 1.2) |
| `make operating-window`, `make operating-power` | the line stream's window of the workload run, and sign-off's power over it (`signoff/ttp_operating.toml`) |
| `make release-1.2` | release 1.2 rebuilt from its commit in `build/release_1_2`, with the sha256 of its base and GDS checked; `release-1.2-power` and `release-1.2-operating` give its power |
| `make release-1.3` | release 1.3 rebuilt from its commit in `build/release_1_3` and its GDS held to its sha256; `release-1.3-power` and `release-1.3-operating` give its power |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's tree cells, hold buffers, insertion delay and skew per corner |
| `make signoff` | from a clean checkout: the layout, the views, their check and the chip-level trial, the own scripts and the spare check, then `signoff run signoff/ttp.toml` |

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
| `scripts/` | own checks and view writers: latency, throughput, four-state, scan shift, floorplan, spare cells, abstract LEF, views, GDS digest, clock report, clock tree power, power table, operating window, revision trial, feed points, pictures |
| `chip/` | the chip-level trial of the views |
| `views/` | the committed abstract LEF and Liberty models, held to the rebuilt ones by sign-off |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds one row, the power goal (`ttp:goals:power_mw`). What else was left out, found weak or not run:

- Power: 25.585 mW on the 130 MHz workload against at most 25.0 mW. Release 1.3's 22.25 mW scaled to 130 MHz is 24.72 mW, and 1.4 adds about 230 flip-flops (the update array's residual copies and fifth basis stage, the kept lane copies, the rounding half) and clock-tree cells for the branch balance, against less logic. Three attempts on the tree builder's delay-buffer chains (1.09 mW in run r19) missed: downsizing them at the tree stage unsettled the branch balance, and downsizing them at the ECO saved 0.21 mW but lost 0.17 ns of setup (run r20). While the line stream runs the block draws 59.71 mW (1.3: 52.34 mW at 117 MHz), and its IR drop at that power is 0.062% (integration notes).
- `--release` was not run on 1.4, since the open goal fails it, and no second clean build of the final commit was made. The candidate's build is a clean clone of c3ca36c moved to the later commits, which add views, the sign-off record and the chip SDC fix but change no flow input.
- The kit's extra DRC rules were not run on the 1.4 layout. They took 12,700 s on one core for 1.3 (run r16), more than the time left for this release. The density rules were not checked, and the block carries no metal fill.
- The update array's rounding path from the `RATE` copies is a two-cycle path in the functional SDC. Its proof is the RTL assertion and the pass timing written in the specification (Pipeline), not a formal proof; sign-off says it does not prove it.
- The clock spread met 0.5 ns only after an ECO step: the tree stage's pads on wide leaves gave 198 ps of clock slew at typical, and the ECO upsizes them. The tree stage itself still picks a buf_2 pad by delay alone.
- 440 hold buffers (1.3: 404); the tighter spread did not reduce them. The views check counts 17 clock-tree buffers with no load, which were not looked into.
- Three mutants survive the testbench and change no output: an SRAM memory enable stuck at 1 while idle, the tie-low of `INFO.REVISION` bit 2 stuck at 0, and `refused` stuck at 1 in the enable of the `LINES_DROPPED` clock gate. The locked testbench cannot be given more tests.
- The scan shift run gives the scan flops a model with a nonblocking update; shift hold is judged by sign-off's shift mode.
- The placed-layout picture is 1.3's; no picture of the 1.4 layout was drawn.
- `make revision-trial` was not run on 1.4.
- Review findings Z1 and Z2 (the next metal change) stay open, as do W2, W3, F2 and F3.
- The gate-level runs of `make throughput` and `make latency` have no delays, and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations). The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and it drops path exceptions that lie wholly inside the block.
