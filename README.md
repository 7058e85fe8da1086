# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 130 MHz clock (a 250 kHz line rate), subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 49,300 placed cells (without fill and decap, spares included).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of releases 1.4.1 and 1.4.2 (run r22, `make place-image`; the clock ECO of 1.4.2 adds six cells and removes two after placement), cells coloured by unit and the 55 spare-cell clusters ringed in red; `runs/layout_routed.png` shows the routed layout of release 1.4.2 (run r23). The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge.

## Status

**Release 1.4.2, the 130 MHz grade: the RTL of release 1.4.1 with `core_clk`'s leaves balanced again on the routed layout. Signed off by sign-off, and every target of the project met.** `core_clk` runs at 7.692 ns and `ctrl_clk` at 15.384 ns.

- Release 1.4.1 mended two faults of the control interface in the RTL. A W1C clear of `FRAMING_ERROR` or `RESULT_OVERFLOW` reaches the core for two core edges and now clears at the first only, so an event on either edge leaves the bit set. The AXI4-Lite slave takes a request only at an edge where its valids are high with its ready, so a request withdrawn in the master's reset is neither carried out nor answered. `tb/ttp_meet_tb.sv` tests both from the pins in three runs, which fail on the 1.4 RTL; sign-off runs it as an extra bench in `coverage` and `mutants`, and `make meet-rtl` runs it for the planted faults.
- Release 1.4.2 keeps that RTL, synthesis, placement, tree and routing, and adds a clock ECO stage on the routed database (`flow/clock_eco.tcl`). On extracted wires it moves every leaf of `core_clk` whose registers lie more than 0.15 ns from the median at slow, the band that the clock tree stage aims at: the line gate and four late leaves fed from earlier points of their trees and four early leaves put behind a delay cell in its first round, and two more late datapath leaves in its second; the two `sg13g2_buf_8` that the new feeds left without a load were removed. The spread at the registers at slow went from 0.678 ns to 0.295 ns, and `make clock-report` now fails on a spread over 0.5 ns (it fails on the 1.4.1 layout).

Function, register map (`INFO.REVISION` still reads 1), outline, pins and their order are those of 1.4.

The release was built from a clean clone with an empty `build/` (`make final views`, 8 threads; cloned at 7f2f8ca, where every stage up to the ECO ran, and brought to 3f0876e before the clock ECO stage and the final database ran again; the commits between change `flow/clock_eco.tcl`, the list of `make signoff`, the views and the record, none of them an input of an earlier stage), GDS sha256 `9e66e6e2ca37986985338efbe3379c1599553427298b491c3f04041e7c13f552`. The working build gave the same sha256. On the clone at commit f067e82 (the views and `runs/signoff.csv` of this layout), `make signoff` ran the views, their check, the chip-level trial, latency, throughput, four-state, scan shift, the floorplan, spare and clock checks, all passing, and sign-off, which gave SIGNOFF PASS (32 checks passed, `frozen` and `levels` not applicable); `signoff run signoff/ttp.toml --release` on the same build then gave SIGNOFF PASS (32 checks passed with `lock` 3 of 3, `frozen` and `levels` not applicable, all 17 planted faults caught, `record` 16 of 16). `make signoff` on the working build gave the same. Commit 7b5f2dd changes only the clock ECO stage's comments; the stage run again from it on the working build wrote the same database, so the GDS is unchanged. The figures below come from run r23 unless marked. Release 1.4.1 rebuilds from commit 245aab1 (GDS `9b111ce4...`, run r22) and release 1.4 from commit 5d3c0de (GDS `b59c3aeb...`), each with `make final views` on a clean clone; the clock ECO stage is not in either.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 130 MHz (7.692 ns), slack >= 0 | +0.105 ns (1.4.1: +0.007, 1.4: +0.121) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.056 ns (fast; 1.4.1: +0.079) | sign-off `slack` |
| Control clock | 65 MHz (15.384 ns) | met | sign-off `slack` |
| Power on the sign-off workload | at most 25.0 mW (release goal) | 24.806 mW (1.4.1: 24.821, 1.4: 24.895) | sign-off `power`, `goals` |
| Operating power, line stream only | reported against 1.3's 52.34 mW | 58.88 mW (1.4.1: 58.88, 1.4: 59.02) | sign-off `power` on `signoff/ttp_operating.toml` |
| `core_clk` spread at the registers, slow | at most 0.5 ns (target of 1.4) | 0.295 ns, 2.304 to 2.598 ns (1.4.1: 0.678, 1.4: 0.451); 333 hold buffers | `make clock-report` |
| Scan shift and capture | 25 MHz | met in both; 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Spare cells | about 2% of the placed cells, clustered by plan | 1,155 in 55 clusters, none used, every spare on its plan | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist | `make latency` |
| Requests that meet at one edge | interface specification, Where requests meet | 3 runs of `ttp_meet_tb` pass | sign-off `coverage`, `mutants`; `make meet-rtl` |
| Starting utilization | 46% | 46.0% at the floorplan | `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um, core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 45,127 synthesized cells, 658,286 um2 of cells | sign-off `size` |
| Static IR drop | at most 3% per rail | 0.052% (0.62 mV) worst rail at the 200 um TopMetal2 feed at 24.81 mW; 0.063% at the operating 58.88 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router violations, DRC (main rules) and LVS passed, antennas passed | sign-off |
| Kit's extra DRC rules | clean | 862 rules, 0 markers on the release GDS (10,757 s) | `signoff/ttp_extra_rules.toml` |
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
| `make meet-rtl` | the testbench `ttp_meet_tb` on the RTL (requests that meet at one edge), as the planted faults use it |
| `make revision-trial` | flips a bit of `INFO.REVISION` on the routed database and requires exactly one changed via mask (PASS on run r23, one Via2 shape) |
| `make power-table`, `make power-compare` | sign-off's power by group, unit and cell kind, alone and against the release 1.3 rebuild (`operating-table`, `operating-compare` for the line stream; `power-compare-1.2` and `operating-compare-1.2` against 1.2) |
| `make operating-window`, `make operating-power` | the line stream's window of the workload run, and sign-off's power over it (`signoff/ttp_operating.toml`) |
| `make release-1.2` | release 1.2 rebuilt from its commit 870e0c9 in `build/release_1_2`, with the sha256 of its base and GDS checked; `release-1.2-power` and `release-1.2-operating` give its power |
| `make release-1.3` | release 1.3 rebuilt from its commit ada0e95 in `build/release_1_3` and its GDS held to its sha256; `release-1.3-power` and `release-1.3-operating` give its power |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's tree cells, hold buffers, insertion delay and skew per corner; the clock report fails where `core_clk`'s spread at the registers at slow passes 0.5 ns or the two clocks' means differ by over 0.1 ns |
| `make signoff` | from a clean checkout: the layout, the views, their check and the chip-level trial, the own scripts, the spare check and the clock report, then `signoff run signoff/ttp.toml` |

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
| `scripts/` | own checks and view writers: latency, throughput, four-state, scan shift, floorplan, spare cells, abstract LEF, views, GDS digest, clock report, clock tree power, power table, operating window, revision trial, feed points, pictures |
| `chip/` | the chip-level trial of the views |
| `views/` | the committed abstract LEF and Liberty models, held to the rebuilt ones by sign-off |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` is empty. What was left out, found weak or not run:

