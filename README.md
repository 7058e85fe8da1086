# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 117 MHz clock, subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 48,700 placed cells (without fill, spares included).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run r10 (release 1.1, the base layers of 1.2), cells coloured by unit and the 55 spare-cell clusters ringed in red. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge. The routed design of release 1.2 is in `runs/layout_routed.png`, the region of its metal change in `runs/r11_change.png` (`make change-image`), and the global route's demand map of run r05 in `runs/r05a_route_map.png`.

## Status

**Release 1.2, signed off.** `make signoff` from a clean checkout of commit b136cda with an empty `build/` gives SIGNOFF PASS in all three modes (functional, scan shift and scan capture) at the slow, typical and fast corners, with `[frozen]` holding the base layers to release 1.1, and so does `signoff run signoff/ttp.toml --release` on the same build. `signoff/pending` is empty. The release build matched the 1.1 record (sign-off `record`, 15 of 15), and a run of its own with `--record` on that build then wrote the 1.2 figures to `runs/signoff.csv` (36.032 mW, 76,576 synthesized cells, 19,701 timed endpoints; setup and hold unchanged). `make signoff` took 84 minutes on 15 cores for the base flow, the change, the own checks and sign-off, with 32 checks passed and lock and levels not applicable in the checkout. Later commits change only documents, records and the picture of the change (`make change-image`).

Release 1.2 is a functional change in metal only on the base layers of release 1.1, which are taken as a mask set. It adds `STATUS[3]` `BASIS_REFUSED` (sticky, write 1 to clear, set by a basis access that ends with SLVERR) and `INFO[7:4]` `REVISION` = 1, so that software can tell the layouts apart. What changed:

- The RTL changes for this function only. The RTL of commit fcf8f77 stays the RTL of the base layers: the flow builds the 1.1 layout from it in `build/base`, and `make gds-same` finds the sha256 of release 1.1 (`5924a1c6...`, in `runs/layout_digest.txt`) before anything else happens to it.
- The stage `6_change` applies the patch `flow/metal_change.txt` to the routed 1.1 database: 13 spares of clusters 05 and 47 (specification, Change 1.2), 36 changed nets, routed again with nothing else touched. No cell is added, removed, resized or moved, and the timing repair of the 1.1 flow does not run.
- The new register moved its clock to a `ctrl_clk` leaf and joined scan chain 7, which now holds 142 flops, so no scan coverage is lost.
- Sign-off's `frozen` holds base layers, placement, pins, pin order, outline, TopVia1 and TopMetal1, and `equiv` proves the patched layout against the resynthesized RTL. `make mask-diff` finds every base layer and cell instance equal and lists the nine changed masks, Metal1 to Metal5 and Via1 to Via4 (run r11).

The figures below come from the release sign-off run (clean checkout of b136cda) unless marked.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 117 MHz (8.547 ns), slack >= 0 | +0.673 ns (1.1: +0.673) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.080 ns (fast; 1.1: +0.080) | sign-off `slack` |
| New paths of the change | slack >= 0 | +3.397 ns setup at slow (`b_capture[3]` to `axil_rdata[3]`), +0.107 ns hold at fast (`basis_ack` to the new register) | final stage of the working build (run r11) |
| Control clock | 58.5 MHz (17.094 ns) | met | sign-off `slack` |
| Scan shift and capture | 25 MHz | met in both (+24.4 ns setup at slow); 8 chains shift clean in simulation, chain 7 with the new register | sign-off `slack`, `make scan-shift` |
| Base layers | those of 1.1 | equal layer by layer and cell by cell, nine metal and via masks changed | sign-off `frozen`, `make mask-diff` |
| Spare cells | about 2% of the placed cells, clustered by plan | 13 of 1,045 used; every unused spare on its plan, every logic cell within 311.6 um of an unused spare of each kind (bound 350 um) | `make spare-check` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist | `make latency`, sign-off `coverage` (extra bench) |
| Starting utilization | 46% | 46.0% at the floorplan | floorplan log, `make check-floorplan` |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um (2,503,033.75 um2), core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist of the new RTL | `make fourstate` |
| Size | about 32,000 cells placed | 48,694 placed and routed with the spares, as in 1.1 | sign-off `size`, `layout` |
| Static IR drop | at most 3% per rail | 0.069% (0.82 mV) on VDD, 0.065% on VSS, fed at the crossings of a 200 um TopMetal2 grid, 36.0 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router markers, 0 DRC markers (main rules), LVS clean, 0 antenna nets | sign-off |
| Reproducible GDS | one sha256 for two builds of a commit | base `5924a1c6...` equal to 1.1's; 1.2 `534f07e3...` in the working and the clean-checkout build | `make gds-same`, sha256sum |
| Hand-off views | readable by the tools that consume them | 158 of 158 checks; chip-level trial routed with 0 violations, every strap fed, +1.464 ns setup (slow) and +0.132 ns hold (fast) | `make views-check`, `make chip-trial` |

