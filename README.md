# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 130 MHz clock (a 250 kHz line rate), subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 49,100 placed cells (without fill, spares included).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of release 1.4 (run r21, `make place-image`), cells coloured by unit and the 55 spare-cell clusters ringed in red; `runs/layout_routed.png` shows the routed layout of the same build. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge.

## Status

**Release 1.4, the 130 MHz grade: signed off.** `core_clk` runs at 7.692 ns and `ctrl_clk` at 15.384 ns, against the specification's new limits. Function, register map (`INFO.REVISION` reads 1), outline, pins and their order are those of 1.3, and the layout has new base layers. Every target that sign-off and the project's scripts judge is met, the power on the sign-off workload at 24.895 mW against the goal of at most 25.0 mW. The kit's extra DRC rules passed on the candidate's layout of run r20 and had not finished on the release layout when these figures were written (Open items).

The release was built from a clean clone of commit 5d3c0de with an empty `build/` (`make final views`, 8 threads, 65 minutes), GDS sha256 `b59c3aebb838a55aa42d59ca54f720c955af7707a31804e5c66f6536d008c8b8`. The clone then took the commits that add its views (fedae8f), fix two of the project's own checks for delay cells on a clock tree (1ff301d, ba3c582) and add its `runs/signoff.csv` (8f05c64); none of them is an input of the flow. On that build `signoff run signoff/ttp.toml --record` wrote the record, `signoff run signoff/ttp.toml --release` then gave SIGNOFF PASS with the release bars in func, shift and capture at every corner (32 checks passed, `frozen` and `levels` had nothing to judge, all 15 planted faults caught, `record` 16 of 16), and `make signoff` ran the views, their check, the chip-level trial, latency, throughput, four-state, scan shift, the floorplan and spare checks and sign-off again, with SIGNOFF PASS again (32 passed) and every own script passing. `make revision-trial` on the same layout changed one Via2 shape and no other mask (PASS), and `make ir-feeds` and the operating window's power ran there too. The figures below come from that build (run r21) unless marked.

What 1.4 changed, each from a report that called for it (runs r17, r19, r20, r21):

