# Harpalyke-TTP timing-tool processor

`ttp` is the spectrometer timing-tool processor of an X-ray detector readout chip. It takes one 1,024-pixel line every 520 cycles of a 117 MHz clock, subtracts a background learned from X-ray-off lines (three components held in SRAM), finds the X-ray edge in the residual with a matched filter and a parabolic fit, and sends the edge, the peak and the coefficients as four words on an AXI4-Stream port. Software loads and reads the basis and the settings over AXI4-Lite. It is a flat IHP SG13G2 block with five SRAMs and about 47,600 placed cells (without fill).

![Placed layout](runs/layout_placed.png)

The picture is the placed design of run r06 (flow commit deee8fe, RTL fcf8f77), cells coloured by unit. The SRAMs stand at the periphery: spectrum 0 and 1 in the north corners with basis 0 between them, basis 1 and 2 turned on the west and east edges, every pin edge facing the centre. All 194 signal pins are on the south edge. The routed design is in `runs/layout_routed.png`, the global route's demand map in `runs/r05a_route_map.png`.

## Status

**Release 1.0.1, signed off.** `make signoff` from a clean checkout of commit bf1c852 with an empty `build/` gives SIGNOFF PASS, in both modes (functional and scan shift) at the slow, typical and fast corners, and so does `signoff run signoff/ttp.toml --release` on the same build. `signoff/pending` is empty, and `runs/signoff.csv` (written by `--record` on run r06) matches the figures (sign-off `record`, 15 of 15). `make signoff` took 69 minutes on 15 cores. Later commits change only documents, records and the printout of `make ir-feeds`.

Release 1.0.1 corrects the hand-off views of release 1.0 and leaves the design alone. The RTL is frozen at fcf8f77 and the layout is that of run r06 (flow commit deee8fe): the 1.0.1 GDS equals 1.0's apart from the dates that the stream writer stamps into it (`make gds-same`, digest in `runs/layout_digest.txt`). What changed:

- The abstract LEF leaves every pin reachable: each signal pin carries its own metal, and every obstruction stays the layer's minimum spacing away from the pins and straps, with room for a via above each signal pin. The clock pins are `USE CLOCK`.
- The slow and fast SPEF hold scaled capacitances under `*C_UNIT 1 PF`.
- The Liberty models have `VDD` and `VSS` as supply pins at each corner's voltage.
- The functional netlist leaves out the 318,574 fill cells; the supply netlist keeps them.
- `make views-check` checks all of this against the database (152 checks), and `make chip-trial`, new, places, feeds, routes and times the block at chip level from the views alone (run r08). Both are part of `make signoff`, and planted faults show that they fail on the 1.0 views.
- A probe in an extra bench of sign-off checks the 7-cycle coefficient latency of every line on the RTL.

The figures below come from the release sign-off run (`--release`, checkout bf1c852) unless marked.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock setup, slow corner, max RC, 5% OCV | 117 MHz (8.547 ns), slack >= 0 | +0.664 ns | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +0.062 ns (fast) | sign-off `slack` |
| Flow against sign-off | equal within a few ps | flow +0.664 / +0.062 ns with `scan_en` held, sign-off +0.6639 / +0.0619 ns | final stage, sign-off |
| Control clock | 58.5 MHz (17.094 ns) | met | sign-off `slack` |
| Scan shift mode | 25 MHz | met (+24.5 ns setup at slow); 8 chains shift clean in simulation | sign-off `slack`, `make scan-shift` |
| Throughput | one line per 520 cycles | 520 cycles per line, on the RTL and on the routed netlist | `make throughput`, sign-off `bench` |
| Coefficient latency | at most 7 cycles | 7 cycles from the pins, on the RTL and on the routed netlist; every line of the twelve bench runs on the RTL | `make latency`, sign-off `coverage` (extra bench) |
| Starting utilization | 46% | 46.0% at the floorplan, 51.9% routed | floorplan log, sign-off |
| Outline | about 1.4 by 1, frozen at RTL freeze | die 1870.56 x 1338.12 um (2,503,033.75 um2), core 1851.36 x 1323.00 um | sign-off `goals`, `make check-floorplan` |
| Pins | all signal pins on the south edge, backbone order | 194 on the south edge, in file order | `make check-floorplan` |
| Four-state reset | no control output unknown after reset | pass on the synthesized netlist | `make fourstate` |
| Size | about 32,000 cells placed | 37,260 synthesized without ABC buffers, 47,574 placed and routed | sign-off `size`, `layout` |
| Static IR drop | at most 3% per rail | 0.055% (0.66 mV) on VDD, 0.049% on VSS, fed at the crossings of a 200 um TopMetal2 grid, 34.8 mW | sign-off `ir`, `power` |
| Routing, DRC, LVS, antennas | clean, no waiver | 0 router markers, 0 DRC markers (main rules), LVS clean, 0 antenna nets | sign-off |
| Clock balance | ctrl_clk with core_clk | means within 0.024 ns at every corner | `make clock-report` |
| Hand-off views | readable by the tools that consume them | 152 of 152 checks; chip-level trial routed with 0 violations, every strap fed, +1.492 ns setup (slow) and +0.120 ns hold (fast) | `make views-check`, `make chip-trial` |