The size stands above the plan's "about 32,000" because five SRAMs with 3,075 flops, their scan and reset tie cells, the repair and clock buffers of a 2.5 mm2 block and the spares come to more; the specification's Sizing section breaks down the 1.0 figure. The kit's extra DRC rules are left out of working and release runs, as a release of this size leaves them out; they ran to completion on the 1.2 layout in run r12 (862 rules, 0 markers, 6,053 s).

## Tools

The project needs, on the machine:

- `signoff`, the sign-off command, configured by `signoff/ttp.toml` (settings in `signoff/block.toml`, the specification's limits in `signoff/ttp.limits.toml`, the chip grid's feed points in `signoff/power_sources.toml`). Only its SIGNOFF PASS counts as signed off. `signoff/ttp_extra_rules.toml` runs the kit's extra DRC rules.
- OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (with its Python module), Python 3, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (this is the test command); it runs `make ci` |
| `make ci` | model unit tests and vector cases, the testbench with coverage and mutants under `signoff`, latency on the RTL, the four-state run on the new RTL's synthesis, the base flow through placement with its floorplan check, and `signoff run --early` on the placed base |
| `make final` | the 1.2 layout: the base to GDS, then the metal change `6_change` and its GDS |
| `make views`, `make views-check` | the hand-off views (GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin order) and their check against the database |
| `make chip-trial` | a chip-level trial of the views: the block placed, fed, routed and timed at chip level from the views alone |
| `make base`, `make gds-same` | the release 1.1 layout, built from the RTL of fcf8f77 in `build/base`, and its GDS against 1.1's sha256 |
| `make mask-diff` | the 1.2 GDS against the base, layer by layer and cell by cell |
| `make spare-check` | the spare cells of the routed layout against their plan, and the ones in use against the patch |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's insertion delay and skew per corner |
| `make signoff` | from a clean checkout: the base and its sha256, the change, the mask comparison, the views, their check and the chip-level trial, the own scripts and the spare check, then `signoff run signoff/ttp.toml` |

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

- The kit's extra DRC rules are not part of `signoff/ttp.toml` (see Status); they ran on the 1.2 layout in run r12. The kit's density rules were not checked (`decks.density` is not set). The block carries no metal fill, which is left to the chip.
- Fewer masks would have served the change. Each changed net lost its whole wire and was routed again, so nets that gained one load came back on other tracks, Via3 to Metal5 among them. Routing only the new branches on Metal1 to Metal3 would probably have left four masks alone; that was not tried (run r11).
- The nets that the change joins were found by a scratch script that simulated the 1.1 netlist with random vectors; it is not in the project. The proof of the mapping is sign-off's `equiv` against the resynthesized RTL, and the bench and gate-level runs on the patched netlist.
- A W1C clear of `BASIS_REFUSED` and a refusal cannot meet in one cycle at the pins. Their meeting is tested only by a probe that forces it on the RTL extra bench, which sign-off's mutant runs cannot bind.
- `make clock-report` and `make ir-feeds` were not run again on 1.2; the integration notes give their 1.1 figures.
- The spare flip-flops sit on `core_clk`'s tree and cost about 1.3 mW of clock power, and the flow repairs scan paths at the functional period (its own setup figure with `scan_en` free is +0.006 ns). Both need new base layers (review Y3 and Y4) and stay open in 1.2.
- Three lesser findings of the floorplan review stay open (doc/design_review.rst, F2, F3, F5): the VDD! strips along the pin edge of the turned SRAMs hang on one via stack each, the Metal5 straps over the logic feed no cell, and 16 buffers drive the unused spectrum outputs `A_DOUT[31:24]`.
- The result FIFO's `[[retimed]]` entry names 423 bits, not only the 158 that synthesis merged, because synthesis renumbers the bits above a dropped one. Keeping the flop names in synthesis would narrow it further; that was not tried.
- The gate-level runs of `make throughput` and `make latency` have no delays, and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations): no derates in the Liberty models, no antenna figures in the LEF, SDC views whose port budgets refer to one register inside the block per clock for all corners, and `min_clock_tree_path` and `max_clock_tree_path` arcs that OpenSTA does not apply.
- The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and its chip pins face the block's pins straight on (review W3). Each LEF pin carries its internal Metal2 wire within a corridor of the minimum spacing (review W2). Both stay open.
- The ECO's DRT-1231 of the 1.1 flow (runs r04 and r10) went away once the changed nets reached the router without the antenna repair's global-route wires; that this was its only cause is not proved.
- Two mutants survive the testbench and cannot be seen at the ports: an SRAM memory enable stuck at 1 while neither read nor write is asserted, and an inverted load of the reconstruction coefficient copy, which then loads one edge later but still before its first use. `make latency` sees the second, and so does the extra bench's latency probe on the RTL, but sign-off's mutant runs simulate a flattened netlist with renumbered nets, where the probe binds to nothing (doc/design_review.rst, V7). The extra bench does not count at a release.
