# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 130 MHz clock (a 250 kHz line rate), subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 50,800 placed cells (without fill and decap, spares and antenna diodes included).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of releases 1.4.1 to 1.4.3 (run r22, `make place-image`; later stages add cells, such as the diodes and the clock ECO's cells, and remove two clock buffers), cells coloured by unit and the 55 spare-cell clusters ringed in red; `runs/layout_routed.png` shows the routed layout of release 1.4.3 (run r24, `make route-image`); the placement of 1.4.3 is that of 1.4.1 and 1.4.2, and its 1,490 SRAM pin diodes come in at the global route. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge.

## Status

**Release 1.4.3, the 130 MHz grade: the RTL of release 1.4.1 with an antenna diode beside every SRAM pin. Signed off by sign-off, and every target of the project met that was measured; the run of the kit's extra DRC rules on this GDS had not finished.** `core_clk` runs at 7.692 ns and `ctrl_clk` at 15.384 ns.

- Release 1.4.1 mended two faults of the control interface in the RTL. A W1C clear of `FRAMING_ERROR` or `RESULT_OVERFLOW` reaches the core for two core edges and now clears at the first only, so an event on either edge leaves the bit set. The AXI4-Lite slave takes a request only at an edge where its valids are high with its ready, so a request withdrawn in the master's reset is neither carried out nor answered. `tb/ttp_meet_tb.sv` tests both from the pins in three runs, which fail on the 1.4 RTL; sign-off runs it as an extra bench in `coverage` and `mutants`, and `make meet-rtl` runs it for the planted faults.
- Release 1.4.2 added a clock ECO stage on the routed database (`flow/clock_eco.tcl`), which moves every leaf of `core_clk` whose registers lie more than 0.15 ns from the median at slow back into that band; `make clock-report` fails on a spread over 0.5 ns.
- Release 1.4.3 mends antenna faults at the SRAMs' inputs that sign-off's and the router's antenna checks do not see. With the SRAMs' own gates and wire counted and a driver counted for a layer only where that layer or a lower one joins it, the 1.4.2 GDS had four inputs of basis SRAMs 1 and 2 at ratios of 241 to 275 against 200, behind tied BIST inputs whose tie cells stand far from the pins. Every SRAM signal input (1,248) and every cell input that an SRAM output drives (240) now gets an `sg13g2_antennanp` beside its pin before the first global route, and again after each ECO's edits (`flow/macro_diodes.tcl`). `make antenna-strict` measures the rule that way on the GDS and `make diode-check` holds every such pin to a diode in reach; both fail on the 1.4.2 layout, and `make signoff` runs both. The RTL, synthesis, placement and clock trees are those of 1.4.1 and 1.4.2; the layout is new from the global route on.

Function, register map (`INFO.REVISION` still reads 1), outline, pins and their order are those of 1.4.