- The update array registers the residual pair again in each component-lane slice (edge 6), so products land at edge 7, the new basis at 8 and the port B write at 9. 1.3's worst path (residual to product) would have been -0.546 ns at 7.692 ns.
- Registers behind a clock gate lost a condition that equalled the gate's enable, which removed hold multiplexers (315 to 88 `mux2` in the synthesized netlist of commit b2d9e48) and brought branch coverage from 91.0% to 98.8%.
- A `running` flag feeds the clock-gate and SRAM enables in place of a counter compare, the projection's rounding half is registered, and the lane copies of `RATE` and `RECON_SHIFT` are kept apart from synthesis merging.
- The update array's rounding from the `RATE` copies is timed over two cycles. `RATE` settles on the edge after a pass start and the first word's rounding comes seven edges later, and an assertion in the RTL holds that (it fires on the planted fault `late_pass_rate`).
- The clock tree stage balances the gated and free branches of `core_clk` three times (before and after the SRAM taps, and after the delay cells) by feeding gates and late leaves from other tree points and padding early leaves. The spread at the registers fell from 1.005 to 0.451 ns at slow. The SRAM clock pins see the clock at 1.281 to 1.599 ns at slow, 1.0 to 1.3 ns ahead of the registers' mean of 2.609 ns.
- The clock tree stage removes the tree buffers that the balance leaves without a load (42, nearly all `sg13g2_buf_8`), and puts delay cells of the same delay in place of the buffers inside the tree builder's delay chains (31 `sg13g2_buf_8` to 15 cells, of which the third balance left 13 in the layout: five `sg13g2_dlygate4sd*` and eight `sg13g2_buf_1`). Sign-off's clock group fell from 5.043 mW (release candidate, run r20) to 4.339 mW, and the workload's power from 25.585 to 24.895 mW.
- `make release-1.3` rebuilds release 1.3 from its commit and found its sha256 `27593929...` (run r18).

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 130 MHz (7.692 ns), slack >= 0 | +0.121 ns (1.3: +0.309 at 8.547 ns) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.078 ns (fast) | sign-off `slack` |
| Control clock | 65 MHz (15.384 ns) | met | sign-off `slack` |
| Power on the sign-off workload | at most 25.0 mW (release goal) | 24.895 mW (1.3: 22.25 at 117 MHz; run r20's candidate 25.585) | sign-off `power`, `goals` |
| Operating power, line stream only | reported against 1.3's 52.34 mW | 59.02 mW at 130 MHz (1.3: 52.34 at 117 MHz) | sign-off `power` on `signoff/ttp_operating.toml` |
| `core_clk` spread at the registers, slow | at most 0.5 ns (release target) | 0.451 ns, 2.339 to 2.790 ns (1.3: 1.005); 376 hold buffers (1.3: 404) | `make clock-report` |
| Scan shift and capture | 25 MHz | met in both; 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Spare cells | about 2% of the placed cells, clustered by plan | 1,155 in 55 clusters, none used, every spare on its plan | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist | `make latency` |
| Starting utilization | 46% | 46.0% at the floorplan | `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um, core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 45,164 synthesized cells, 658,243 um2 of cells | sign-off `size` |
| Static IR drop | at most 3% per rail | 0.048% (0.58 mV) worst rail at the 200 um TopMetal2 feed at 24.9 mW; 0.061% at the operating 59.0 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router violations, DRC (590 main rules) and LVS passed, antennas passed | sign-off |
| Kit's extra DRC rules | clean | 862 rules, 0 markers on the candidate's GDS of run r20 (13,828 s); not finished on the release GDS, see Open items | `signoff/ttp_extra_rules.toml` |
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

`signoff/pending` is empty. What was left out, found weak or not run:

- The kit's extra DRC rules (`signoff/ttp_extra_rules.toml`, one thread) ran on the candidate's GDS of run r20 (`310bdd68...`) with 862 rules and no marker in 13,828 s. The release GDS differs from it in the clock trees, the repairs and the routing that follow, and its own run, started beside the sign-off runs, had not finished when these figures were written. Sign-off's own DRC ran the main rules only, as it does for a release of this size. The density rules were not checked, and the block carries no metal fill.
- The power goal is met with 0.105 mW to spare. Sign-off's activity comes from a simulation without cell delays, so glitch power is left out.
- Setup at slow is +0.121 ns, half of the candidate's +0.250 ns (run r20). The third branch balance at the tree stage moved 26 gates and leaves, the tree stage's setup repair ended at -0.197 ns against -0.013, and the routed layout kept less margin. The worst paths are the update array's product to new-basis paths.
- The delay cells match each chain's delay at slow within 0.06 ns; at fast they were not matched, and the ECO's hold repair and `ctrl_clk` balance run on the result. The tree stage took 20 minutes, twice as long as before, most of it in the parasitic estimates of the delay-cell trials.
- The update array's rounding path from the `RATE` copies is a two-cycle path in the functional SDC. Its proof is the RTL assertion and the pass timing written in the specification (Pipeline), not a formal proof; sign-off says it does not prove it.
- The clock spread met 0.5 ns only after an ECO step: the tree stage's pads on wide leaves gave 198 ps of clock slew at typical in run r20, and the ECO upsizes them (13 on the release build). The tree stage itself still picks a buf_2 pad by delay alone.
- Three mutants survive the testbench and change no output: an SRAM memory enable stuck at 1 while idle, the tie-low of `INFO.REVISION` bit 2 stuck at 0, and `refused` stuck at 1 in the enable of the `LINES_DROPPED` clock gate. The locked testbench cannot be given more tests.
- The scan shift run gives the scan flops a model with a nonblocking update; shift hold is judged by sign-off's shift mode.
- Review findings Z1 and Z2 (the next metal change) stay open, as do W2, W3, F2 and F3.
- The gate-level runs of `make throughput` and `make latency` have no delays, and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations). The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and it drops path exceptions that lie wholly inside the block.