- The clock ECO's second round fed two leaves of the datapath gate that lay at the band's late edge from earlier points over 477 and 293 um of new clock wire; that gate's leaves crowd the band's late edge (2.58 to 2.60 ns). The stage guesses a new feed's delay at 0.25 ns per mm; the guesses came out 0.01 to 0.06 ns early and the next round corrected them. The spread it leaves, 0.295 ns at slow, is well within the 0.5 ns target.
- Hold at fast is +0.056 ns, down from +0.079 ns in 1.4.1. The worst hold path runs inside the sequencer, from `lines_dropped[1]` to the scan input of `clear_overflow_seen`, among the registers whose clocks the clock ECO moved (the cause was not traced further). It stays above the clock ECO's repair margin of 0.02 ns, so no hold buffer was added.
- Setup at slow is +0.105 ns. The worst path still runs from the sequencer's `stage_valid[3]` to the projection's accumulators through a chain of 40 `sg13g2_buf_1` that the global route's repair inserted; the ECO's setup repair (sizing only) did not shorten it. The margin over 1.4.1 comes from the launching register's clock, which arrives 0.10 ns earlier at slow (2.610 against 2.710 ns in the flow's final report) after the clock ECO's edits on the free-running tree above it; which edit moved it was not traced.
- Sign-off's `rtl` equivalence of this netlist left 1 of 11,802 compare points to 20,000 random cycles (`u_projection.product[1][43]`), not a full proof.
- The routed netlist's latency run now gives the flip-flop models a 10 ps clock-to-output delay. With zero delays Icarus let registers on deeper clock branches take their drivers' new values at the same edge, and the run read coefficients one count high on the 1.4.1 layout (the release 1.4 layout happened to pass). Hold with real delays is judged by sign-off's `slack`.
- Sign-off's faults check counts a failing extra bench as an error of `coverage`, not as a caught fault, so the two planted faults of `ttp_meet_tb` are caught through `make meet-rtl`, which runs the same bench with Verilator outside sign-off.
- The power goal is met with 0.194 mW to spare. Sign-off's activity comes from a simulation without cell delays, so glitch power is left out.
- The delay cells of the clock tree match each chain's delay at slow within 0.06 ns; at fast they were not matched, and the ECO's hold repair and `ctrl_clk` balance run on the result.
- The update array's rounding path from the `RATE` copies is a two-cycle path in the functional SDC. Its proof is the RTL assertion and the pass timing written in the specification (Pipeline), not a formal proof; sign-off says it does not prove it.
- Three mutants survive the testbenches and change no output: an SRAM memory enable stuck at 1 while idle, the tie-low of `INFO.REVISION` bit 2 stuck at 0, and `refused` stuck at 1 in the enable of the `LINES_DROPPED` clock gate. The locked testbench cannot be given more tests, and `ttp_meet_tb` tests only what it was written for.
- The scan shift run gives the scan flops a model with a nonblocking update; shift hold is judged by sign-off's shift mode.
- Review findings Z1 and Z2 (the next metal change) stay open, as do W2, W3, F2 and F3.
- The gate-level runs of `make throughput` and `make latency` have no cell delays (the latency run gives its flip-flops 10 ps), and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations). The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and it drops path exceptions that lie wholly inside the block.
- The density rules were not checked, and the block carries no metal fill. Sign-off's own DRC runs the main rules only for a block of this size; the kit's extra rules ran on their own, once, on the release GDS. The 1.4 release layout never got the extra rules' run (only its candidate of run r20 did).
