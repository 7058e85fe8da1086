=========================================
Timing-tool processor: release notes
=========================================

Release 1.4.3
=============

Release 1.4.3 is the RTL of release 1.4.1 with an antenna diode beside every
SRAM pin. Synthesis, floorplan, placement and the clock trees are those of
1.4.1 and 1.4.2; the layout is new from the global route on, and the clock
ECO stage of 1.4.2 runs on it. The clocks, the function, the register map
(``INFO.REVISION`` still reads 1), the outline, the pins and their order are
those of 1.4.

The release was built from a clean clone of commit 3d82a00 with an empty
``build/`` (``make final views``, 8 threads), GDS sha256
``adcab81a2d787cfb7439012704e69559fecccab5116702621dd0fc98d9daebaf``
(run r24), and the working build gave the same GDS. On that clone at commit
e586b43 ``signoff run signoff/ttp.toml --release`` gave SIGNOFF PASS (32
checks passed, ``lock`` 3 of 3, all 17 planted faults caught, ``record`` 16
of 16), and the own scripts that ``make signoff`` adds, run one by one
beside it, all passed, ``make diode-check`` and ``make antenna-strict``
among them; ``make signoff`` as one command was not run. The kit's extra DRC rules
(``signoff/ttp_extra_rules.toml``) were started on the release GDS and had
not finished when these notes were written; the 1.4.2 GDS passed them.

Mended
------

* Antenna faults at SRAM inputs. With the gates and wire inside the SRAMs'
  layouts counted, and a driver counted for a layer only where that layer or
  a lower one joins it to the gate, the 1.4.2 GDS had four inputs of basis
  SRAMs 1 and 2 at ratios of 241 to 275 against the limit of 200 (three in
  basis 1, one in basis 2). Sign-off's ``antenna`` check and the router's
  both passed that layout. The SRAMs' own wire already takes a
  large share of the limit (up to 178 of 200 at ``B_BIST_EN``, up to 82 at
  the 0.20 um2 address gates, from their LEF), and the tied BIST address
  inputs are driven by tie cells that stood 464 to 600 um from their pins.
  Every SRAM signal input (1,248, the clock pins among them) and every cell
  input that an SRAM output drives (240) now has an ``sg13g2_antennanp`` on
  its net beside the pin, put in before the first global route and again
  after each ECO's edits (``flow/macro_diodes.tcl``).
* ``make antenna-strict`` runs the kit's antenna deck on the GDS with those
  two changes, written at run time, and fails on any marker but a metal
  ratio of 200 to 220, which the sign-off command's notes for the kit let
  stand in this reading. ``make diode-check`` fails where an SRAM input
  lacks a diode within 45 um or a gate that an SRAM drives lacks one within
  20 um. Both fail on the 1.4.2 layout, pass on 1.4.3, and run in ``make
  signoff``.