The release was built from a clean clone of commit 3d82a00 with an empty `build/` (`make final views`, 8 threads), GDS sha256 `adcab81a2d787cfb7439012704e69559fecccab5116702621dd0fc98d9daebaf` (run r24); the working build, which ran the stages from the global route on with the same flow, gave the same sha256 and the same views. Commit 0fe11e7 changes only the header comment of `flow/macro_diodes.tcl`, which is an input of the stages from the global route on, so a build from it runs those stages again; that run on the clean clone, from its own clock tree database, was started and had not finished when this README was written, so the GDS of a build from the latest commit has not been compared with `adcab81a...`. No other later commit changes an input of a flow stage. On that clone at commit e586b43 (the views and `runs/signoff.csv` of this layout), `signoff run signoff/ttp.toml --release` gave SIGNOFF PASS (32 checks passed with `lock` 3 of 3, `frozen` and `levels` not applicable, all 17 planted faults caught, `record` 16 of 16). Beside it, on the same build, the steps that `make signoff` adds ran one by one and all passed: views check (158 of 158), chip-level trial, latency, throughput, four-state, scan shift, floorplan, spare and clock checks, diode check and the strict antenna run. `make signoff` as one command was not run on this release; its own sign-off run would be the one above without `--release`. On the working build `signoff run signoff/ttp.toml --record` wrote `runs/signoff.csv` (commit e586b43), and the own scripts (views check 158 of 158, chip-level trial, latency, throughput, four-state, scan shift, floorplan, spares, clock report, diode check, strict antenna run, revision trial) all passed. The figures below come from run r24 unless marked. Release 1.4.2 rebuilds from commit 1132e95 (GDS `9e66e6e2...`, found again on this machine in run r24), 1.4.1 from commit 245aab1 (GDS `9b111ce4...`, run r22) and 1.4 from commit 5d3c0de (GDS `b59c3aeb...`), each with `make final views` on a clean clone.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 130 MHz (7.692 ns), slack >= 0 | +0.113 ns (1.4.2: +0.105, 1.4: +0.121) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.039 ns (fast; 1.4.2: +0.056) | sign-off `slack` |
| Control clock | 65 MHz (15.384 ns) | met | sign-off `slack` |
| Power on the sign-off workload | at most 25.0 mW (release goal) | 24.808 mW (1.4.2: 24.806, 1.4: 24.895) | sign-off `power`, `goals` |
| Operating power, line stream only | reported against 1.3's 52.34 mW | 58.90 mW (1.4.2: 58.88, 1.4: 59.02) | sign-off `power` on `signoff/ttp_operating.toml` |
| `core_clk` spread at the registers, slow | at most 0.5 ns (target of 1.4) | 0.303 ns, 2.304 to 2.607 ns (1.4.2: 0.295, 1.4: 0.451); 349 hold buffers | `make clock-report` |
| Scan shift and capture | 25 MHz | met in both; 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Spare cells | about 2% of the placed cells, clustered by plan | 1,155 in 55 clusters, none used, every spare on its plan | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist | `make latency` |
| Requests that meet at one edge | interface specification, Where requests meet | 3 runs of `ttp_meet_tb` pass | sign-off `coverage`, `mutants`; `make meet-rtl` |
| Starting utilization | 46% | 46.0% at the floorplan | `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um, core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 45,127 synthesized cells, 666,083 um2 of cells | sign-off `size` |
| Static IR drop | at most 3% per rail | 0.052% (0.62 mV) worst rail at the 200 um TopMetal2 feed at 24.81 mW; 0.063% at the operating 58.90 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router violations, DRC (main rules) and LVS passed, antennas passed | sign-off |
| Antennas with the SRAMs' gates, a driver counted from its own metal | ratio at most 200, the kit's limit; in this reading 200 to 220 may stand (the sign-off command's notes for the kit) | no marker over 220; one flop input at 200.07 stands (1.4.2: four SRAM inputs at 241 to 275) | `make antenna-strict` |
| Antenna diode at every SRAM input and every gate an SRAM drives | within 45 um of an SRAM pin, 20 um of a gate | 1,248 and 240 pins, none without | `make diode-check` |
| Kit's extra DRC rules | clean | not finished on the 1.4.3 GDS (started, still running after 3 hours); 862 rules, 0 markers on the 1.4.2 GDS | `signoff/ttp_extra_rules.toml` |
| Hand-off views | readable by the tools that consume them | views check 0 failed; chip-level trial PASS | `make views-check`, `make chip-trial` |
| Release 1.3 rebuild | its sha256 | `27593929...` found again | `make release-1.3`, run r18 |
| Release 1.4 rebuild | its sha256 | `b59c3aeb...` found again from a clean clone of 5d3c0de, 24.895 mW | `make final views`, sign-off `power`, run r22 |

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
| `make final` | the layout: synthesis to the routed database, the clock ECO (`make clock-eco`) and the GDS in `build/flow` |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin order) and their check against the database |
| `make chip-trial` | a chip-level trial of the views: the block placed, fed, routed and timed at chip level from the views alone |
| `make spare-check` | the spare cells of the routed layout against their plan |
| `make diode-check` | an antenna diode within reach of every SRAM input and of every gate that an SRAM output drives, on the routed database |
| `make antenna-strict` | the kit's antenna rules on the GDS, with a driver or diode counted only from the metal that joins it and the SRAMs' own gates and wire included (the deck is written at run time from the kit's; about 23 minutes, KLayout on one core); a metal ratio of 200 to 220 is listed as standing, as the sign-off command's notes for the kit allow for this reading, and any other marker fails it |
| `make meet-rtl` | the testbench `ttp_meet_tb` on the RTL (requests that meet at one edge), as the planted faults use it |
| `make revision-trial` | flips a bit of `INFO.REVISION` on the routed database and requires exactly one changed via mask (PASS on run r24, one Via2 shape) |
| `make power-table`, `make power-compare` | sign-off's power by group, unit and cell kind, alone and against the release 1.3 rebuild (`operating-table`, `operating-compare` for the line stream; `power-compare-1.2` and `operating-compare-1.2` against 1.2) |
| `make operating-window`, `make operating-power` | the line stream's window of the workload run, and sign-off's power over it (`signoff/ttp_operating.toml`) |
| `make release-1.2` | release 1.2 rebuilt from its commit 870e0c9 in `build/release_1_2`, with the sha256 of its base and GDS checked; `release-1.2-power` and `release-1.2-operating` give its power |
| `make release-1.3` | release 1.3 rebuilt from its commit ada0e95 in `build/release_1_3` and its GDS held to its sha256; `release-1.3-power` and `release-1.3-operating` give its power |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's tree cells, hold buffers, insertion delay and skew per corner; the clock report fails where `core_clk`'s spread at the registers at slow passes 0.5 ns or the two clocks' means differ by over 0.1 ns |
| `make signoff` | from a clean checkout: the layout, the views, their check and the chip-level trial, the own scripts, the spare check, the clock report, the diode check and the strict antenna run, then `signoff run signoff/ttp.toml` |

`build/` holds every generated file and may be a link to a cache folder. `FLOW_FLOORPLAN=rows` builds the rejected arrangement of run r05 for comparison.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ttp` |
| `tb/` | self-checking testbench (twelve runs), and `ttp_meet_tb` for requests that meet at one edge (three runs) |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | vector cases written by the model (`tests/cases/generate.py`), the benches of the own scripts, and planted faults (`tests/faults/`) |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks and view writers: latency, throughput, four-state, scan shift, floorplan, spare cells, SRAM pin diodes, strict antenna rules, abstract LEF, views, GDS digest, clock report, clock tree power, power table, operating window, revision trial, feed points, pictures |
| `chip/` | the chip-level trial of the views |
| `views/` | the committed abstract LEF and Liberty models, held to the rebuilt ones by sign-off |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` is empty. What was left out, found weak or not run:

- `make antenna-strict` lists one flop input, `u_basis_update.lane_residual[15]` (D), at a ratio of 200.07 on Metal4 and above against the limit of 200; it stands under the 220 that the sign-off command's notes for the kit allow in this reading, and the router's check reads it at 199.12 (leaving out the pin's own Metal1), so no repair put a diode on it. The check passes it; it is over the LEF's limit by 0.04%.
- `make antenna-strict` runs the kit's deck with two edits written at run time (the diode flag cleared, each layer's share zero where a diffusion is joined); its outcome rests on that deck. It is not in CI, which builds the layout only to placement; `make signoff` runs it (about 23 minutes).
- The diodes' reach in `make diode-check` (45 um of an SRAM pin, 20 um of a gate) was set from where the legalizer put them on the placed database (12 to 42 um and 2 to 17 um), not from a rule of the kit; the strict antenna run on the GDS is the measure of the fault.
- The clock ECO on this layout ran its three rounds and stopped with leaves up to 0.153 ns after the median at slow, 3 ps outside its 0.15 ns band (spread 0.303 ns, 2.304 to 2.607 ns, within the 0.5 ns target). Its rounds fed the line gate and 14 late leaves from earlier points, over up to 500 um of new clock wire, and put 9 early leaves behind a delay cell; the new feeds' inputs came out 0.002 to 0.095 ns earlier than the stage's guess (0.25 ns per mm), and the next round corrected them.
- Hold at fast is +0.039 ns (1.4.2: +0.056 ns). The worst hold path runs from `u_basis_memory.updating` to the scan input of `u_line_sequencer.line_proj_shift[0]`; it lies above the clock ECO's repair margin of 0.02 ns, so that repair changed no cell. Why it lost margin against 1.4.2 was not traced.
- Setup at slow is +0.113 ns. The worst path still runs from the sequencer's `stage_valid[3]` to the projection's accumulators through the chain of `sg13g2_buf_1` that the global route's repair inserted; the ECO's setup repair (sizing only) did not shorten it.
- Sign-off's `rtl` equivalence of this netlist left 1 of 11,802 compare points to 20,000 random cycles (`u_projection.product[0][43]` in the release run), not a full proof.
- The routed netlist's latency run now gives the flip-flop models a 10 ps clock-to-output delay. With zero delays Icarus let registers on deeper clock branches take their drivers' new values at the same edge, and the run read coefficients one count high on the 1.4.1 layout (the release 1.4 layout happened to pass). Hold with real delays is judged by sign-off's `slack`.
- Sign-off's faults check counts a failing extra bench as an error of `coverage`, not as a caught fault, so the two planted faults of `ttp_meet_tb` are caught through `make meet-rtl`, which runs the same bench with Verilator outside sign-off.
- The power goal is met with 0.192 mW to spare. Sign-off's activity comes from a simulation without cell delays, so glitch power is left out.
- The delay cells of the clock tree match each chain's delay at slow within 0.06 ns; at fast they were not matched, and the ECO's hold repair and `ctrl_clk` balance run on the result.
- The update array's rounding path from the `RATE` copies is a two-cycle path in the functional SDC. Its proof is the RTL assertion and the pass timing written in the specification (Pipeline), not a formal proof; sign-off says it does not prove it.
- Three mutants survive the testbenches and change no output: an SRAM memory enable stuck at 1 while idle, the tie-low of `INFO.REVISION` bit 2 stuck at 0, and `refused` stuck at 1 in the enable of the `LINES_DROPPED` clock gate. The locked testbench cannot be given more tests, and `ttp_meet_tb` tests only what it was written for.
- The scan shift run gives the scan flops a model with a nonblocking update; shift hold is judged by sign-off's shift mode.
- Review findings Z1 and Z2 (the next metal change) stay open, as do W2, W3, F2 and F3.
- The gate-level runs of `make throughput` and `make latency` have no cell delays (the latency run gives its flip-flops 10 ps), and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations). The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and it drops path exceptions that lie wholly inside the block.
- The density rules were not checked, and the block carries no metal fill. Sign-off's own DRC runs the main rules only for a block of this size; the kit's extra rules run on their own. Their run on the 1.4.3 GDS had not finished when this was written (the 1.4.2 GDS passed them), and the 1.4 release layout never got one (only its candidate of run r20 did).