The size stands above the plan's "about 32,000" because five SRAMs with 3,075 flops, their scan and reset tie cells, and the repair and clock buffers of a 2.5 mm2 block come to more; the specification's Sizing section breaks it down. The kit's extra DRC rules are left out of working and release runs, as a release of this size leaves them out; they ran once on the released layout with `signoff/ttp_extra_rules.toml` and passed (0 markers, 117 minutes, `runs/r07_extra_rules.rst`).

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
| `make gds-same` | the GDS against release 1.0's layout, without the stream's dates |
| `make ir-feeds` | sign-off's IR check with three chip feeds (200 um grid, every strap along its length, 600 um grid) |
| `make throughput`, `make latency`, `make clock-report` | hand-off runs on the RTL and the routed netlist, and each clock's insertion delay and skew per corner |
| `make signoff` | every stage to GDS from a clean checkout, the GDS comparison, the views, their check and the chip-level trial, the own scripts, then `signoff run signoff/ttp.toml` |

`build/` holds every generated file and may be a link to a cache folder. `FLOW_FLOORPLAN=rows` builds the rejected arrangement of run r05 for comparison.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ttp` |
| `tb/` | self-checking testbench (twelve runs) |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | vector cases written by the model (`tests/cases/generate.py`), the benches of the own scripts, and planted faults (`tests/faults/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks and view writers: latency, throughput, four-state, scan shift, floorplan, abstract LEF, views, GDS digest, clock report, feed points, pictures |
| `chip/` | the chip-level trial of the views |
| `views/` | the committed abstract LEF and Liberty models, held to the rebuilt ones by sign-off |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |

## Open items

Nothing is pending at sign-off. What was left out, found weak or not run:

- The kit's extra DRC rules are not part of `signoff/ttp.toml` (see Status); their one run on the released layout passed (run r07).
- The kit's density rules were not checked (`decks.density` is not set). The block carries no metal fill, which is left to the chip.
- Three lesser findings of the floorplan review stay open (doc/design_review.rst, F2, F3, F5): the VDD! strips along the pin edge of the turned SRAMs hang on one via stack each, the Metal5 straps over the logic feed no cell, and 16 buffers drive the unused spectrum outputs `A_DOUT[31:24]`.
- The result FIFO's `[[retimed]]` entry names 423 bits, not only the 158 that synthesis merged, because synthesis renumbers the bits above a dropped one. Keeping the flop names in synthesis would narrow it further; that was not tried.
- Scan capture (`scan_mode` = 1, `scan_en` = 0) is timed by neither SDC.
- The gate-level runs of `make throughput` and `make latency` have no delays, and the Verilator netlist run is two-state. Only seed 1 was run.
- The hand-off views have known limits, listed in the integration notes (Limitations): no derates in the Liberty models, no antenna figures in the LEF, SDC views whose port budgets refer to one register inside the block per clock for both corners (the input ports' hold at fast reads 3.5 ps better than in sign-off), and `min_clock_tree_path` and `max_clock_tree_path` arcs that OpenSTA does not apply.
- The chip-level trial has no DRC or LVS with the kit's decks and no chip clock tree, and its chip pins face the block's pins straight on. The router alone did not see the 1.0 LEF's fault; the trial's own spacing check of the wires against the obstructions did.
- The GDS cannot equal release 1.0's byte for byte: the stream writer stamps the time into every structure, so any rebuild differs in those bytes. `make gds-same` compares the rest.
- The ECO's DRT-1231 (a scan flop pin without an access point, seen in run r04) did not occur in run r06, so its cause was not found.
- Two mutants survive the testbench and cannot be seen at the ports: an SRAM memory enable stuck at 1 while neither read nor write is asserted, and an inverted load of the reconstruction coefficient copy, which then loads one edge later but still before its first use. `make latency` sees the second, and so does the extra bench's latency probe on the RTL, but sign-off's mutant runs simulate a flattened netlist with renumbered nets, where the probe binds to nothing (doc/design_review.rst, V7). The extra bench does not count at a release.