.. list-table:: Main figures (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - 1.4.2
     - 1.4.3
   * - setup at slow, functional
     - +0.105 ns
     - +0.113 ns
   * - hold at fast
     - +0.056 ns
     - +0.039 ns
   * - power on the workload (goal at most 25.0 mW)
     - 24.806 mW
     - 24.808 mW
   * - operating power, line stream
     - 58.883 mW
     - 58.899 mW
   * - ``core_clk`` at the registers, slow (``make clock-report``)
     - 2.304 to 2.598 ns
     - 2.304 to 2.607 ns
   * - antenna diodes in the layout
     - 211
     - 1,656
   * - strict antenna markers over 220 (``make antenna-strict``)
     - 38, on four SRAM inputs
     - 0
   * - strict antenna markers at 200 to 220, standing
     - 66
     - 8, on one flop input at 200.07
   * - cell area
     - 658,286 um2
     - 666,083 um2

For the chip, the new layout means every mask again. Pins, pin shapes,
straps and the outline are unchanged; the Liberty models and the abstract
LEF were written again from the new layout.

Open and known limits
---------------------

* One flop input, ``u_basis_update.lane_residual[15]`` (D), reads 200.07 on
  Metal4 and above in the strict reading, which lets up to 220 stand; the
  router's check reads it at 199.12, leaving out the pin's own Metal1, and
  puts no diode on it.
* Hold at fast is +0.039 ns (1.4.2: +0.056 ns). The worst hold path runs
  from ``u_basis_memory.updating`` to the scan input of
  ``u_line_sequencer.line_proj_shift[0]``; it lies above the clock ECO's
  hold repair margin of 0.02 ns, so that repair changed no cell. Why this
  path lost margin against 1.4.2 was not traced.
* The README lists the rest.

Release 1.4.2
=============

Release 1.4.2 is the RTL of release 1.4.1 with the leaves of ``core_clk``
balanced again on the routed layout. Synthesis, floorplan, placement, the
clock trees and the routing are those of 1.4.1; a clock ECO stage on the
routed database (``flow/clock_eco.tcl``) moves the leaves that the routed
wires had left outside the clock tree stage's band. The clocks, the
function, the register map (``INFO.REVISION`` still reads 1), the outline,
the pins and their order are those of 1.4 and 1.4.1.

The release was built from a clean clone with an empty ``build/`` (``make
final views``, 8 threads; every stage up to the ECO ran at commit 7f2f8ca,
the clock ECO stage and the final database at 3f0876e), GDS sha256
``9e66e6e2ca37986985338efbe3379c1599553427298b491c3f04041e7c13f552``
(run r23), and the working build gave the same GDS. On that clone ``make
signoff`` gave SIGNOFF PASS (32 checks passed) with every own script
passing, ``make clock-report`` among them, and ``signoff run
signoff/ttp.toml --release`` gave SIGNOFF PASS (32 checks passed, ``lock``
3 of 3, all 17 planted faults caught). The kit's extra DRC rules
(``signoff/ttp_extra_rules.toml``) ran 862 rules on the release GDS with no
marker.

Mended
------

* The spread of ``core_clk`` at the registers at slow. Release 1.4 set
  itself at most 0.5 ns and met it at 0.451 ns; the 1.4.1 layout had
  0.678 ns (2.194 to 2.872 ns). The clock tree stage balances the leaves on
  placement estimates to within 0.15 ns of the registers' median. On the
  routed wires a pad that the tree stage had put in front of an early leaf
  came out 0.416 ns late, the line gate's 58 registers sat 0.217 ns late as
  a whole (a long-wire repeater added 0.135 ns on one branch), and three
  pads that the ECO had upsized for their span, with one leaf of the update
  gate, came out 0.17 to 0.26 ns early. The clock ECO stage measures every
  leaf on extracted wires and moves each that lies more than 0.15 ns from
  the median: the line gate and six late leaves are fed from earlier
  points of their trees, four early leaves get a delay cell in front of
  their driver (two ``sg13g2_dlygate4sd1_1``, two ``sg13g2_buf_1``), and two
  ``sg13g2_buf_8`` that the new feeds left without a load go. The
  spread is now 0.295 ns (2.304 to 2.598 ns).
* ``make clock-report`` fails where the spread at slow passes 0.5 ns, and
  ``make signoff`` runs it. It fails on the 1.4.1 layout and passes on 1.4.2.

.. list-table:: Main figures (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - 1.4.1
     - 1.4.2
   * - setup at slow, functional
     - +0.007 ns
     - +0.105 ns
   * - hold at fast
     - +0.079 ns
     - +0.056 ns
   * - power on the workload (goal at most 25.0 mW)
     - 24.821 mW
     - 24.806 mW
   * - operating power, line stream
     - 58.879 mW
     - 58.883 mW
   * - ``core_clk`` at the registers, slow (``make clock-report``)
     - 2.194 to 2.872 ns
     - 2.304 to 2.598 ns
   * - ``core_clk`` at the registers, fast (``make clock-report``)
     - 0.865 to 1.110 ns
     - 0.913 to 1.053 ns
   * - hold buffers in the layout
     - 333
     - 333
   * - cell area
     - 658,279 um2
     - 658,286 um2

For the chip, the clock ECO added six cells to the 1.4.1 layout (four clock
cells and two antenna diodes), removed two clock buffers that its new feeds
left without a load, and rerouted the nets around them and around the moved
feeds, 19 routings over its rounds; it locks every other cell in place.
The Liberty models were written again, and the abstract LEF is unchanged.

Open and known limits
---------------------

* Hold at fast fell from +0.079 to +0.056 ns; the worst hold path runs
  inside the sequencer, among registers whose clocks the clock ECO moved.
* The README lists the rest.

Release 1.4.1
=============

Release 1.4.1 mends two faults of the register file and the line sequencer
found in release 1.4, and is a new layout of the same flow from synthesis.
The clocks, the function otherwise, the register map (``INFO.REVISION``
still reads 1), the outline, the pins and their order are those of 1.4.

The release was built from a clean clone of commit 245aab1 with an empty
``build/`` (``make final views``, 6 threads), and a working build of the same
flow inputs gave the same GDS, sha256
``9b111ce4282303c5c44f25ef5a7fdd249d2d4742a89d5bca13ce87e9cf75ffd4``
(run r22). On that build ``signoff run signoff/ttp.toml --release`` gave
SIGNOFF PASS (32 checks passed, ``frozen`` and ``levels`` not applicable),
and ``make signoff`` on the same clone (which built the layout again with
8 threads, to the same sha256) and on the working build gave SIGNOFF PASS
with every own script passing. The kit's extra DRC rules (``signoff/ttp_extra_rules.toml``)
ran 862 rules on the release GDS with no marker.

Mended
------

* ``STATUS`` clears. A W1C clear of ``FRAMING_ERROR`` or ``RESULT_OVERFLOW``
  reaches the core as a pulse of two core edges, and the core cleared at
  both. An event registered at the edge that raised the clear's
  ``axil_bvalid`` set the bit at the first edge and lost it at the second,
  while ``LINES_DROPPED`` or ``GROUPS_LOST`` still counted it. The core now
  acts on the first edge of the pulse only, as the specification (Clocks and
  resets) states.
* Withdrawn AXI4-Lite requests. The slave took a transfer at the edge after
  its ready rose without looking at the valids. A master reset with
  ``ctrl_rst_n`` drops its valids before the slave's own reset acts, two
  edges after the pin, and such a request was still carried out and
  answered: a basis write landed, and a ``STATUS`` read or W1C write got a
  response (the write also cleared its bits). The slave now takes a request
  only with its valids high at the handshake edge.

``tb/ttp_meet_tb.sv`` checks both from the pins in three runs and is run by
sign-off as an extra bench and by ``make meet-rtl``. On the 1.4 RTL all three
runs fail; on 1.4.1 they pass. The interface specification now gives the
response times of the slave, the cycle in which a group is ready, when the
counters change and the other timing a testbench needs.

.. list-table:: Main figures (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.4.1
   * - setup at slow, functional
     - +0.121 ns
     - +0.007 ns
   * - hold at fast
     - +0.078 ns
     - +0.079 ns
   * - power on the workload (goal at most 25.0 mW)
     - 24.895 mW
     - 24.821 mW
   * - operating power, line stream
     - 59.017 mW
     - 58.879 mW
   * - ``core_clk`` at the registers, slow (``make clock-report``)
     - 2.339 to 2.790 ns
     - 2.194 to 2.872 ns
   * - hold buffers in the layout
     - 376
     - 333
   * - cell area
     - 658,243 um2
     - 658,279 um2
   * - synthesized cells
     - 45,164
     - 45,127

Power against 1.4
-----------------

Sign-off's power by group at the typical corner on the workload, for 1.4
from its rebuild on the same machine (commit 5d3c0de, GDS ``b59c3aeb...``)
and for 1.4.1 from run r22 (``scripts/power_table.py`` with the 1.4 run as
its comparison):

.. list-table:: Power by group on the workload, mW
   :header-rows: 1

   * - Group
     - 1.4
     - 1.4.1
   * - clock trees and gates
     - 4.339
     - 4.277
   * - flip-flops
     - 6.452
     - 6.458
   * - logic
     - 3.322
     - 3.306
   * - SRAMs
     - 10.782
     - 10.780
   * - total (leakage included)
     - 24.895
     - 24.821

The two new flops of the sequencer add 0.007 mW. The clock trees of the new
layout cost 0.062 mW less, mostly in five fewer ``sg13g2_buf_2`` pads and two
fewer ``sg13g2_buf_8``, and its 333 hold buffers 0.014 mW less than 1.4's
376. The line stream draws 58.879 mW (1.4: 59.017).

Open and known limits
---------------------

* The spread of ``core_clk`` at the registers is 0.678 ns at slow, over the
  0.5 ns that 1.4 met. Three leaves of 18 registers in all lie outside 2.26
  to 2.70 ns, and no clock ECO was tried. Setup and hold are met.
* Setup at slow is met by 0.007 ns. The worst path passes a chain of 40
  ``sg13g2_buf_1`` from the global route's repair.
* The README lists the rest.

Release 1.4
===========

Release 1.4 is a 130 MHz grade of the block for a front end that reaches a
250 kHz line rate: ``core_clk`` at 7.692 ns and ``ctrl_clk`` at 15.384 ns,
still the core clock divided by two. The function, the register map
(``INFO.REVISION`` reads 1), the outline, the pins and their order, the 520
cycles a line and the coefficient latency of 7 cycles are those of release
1.3. The layout has new base layers.

The release was built from a clean clone of commit 5d3c0de with an empty
``build/`` (``make final views``, 8 threads) and took the later commits that
add its views, its sign-off record and two fixes of the project's own checks,
none of which is an input of the flow (run r21). The GDS has the sha256
``b59c3aebb838a55aa42d59ca54f720c955af7707a31804e5c66f6536d008c8b8``.
On that build ``signoff run signoff/ttp.toml --release`` gave SIGNOFF PASS in
func, shift and capture at every corner (32 checks passed), and ``make
signoff`` gave SIGNOFF PASS with every own script passing.

.. list-table:: Main figures (sign-off unless marked)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4 candidate (r20)
     - 1.4
   * - clock period
     - 8.547 ns
     - 7.692 ns
     - 7.692 ns
   * - setup at slow, functional
     - +0.309 ns
     - +0.250 ns
     - +0.121 ns
   * - hold at fast
     - +0.078 ns
     - +0.076 ns
     - +0.078 ns
   * - power on the workload (goal at most 25.0 mW)
     - 22.25 mW
     - 25.585 mW
     - 24.895 mW
   * - operating power, line stream
     - 52.34 mW
     - 59.71 mW
     - 59.017 mW
   * - ``core_clk`` at the registers, slow (``make clock-report``)
     - 2.064 to 3.069 ns
     - 2.390 to 2.868 ns
     - 2.339 to 2.790 ns
   * - hold buffers in the layout
     - 404
     - 440
     - 376
   * - cell area
     - 650,970 um2
     - 659,631 um2
     - 658,243 um2

Changed
-------

* Pipeline: the update array registers the residual pair again in each
  component-lane slice, so the port B write moves from edge 8 to edge 9
  (specification, Pipeline). The sequencer and the pass spacing are
  unchanged.
* Registers behind a clock gate no longer repeat the gate's enable
  (specification, Clock gates). Branch coverage went from 91.0% to 98.8%.
* Timing at 7.692 ns (run r17): a ``running`` flag for the enables, the
  rounding half registered, the lane copies kept apart, and the access
  address loaded without the pins' px_sol test. The rounding from the
  ``RATE`` copies is a two-cycle path, held by an assertion.
* Clock trees: gated and free branches balanced to the registers' median
  three times at the tree stage, the SRAM clocks 1.0 to 1.3 ns ahead of the
  registers' mean at slow on the routed layout, and wide clock pads upsized
  in the ECO.
* Clock power (run r21): the tree stage removes the tree buffers that the
  branch balance leaves without a load (42), and puts delay cells in place of
  the buffers inside the tree builder's delay chains (31 ``sg13g2_buf_8`` to
  15 delay cells of the same delay at slow, 13 of them left in the layout). The clock group fell from
  5.043 to 4.339 mW, and the power table and the spare check now follow a
  clock tree through delay cells.
* Global route routes the repaired placement again whole, since incremental
  routing around setup repair stopped on GRT-0229.
* The flow's stage stamps hash the SDC's name instead of its path, so a build
  folder copied to another checkout reruns only what changed.
* ``make release-1.3`` rebuilds release 1.3 and found its sha256 (run r18).
  ``make power-compare`` now sets 1.4 against that rebuild.

Power against 1.3
-----------------

Sign-off's power by group at the typical corner, for 1.3 from its rebuild
(run r18) and for 1.4 from the candidate (run r20) and the release build
(run r21), each on its own workload and line-stream window (``make
power-compare``, ``make operating-compare``).

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - 1.3 workload
     - r20 workload
     - 1.4 workload
     - 1.3 operating
     - r20 operating
     - 1.4 operating
   * - clock trees and gates
     - 3.895
     - 5.043
     - 4.339
     - 6.993
     - 8.944
     - 8.206
   * - flip-flops
     - 5.351
     - 6.453
     - 6.451
     - 11.629
     - 14.135
     - 14.130
   * - logic
     - 3.301
     - 3.307
     - 3.322
     - 7.840
     - 7.868
     - 7.914
   * - SRAMs
     - 9.700
     - 10.782
     - 10.782
     - 25.880
     - 28.767
     - 28.767
   * - total (leakage included)
     - 22.247
     - 25.585
     - 24.895
     - 52.342
     - 59.714
     - 59.017

At 130 MHz the same cycles take a tenth less time, so 1.3's 22.25 mW would
be 24.72 mW, and its groups 4.33 mW of clock, 5.95 of flip-flops, 3.67 of
logic and 10.78 of SRAMs. Against those scaled figures 1.4 adds 0.50 mW of
flip-flops, nearly all in the update array (870 against 671) and the
projection (299 against 267), while its clock trees cost the same 4.34 mW,
and its logic 0.35 mW less. What each measure gave:

.. list-table:: Measures on the workload
   :header-rows: 1

   * - Measure
     - Change (mW)
     - From
   * - tree buffers left without a load by the branch balance removed (42,
       nearly all ``sg13g2_buf_8``), and 31 chain buffers
       (``sg13g2_buf_8``) replaced by 15 delay cells
     - -0.704 (clock group)
     - run r21 against r20
   * - hold multiplexers of the gated registers removed (315 to 88 ``mux2``
       in the synthesized netlist), and fewer repair buffers (1.045 mW
       against 1.175 in 1.3)
     - -0.35 (logic, against 1.3 scaled)
     - run r21 against r18
   * - hold buffers (376 against 404 in 1.3)
     - -0.02
     - run r21 against r18

Open and known limits
---------------------

* Setup at slow is +0.121 ns, half the candidate's margin: the third branch
  balance moved some leaves, and the tree stage's repair ended further out.
* The kit's extra DRC rules passed on the candidate's layout of run r20 (862
  rules, no marker) and had not finished on the release layout when these
  notes were written.
* The README lists the rest.

Release 1.3
===========

Release 1.3 is a new layout revision with new base layers, made to cut power.
The function, the register map, the outline, the pins and their order, and
the clocks are those of release 1.2, and ``INFO.REVISION`` still reads 1,
because it counts the register map. On the sign-off workload the block draws
22.25 mW against 36.03 mW, and 52.34 mW against 72.34 mW while the
line stream runs (run r15).

The release is the design of commit ada0e95. ``make signoff`` from a clean
checkout with an empty ``build/`` gave SIGNOFF PASS in func, shift and
capture at every corner, with the views check, the chip-level trial, the own
scripts and the spare check passing, and ``signoff run signoff/ttp.toml
--release`` on the same build gave SIGNOFF PASS with the release bars (32
checks passed). The GDS has the sha256
``27593929e8832018127036ec32e4f988e0b14d739685bb05a4936661e5e85f2a``.

.. list-table:: Power by group, mW (sign-off, typical corner)
   :header-rows: 1

   * - Group
     - 1.2 workload
     - 1.3 workload
     - 1.2 operating
     - 1.3 operating
   * - clock trees and gates
     - 13.39
     - 3.89
     - 22.20
     - 6.99
   * - flip-flops
     - 9.66
     - 5.35
     - 16.46
     - 11.63
   * - logic
     - 3.28
     - 3.30
     - 7.80
     - 7.84
   * - SRAMs
     - 9.70
     - 9.70
     - 25.88
     - 25.88
   * - total
     - 36.03
     - 22.25
     - 72.34
     - 52.34

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - setup at slow, functional
     - +0.673 ns
     - +0.309 ns
   * - hold at fast
     - +0.080 ns
     - +0.078 ns
   * - cell area
     - 677,296 um2
     - 650,970 um2
   * - clock tree cells (``core_clk`` and ``ctrl_clk``)
     - 955 buf_16, 80 buf_4 and buf_8, 246 dummy inverters
     - 9 buf_16, 461 buf_8, 409 buf_4, 20 clock gates
   * - hold buffers in the layout
     - 449
     - 404 (279 at the clock tree, 29 at global route, 96 in the ECO)
   * - static IR drop, VDD and VSS
     - 0.069% and 0.065%
     - 0.033% worst rail

Changed
-------

* Clock trees: buffers sized for their load (specification, Power). The
  settings were judged at the clock tree stage on 1.2's and 1.3's placements
  (run r14).
* Clock gates: 18 register groups that hold on most edges are gated
  (specification, Clock gates). Each register keeps its own enable, so the
  function does not depend on a gate, and two registers that loaded on every
  edge load only when their value is used.
* Spare cells: the spare flip-flops hang on existing ``core_clk`` leaves and
  each cluster gains a spare clock gate, tied off whole, for a later change
  that adds a gated register group. 21 cells a cluster, 1,155 in all.
* Revision field: ``INFO.REVISION`` comes from identification cells, one
  Via2 a bit (specification, Revision field). ``make revision-trial`` flipped
  a bit on the routed database and changed the Via2 mask only (run r15).
* Flow: timing repair in ``func`` with ``scan_en`` held at 0, hold repair in
  shift and capture in their own modes, electrical repair also with
  ``scan_en`` free; power recovery at the clock tree stage; no buffers on
  the unused SRAM outputs ``A_DOUT[31:24]``; clock nets over eight loads
  split.
* Release 1.2 stays buildable: ``make release-1.2`` rebuilds it from its
  commit and found both sha256 (run r13).
* Power table: ``scripts/power_table.py`` breaks sign-off's power down by
  group, unit and cell kind and compares two runs (``make power-compare``).
* The 1.2 metal-change stage and its patch left the working tree with the
  base layers they applied to; ``make release-1.2`` builds 1.2 from its own
  commit.

The setup slack fell from +0.673 to +0.309 ns, spent on power: the smaller
clock buffers lengthen the trees, registers behind gates see the gate's
delay, and power recovery sized cells down. The clock spread at the registers
at slow is 1.0 ns (0.45 ns in 1.1), and the layout needed 404 hold buffers.

By cell kind (sign-off workload), the trees' ``sg13g2_buf_16`` went from 955
(12.84 mW) to 9 (0.14 mW), with 461 ``buf_8`` (2.55 mW) and 409 ``buf_4``
(1.18 mW) in their place, and the 246 dummy-load inverters are gone. The
result FIFO's flops went from 1.64 to 0.07 mW, the line sequencer's from 1.29
to 0.17 mW, the register file's from 0.33 to 0.05 mW and the basis memory's
unit from 0.84 to 0.38 mW. The spares went from 0.55 to 0.15 mW. The full
tables are in run r15.

Open and known limits
---------------------

* The kit's extra DRC rules ran on the 1.3 layout outside sign-off's
  release configuration: 862 rules, no marker, on the release build's GDS
  (run r16). The density rules were not
  checked, and the block carries no metal fill.
* Branch coverage is 91.0% (1.2: 99.4%), just over the bar of 90%: the hold
  arms of registers behind the new clock gates are reached only with a gate
  open in scan shift, and the locked testbench holds ``scan_en`` at 0.
* Three mutants survive and change no output (the README lists them); the
  locked testbench cannot take more tests.
* The clock spread at the registers is 1.0 ns at slow, and 404 hold buffers
  were needed. Sign-off's clock and hold checks pass; gated branches were
  not balanced more closely.
* The scan shift run gives the scan flops a model with a nonblocking update
  (run r15); shift hold is judged by sign-off's shift mode.
* Review findings Z1 and Z2, on how the next metal change routes and maps
  its patch, stay open for that change; the spare clock gates have not been
  used in a metal change.

Release 1.2
===========

Release 1.2 is a functional change in metal only on the base layers of
release 1.1. It adds ``STATUS.BASIS_REFUSED``, a sticky bit that records a
basis access refused with SLVERR, and ``INFO.REVISION``, which reads 1 (0 on
1.1), so that software can tell whether the bit exists. The change takes 13
of the 1.1 spares, in clusters 05 and 47, and changes nine masks: Metal1 to
Metal5 and Via1 to Via4. Every base layer, every cell and its place, the fill,
the clock-tree cells, the outline, the pins and the pin order are those of
1.1 (run r11).

The release is commit b136cda. ``make signoff`` from a clean checkout with
an empty ``build/`` gave SIGNOFF PASS in the functional, shift and capture
modes at every corner, with ``[frozen]`` keeping the base layers, and
``signoff run signoff/ttp.toml --release`` on the same build gave SIGNOFF
PASS. A run of its own with ``--record`` on that build wrote ``runs/signoff.csv``. The base that the flow rebuilds from the RTL of fcf8f77 has the sha256
of release 1.1 (``5924a1c6...``), and the 1.2 GDS has the sha256
``534f07e3b13c50bec9b58a50cb0e82b1190b4b92e06e5fb5b90d55298ad9ccd8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup at slow, functional
     - +0.673 ns
     - +0.673 ns
   * - hold at fast
     - +0.080 ns
     - +0.080 ns
   * - worst setup and hold through the changed nets
     - none
     - +3.397 ns and +0.107 ns
   * - power on the workload
     - 36.03 mW
     - 36.03 mW
   * - spares in use
     - 0
     - 13 of 1,045
   * - scan chain 7
     - 141 flops
     - 142 flops

Changed
-------

* Function: ``STATUS[3]`` ``BASIS_REFUSED``, sticky and write 1 to clear,
  set by a basis access that ends with SLVERR and reset by the core reset.
  ``INFO[7:4]`` ``REVISION`` = 1. The RTL changes for this function only, and
  the RTL of fcf8f77 stays the RTL of the base layers.
* Flow: the base is built in ``build/base`` from fcf8f77's RTL, and ``make
  gds-same`` holds its GDS to release 1.1's sha256. The stage ``6_change``
  applies the patch ``flow/metal_change.txt`` to the routed base and routes
  only the 36 nets that it changes. No cell is added, removed, resized or
  moved, and no timing repair runs.
* Checks: sign-off ``[frozen]`` keeps ``base_layers``, ``placement``,
  ``pins``, ``pin_order``, ``outline``, TopVia1 and TopMetal1, and ``equiv``
  proves the patched layout against the resynthesized RTL. ``make
  mask-diff`` compares the GDS with the base layer by layer and fails on any
  base-layer or cell difference. ``make spare-check`` holds the used spares to
  the patch and every unused spare to the plan, and a fourth planted fault
  (``spare_used_pin_on_tie``) fails it.
* Bench: the registers run checks the new bit on refused reads and writes,
  granted accesses, DECERR, the byte strobe and both resets, and a probe bound
  into the register file forces a refusal into the cycle of a clear.
* Views: the Liberty models were written again from the 1.2 layout. The
  abstract LEF is unchanged.

Release 1.1
===========

Release 1.1 prepares the base layers for a metal-only change. It adds 55
clusters of spare cells, times scan capture, writes the GDS without dates and
closes the layout again from placement (run r10). The RTL (commit fcf8f77),
the outline, the pins, the pin order and the SRAM floorplan are those of
release 1.0.1.

The release is commit ee344d9. ``make signoff`` from a clean checkout with an
empty ``build/`` gave SIGNOFF PASS in the functional, shift and capture modes
at every corner, and ``signoff run signoff/ttp.toml --release`` on the same
build gave SIGNOFF PASS. ``runs/signoff.csv`` was written by ``--record`` on
the working build of the same flow and matched the release build. The GDS of
both builds has the sha256 ``5924a1c6d85af3a50ca69d10e0508d155995aa3cd4e24e11f38580fd2fdbfe99``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - setup at slow, functional
     - +0.664 ns
     - +0.673 ns
   * - hold at fast
     - +0.062 ns
     - +0.080 ns
   * - power on the workload
     - 34.75 mW
     - 36.03 mW
   * - cell area
     - 658,611 um2
     - 677,296 um2
   * - standard cells without fill
     - 47,574
     - 48,694, of them 1,045 spares
   * - static IR drop, VDD and VSS
     - 0.055% and 0.049%
     - 0.069% and 0.065%

Power rose by 1.28 mW, almost all of it the clock power of the 110 spare
flip-flops (0.55 mW) and of the 31 clock leaf buffers that drive only them
(0.74 mW). Sign-off takes a register whose clock is tied off as
unconstrained, so the spare flip-flops sit on ``core_clk``'s tree.

Changed
-------

* Spare cells: 55 clusters of two inverters, two buffers, two NAND2, two
  NOR2, an AOI21, an OAI21, a MUX2, an XOR2 and two scan flip-flops, each with
  its own tie cells (specification, Spare cells). The flow stage
  ``3_2_spares`` places and fixes them after global placement. ``make
  spare-check`` holds the layout to the plan, and the planted faults
  ``spare_input_on_signal``, ``spare_input_floating`` and
  ``spare_cluster_missing`` fail it.
* Scan capture: ``constraints/capture.sdc``, the sign-off mode ``capture``,
  a ``[[crossing]]`` entry for the bypassed resets in capture, a hold pass in
  capture in the flow, ``ttp_capture.sdc`` among the views, and the
  chip-level trial times it.
* GDS: written without dates. ``make gds-same`` compares the file's sha256
  with ``runs/layout_digest.txt`` and fails on a dated file. The comparison
  with release 1.0's layout is retired with that layout.
* Flow: the global route keeps Metal3 out of a via's room over each signal
  pin, so that a chip route can drop a via onto any pin. The ECO takes the
  clock-balance buffers out in the database, clears the antenna repair's
  global-route wires from the changed nets ahead of the detailed router, and
  repairs hold with 0.08 ns of margin (0.09 ns on paths launched by
  ``ctrl_clk``).
* Views: rewritten from the 1.1 layout. The views check has 158 checks (152
  before), all passed, and the chip-level trial passed in all three modes.

Release 1.0.1
=============

Release 1.0.1 corrects the hand-off views of release 1.0, their scripts and
their documents. The RTL (commit fcf8f77), the flow and the layout are those
of release 1.0: the GDS equals 1.0's apart from the dates that the stream
writer stamps into it (digest without them ``043889e9...``, in
``runs/layout_digest.txt``, checked by ``make gds-same``).

The release is commit bf1c852. ``make signoff`` from a clean checkout with an
empty ``build/``, which now includes the GDS comparison, the views check and
the chip-level trial, gave SIGNOFF PASS, and ``signoff run signoff/ttp.toml
--release`` on the same build gave SIGNOFF PASS (31 checks passed; lock,
frozen and levels not applicable in the checkout). No figure moved, so
``runs/signoff.csv`` (run r06) stands and matched 15 of 15: setup +0.664 ns at
slow, hold +0.062 ns at fast, 34.8 mW, static IR drop 0.055% (VDD) and 0.049%
(VSS). Later commits change only documents, records and the printout of
``make ir-feeds``.

Views changed
-------------

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - ``ttp.lef``
     - Each signal pin carries its own metal up to its first via, and every
       obstruction stays the layer's minimum spacing away from the pins and
       straps, with room above each signal pin for a via pad. ``core_clk`` and
       ``ctrl_clk`` are ``USE CLOCK``.
   * - ``ttp_slow.spef``, ``ttp_fast.spef``
     - Capacitances scaled by 1.12 and 0.88 in the file, under
       ``*C_UNIT 1 PF``.
   * - ``ttp_slow.lib``, ``ttp_typ.lib``, ``ttp_fast.lib``
     - ``VDD`` and ``VSS`` as ``pg_pin`` with a ``voltage_map`` at the corner's
       voltage, related to every signal pin. Timing values within 0.01 ps of
       release 1.0's.
   * - ``ttp.v``
     - Without the 318,574 fill cells (47,579 instances). ``ttp_pg.v`` keeps
       every placed instance.

The integration notes now give every figure from the 1.0.1 build: the model
figures, the input hold requirements at each corner, the input diodes, the
views-check counts, the IR figures with three feeds and the insertion delays.

Checks added
------------

* ``make views-check`` lays the LEF over ``final.gds`` (every shape under an
  obstruction or a pin, no obstruction within spacing of a pin, room for a
  via), checks the SPEF unit and scale and sign-off's slack from the netlist
  and SPEF, the Liberty supply pins and their reading in Yosys, every input's
  arcs, and the instance counts of both netlists. All 152 checks passed.
* ``make chip-trial`` places the block in a chip from the views alone, feeds
  every strap from a TopMetal2 grid, routes every signal pin to a chip pin
  with OpenROAD's routers and times the chip in OpenSTA at slow and fast in
  both modes (run r08). It passed on the 1.0.1 views and fails on the 1.0
  LEF.
* Four planted faults hold these checks (``lef_pin_metal_dropped``,
  ``spef_unit_multiplier``, ``liberty_plain_supplies`` and
  ``one_obstruction_lef``).
* An extra bench of sign-off binds a probe into the reconstruction and checks
  the 7-cycle coefficient latency of every line on the RTL. It does not count
  at a release, and the mutant of an inverted coefficient load still survives
  sign-off's mutant run (design review, V7).

Known limitations
-----------------

The views carry the limitations listed in the integration notes (Hand-off
views, Limitations). The ones a chip team meets first are the large hold
requirement of the models at the input pins (up to 1.650 ns at slow), which
calls for the block's clock pins to be balanced with their insertion delay,
and the SDC views' port budgets, which refer to a register inside the block
and must be moved to the clock pin at chip level. Capture in scan mode has not
been timed.


Release 1.0
===========

``ttp`` finds the X-ray edge in each spectrometer line of 1,024 pixels after
removing the line's projection onto a learned background subspace, and it
reports the edge, the filter peak and the background coefficients as four
result words per line. It takes one line every 520 cycles of ``core_clk`` at
117 MHz and is set up over AXI4-Lite on ``ctrl_clk``, which is ``core_clk``
divided by two. The block is hardened flat on IHP SG13G2 with three background
components and five SRAMs, on a die of 1870.56 x 1338.12 um with all 194
signal pins on the south edge.

The release is commit 1543f80. Its layout is the database of run r06 (flow
at commit deee8fe, RTL at commit fcf8f77), which ``make signoff`` rebuilt
from a clean checkout of 1543f80 with an empty ``build/`` to the same layout.
The stream writer stamps the time into every structure of the GDS, so two
builds differ in those bytes only; release 1.0.1 compares the layouts without
them. Later commits change only documents and records.

Results
-------

The figures are from the release sign-off run (``signoff run
signoff/ttp.toml --release``) on the clean-checkout build. The slow corner is
1.08 V, 125 C and maximum RC with 5% OCV, and hold is taken at the fast
corner.

.. list-table:: Run r06
   :header-rows: 1

   * - Item
     - Result
   * - setup slack, slow corner
     - +0.664 ns
   * - hold slack, fast corner
     - +0.062 ns
   * - router violations
     - 0
   * - antenna nets
     - 0
   * - static IR drop, VDD and VSS (budget 3% per rail)
     - 0.055% and 0.049%, fed at a 200 um TopMetal2 grid
   * - power
     - 34.8 mW (sustained workload)
   * - kit's extra DRC rules, run once on the released layout
     - passed, 0 markers (117 minutes, run r07)
   * - sign-off verdict
     - SIGNOFF PASS (31 checks passed; lock, frozen and levels not
       applicable in the checkout, lock passing in the repository)

No miss is listed at sign-off: ``signoff/pending`` is empty.

Throughput (one line per 520 cycles, 44 lines with every word checked) and
the coefficient latency (7 cycles) were met on the RTL and on the routed
netlist of the release build (``make throughput``, ``make latency``).

Views
-----

The views are built from the run r06 database by ``make views`` into
``build/flow/views/``. The abstract LEF and the three Liberty models are also
committed in ``views/``, and sign-off holds them equal to the rebuilt ones. The integration notes (Hand-off views) describe how
each is made and what it leaves out.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``ttp.gds``
   * - abstract
     - ``ttp.lef``
   * - timing models
     - ``ttp_slow.lib``, ``ttp_typ.lib``, ``ttp_fast.lib``
   * - parasitics
     - ``ttp_slow.spef``, ``ttp_typ.spef``, ``ttp_fast.spef``
   * - netlists
     - ``ttp.v``, ``ttp_pg.v`` (with supply connections)
   * - constraints
     - ``ttp_func.sdc``, ``ttp_shift.sdc``
   * - pin order
     - ``ttp_pins.txt``

``make views-check`` reads every view back with the tool that an integrator
would use and compares it with the database. The GDS must equal the flow's
own stream and carry a pin shape and a label on every LEF pin. The LEF pins
must equal the DEF's. Each timing model must agree with the block's own setup,
hold and clock-to-output timing at 19 ports within 5 ps or 1%. Each SPEF must
carry its corner's capacitance scale. The netlists must link in ``sta`` and
read in Yosys. The written SDC must give the committed SDC's slacks, and the
pin order must match the LEF from west to east. Any failure, missing file or
reader warning fails the check. On the released database all 131 checks passed, as on run r03.

Known limitations
-----------------

The views carry the limitations listed in the integration notes (Hand-off
views, Limitations). The ones a chip team meets first are the large hold
requirement of the models at the input pins, which calls for the block's clock
pins to be balanced with their insertion delay, and the ``*C_UNIT`` scale of
the slow and fast SPEF, which a strict reader may refuse. Capture in scan mode
has not been timed.
