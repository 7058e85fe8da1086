=============================================
Timing-tool processor: integration notes
=============================================

``ttp`` is a flat hard block for the readout backbone of the detector chip,
built on IHP SG13G2. It takes the pixel stream from the front-end ADCs beside
it, sends four result words per line to the serializer and is set up over
AXI4-Lite from the slow-control block. The die is 1870.56 x 1338.12 um and
contains five SRAMs. The block has one supply pair, and all 194 signal pins are
on its south edge. Its ports, registers and reset behaviour are given in the
interface specification. These notes cover what the chip has to provide around
them.

The corners named below are slow (1.08 V, 125 C, maximum RC), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC). Timing includes 5% OCV.

The figures of these notes come from run r24, the release 1.4.3 build, and
a table that gives another release or run names it. It is a clean clone of commit 3d82a00 built with an empty ``build/``
(``make final views``), whose GDS has the sha256
``adcab81a2d787cfb7439012704e69559fecccab5116702621dd0fc98d9daebaf``.
A working build of the same flow inputs gave the same GDS. Tables of what
this release cannot change (pins, straps, scan chains) still name run r22,
whose floorplan, placement and scan chains 1.4.3 keeps.
``signoff run signoff/ttp.toml --record`` on the working build wrote the
record of run r24 (commit e586b43). On the clean clone at that commit
``signoff run signoff/ttp.toml --release`` gave SIGNOFF PASS with 32 checks
passed (``frozen`` and ``levels`` not applicable), and the views, their
check, the chip-level trial and the own scripts passed there and on the
working build. The power goal is met at 24.808 mW against 25.0 mW. Sign-off
leaves the kit's extra DRC rules out for a block of this size; their own run
on this GDS was started and had not finished when these notes were written.
``make clock-report``, ``make ir-feeds``, ``make revision-trial`` and the
operating window's power and IR ran on the working build.

Release 1.4.3
=============

Release 1.4.3 keeps the RTL of release 1.4.1, which mends two faults of
release 1.4, and the 1.4.1 layout up to the clock trees. From the global
route on the layout is new: every SRAM signal input and every cell input
that an SRAM output drives has an antenna diode beside its pin, since the
1.4.2 GDS broke the antenna rule at four SRAM inputs once the SRAMs' own
gates and wire are counted (release notes). The clock ECO of 1.4.2 runs on
the new routing. For the chip, the outline, pins, pin order, supply straps,
register map and function are those of 1.4, and ``INFO`` still reads
0x0000_0013. The two mends of 1.4.1 are:

* A W1C clear of ``STATUS.FRAMING_ERROR`` or ``STATUS.RESULT_OVERFLOW`` now
  acts on the first of the two core edges of the clear pulse, so an event at
  either edge leaves the bit set (interface specification, Where requests
  meet).
* The AXI4-Lite slave takes a request only with its valids high at the
  handshake edge. A request that the master withdraws in its own reset is
  neither carried out nor answered.

What changes for the chip against 1.4.2:

* A mask set. The layout is new from the global route, so a chip that holds
  1.4.2 or an earlier block needs every mask again.
* Timing models and abstract. The Liberty models, the parasitics and the
  abstract LEF were written again from the new layout. Every pin shape and
  strap is that of 1.4. Only the Metal2 wire that each pin carries into the
  block follows the new routing (Hand-off views).
* Figures. Power, clock arrivals, slacks and IR drop are those of the new
  layout, as measured in run r24 and given below. The spread of ``core_clk``
  at the registers is 0.303 ns at slow, within the 0.5 ns target
  (Insertion delay).

What 1.4 changed from 1.3 still holds:

* Clocks. ``core_clk`` runs at 130 MHz and ``ctrl_clk`` at 65 MHz (Clocks).
  The external delays at the ports are those of 1.3, so the chip's part of
  each port budget stays the same and the block keeps less inside (Port
  budgets).
* Power. The block draws 24.81 mW on the sign-off workload (24.81 mW in
  1.4.2, 24.89 mW in 1.4, 22.25 mW in 1.3 at 117 MHz) and 58.90 mW while the
  line stream runs (58.88 mW in 1.4.2, 59.02 mW in 1.4, 52.34 mW in 1.3).
  The second figure is the one for the chip's power budget while the
  detector takes data. It is sign-off's power over the window of the workload run from the first line's first beat to the
  last word of the last result group (``signoff/ttp_operating.toml``, 142.09
  to 242.22 us, the same window as in 1.4). Outside that window, with the
  stream idle and only register traffic, the block draws about 2.0 mW, the
  workload's energy less the window's over the remaining 149 us (about
  2.0 mW in 1.4 and 2.1 mW in 1.3).
* Clock arrivals. The clock tree stage balances the gated and free branches
  of ``core_clk`` to one mean, a clock ECO on the routed database holds
  its leaves within about 0.15 ns of the registers' median at slow (from
  1.4.2; 0.153 ns on the 1.4.3 layout), and
  the SRAM clocks run about 1.2 ns ahead of the registers at slow (Insertion
  delay). The chip balances to the mean
  arrival, as before.

The table gives sign-off's power by group at the typical corner, for 1.3 from
run r18 (``make release-1.3``), for 1.4 from run r21 and for 1.4.3 from run
r24, each release on its own workload and window. The 1.4.3 workload figures
are those of the ``--record`` run of the working build, split into groups by
``scripts/power_table.py`` (``make power-table``). The 1.4.3 operating
figures are ``signoff run signoff/ttp_operating.toml --only power`` on the
same build (``make operating-power``, ``make operating-table``). Against
1.4.2 (run r23, 24.806 and 58.883 mW) the workload rose by 0.002 mW and the
line stream by 0.016 mW.

.. list-table:: Power by group, mW (sign-off, typical corner, runs r18, r21 and r24; 1.4.3 to the uW)
   :header-rows: 1

   * - Group
     - Workload 1.3
     - Workload 1.4
     - Workload 1.4.3
     - Operating 1.3
     - Operating 1.4
     - Operating 1.4.3
   * - clock trees and gates
     - 3.89
     - 4.34
     - 4.256
     - 6.99
     - 8.21
     - 8.145
   * - flip-flops
     - 5.35
     - 6.45
     - 6.465
     - 11.63
     - 14.13
     - 14.119
   * - logic
     - 3.30
     - 3.32
     - 3.304
     - 7.84
     - 7.91
     - 7.866
   * - SRAMs
     - 9.70
     - 10.78
     - 10.782
     - 25.88
     - 28.77
     - 28.769
   * - total
     - 22.25
     - 24.89
     - 24.808
     - 52.34
     - 59.02
     - 58.899


Clocks
======

``core_clk`` runs at 130 MHz (7.692 ns). ``ctrl_clk`` must be ``core_clk``
divided by two in the chip's clock block (65 MHz, 15.384 ns) with a 50% duty
cycle, so that every rising edge of ``ctrl_clk`` coincides with a rising edge
of ``core_clk``. The block times every path between the two clocks as a
single-cycle path and has no synchronizers between them.

The rising edges of the two clocks must reach the block's clock pins within
0.2 ns of each other at every corner. The constraints add this 0.2 ns to the
uncertainty of the paths between the clocks and allow nothing more. A larger
offset shows up first as hold violations on short paths from one domain to the
other. Inside the block ``ctrl_clk`` is balanced to ``core_clk`` (Insertion
delay).

Insertion delay
---------------

Both clock trees are deep (about 0.9 to 2.9 ns at the registers, depending
on the corner). The chip's clock tree must treat each clock pin of the block
as a sink with the block's mean register arrival as its insertion delay, so
that the block's registers see a clock edge at the same time as the
backbone's registers. The port budgets count from that edge. If the chip
balances only to the pins, the backbone's short paths into the block will fail
hold by about the insertion delay.

The table is ``make clock-report`` on the layout of run r24, on the extracted
parasitics scaled per corner as in sign-off. The register rows count the
registers only, and the 3,282 registers of ``core_clk`` include the 110 spare
flip-flops. The eight SRAM clock pins are fed early on purpose, about 1.2 ns
ahead of the registers at slow (0.75 ns at typical, 0.48 ns at fast), to give
the SRAM reads time within the 7.692 ns period. They need nothing from the
chip.

The spread of ``core_clk`` at slow is 0.303 ns (2.304 to 2.607 ns), within
the target of 0.5 ns (1.4.2: 0.295 ns, 1.4: 0.451 ns, 1.3: 1.0 ns). The clock tree stage
balances the leaves on placement estimates, and a clock ECO on the routed
database moves every leaf whose extracted arrival lies more than 0.15 ns
from the registers' median at slow; on this layout it stopped after its
three rounds with leaves up to 0.153 ns after the median. The registers on port paths stay within sign-off's bound of
0.5 ns from the mean, so the port budgets hold. At slow, sign-off's ``clocks``
check found the 155 port registers of ``core_clk`` within 0.134 ns of the mean
and the 88 of ``ctrl_clk`` within 0.060 ns.

.. list-table:: Clock arrival, run r24 (release 1.4.3, ``make clock-report``, ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - slow
     - ``core_clk``
     - registers
     - 3,282
     - 2.304
     - 2.461
     - 2.607
   * - slow
     - ``core_clk``
     - SRAM clock pins
     - 8
     - 0.949
     - 1.244
     - 1.408
   * - slow
     - ``ctrl_clk``
     - registers
     - 142
     - 2.398
     - 2.459
     - 2.495
   * - typical
     - ``core_clk``
     - registers
     - 3,282
     - 1.412
     - 1.518
     - 1.607
   * - typical
     - ``core_clk``
     - SRAM clock pins
     - 8
     - 0.603
     - 0.772
     - 0.861
   * - typical
     - ``ctrl_clk``
     - registers
     - 142
     - 1.485
     - 1.527
     - 1.551
   * - fast
     - ``core_clk``
     - registers
     - 3,282
     - 0.913
     - 0.991
     - 1.054
   * - fast
     - ``core_clk``
     - SRAM clock pins
     - 8
     - 0.411
     - 0.508
     - 0.555
   * - fast
     - ``ctrl_clk``
     - registers
     - 142
     - 1.002
     - 1.025
     - 1.042

The mean register arrival of ``core_clk`` minus that of ``ctrl_clk`` is
0.002 ns at slow, -0.009 ns at typical and -0.034 ns at fast, so the offset at
the pins is in effect the offset at the registers. The trees hold 3
``sg13g2_buf_16``, 423 ``sg13g2_buf_8``, 420 ``sg13g2_buf_4``, 42
``sg13g2_buf_2`` and 9 ``sg13g2_buf_1`` on ``core_clk`` and 37
``sg13g2_buf_8``, 12 ``sg13g2_buf_4`` and one ``sg13g2_buf_1`` on
``ctrl_clk``, with 20 clock gates (17 and 3). ``core_clk`` also holds nine
delay cells (five ``sg13g2_dlygate4sd1_1``, two ``sg13g2_dlygate4sd2_1`` and
two ``sg13g2_dlygate4sd3_1``); the clock ECO added four of the
``sg13g2_dlygate4sd1_1`` and five of the ``sg13g2_buf_1`` and removed two
``sg13g2_buf_8`` that its new feeds left without a load. The layout holds
349 hold buffers: 178 from the clock tree stage, 104 from the global route
and 67 from the ECO, none from the clock ECO.

The Liberty models carry the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, for the chip's clock
tree builder. Their timing arcs already include the block's tree, and OpenSTA
does not add the insertion delay again (see Using the timing models).


Resets
======

``core_rst_n`` and ``ctrl_rst_n`` are active low and may be asserted and
released asynchronously, because each is synchronized inside the block by a
two-flop synchronizer on its own clock. They can be used alone or together, in
any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Receiver that must be reset with it
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles (30.8 ns)
     - result receiver (the serializer's input)
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - 4 cycles (61.5 ns)
     - AXI4-Lite master

The receivers follow the block's resets for these reasons:

* A core reset can cut a group short before ``res_tlast``, and the block does
  not repeat the words that already left.
* A transaction in flight at a control reset gets no response. A master that
  is not reset with ``ctrl_rst_n`` must treat such a transaction as lost.

The pixel source needs no reset. Beats that arrive during a core reset, and
the rest of a line cut short by one, are ignored.


Port budgets
============

The block was closed against the external delays below at the slow corner,
with a minimum delay of 0 ns on every port. A budget is the time allowed
outside the block, counted from the rising edge of the port's clock as it
arrives at the block's registers. The constraints take that edge at the
register nearest the clock's mean arrival, so with the clock pins balanced as
described in Clocks, a budget counts from the backbone's own clock edge. Every
input was driven by ``sg13g2_buf_4`` and every output loaded with 20 fF. The
external delays are those of release 1.3. At 130 MHz the block keeps the
rest of the period less the uncertainty, which is the last column and is
derived in the specification (Budgets).

.. list-table:: Functional mode at 130 MHz, constraints of releases 1.4 to 1.4.3
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget outside (ns)
     - Left inside (ns)
   * - ``px_valid``, ``px_sol``, ``px_xoff``, ``px_data``
     - ``core_clk``
     - in
     - 3.4
     - 4.04
   * - ``res_tready``
     - ``core_clk``
     - in
     - 3.8
     - 3.64
   * - ``res_tvalid``, ``res_tlast``, ``res_tdata``
     - ``core_clk``
     - out
     - 3.8
     - 3.64
   * - ``axil_*`` inputs
     - ``ctrl_clk``
     - in
     - 8.5
     - 6.38
   * - ``axil_*`` outputs
     - ``ctrl_clk``
     - out
     - 8.5
     - 6.38
   * - ``core_rst_n``
     - ``core_clk``
     - in
     - 3.846 (half period)
     - 3.60
   * - ``ctrl_rst_n``
     - ``ctrl_clk``
     - in
     - 7.692 (half period)
     - 7.19
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - ``core_clk``
     - in
     - 3.846
     - 3.60
   * - ``scan_out[6:0]``
     - ``core_clk``
     - out
     - 3.846
     - 3.60
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ctrl_clk``
     - in, out
     - 7.692
     - 7.19

Sign-off of run r24 met every port at every corner. Its slack items name the
worst output path of each corner and the worst path overall, but give no
separate item for inputs. At slow the worst output setup slack is 0.831 ns
(``scan_out[6]``) and the worst output hold slack 0.372 ns (``res_tdata[0]``).
The output hold slack falls to 0.220 ns at typical and to 0.127 ns at fast, on
the same port. The worst setup path of the block starts at an input only at
typical and fast (``res_tready``, 1.799 and 2.469 ns). At slow it lies inside
the block (0.113 ns). Slacks of the pixel and AXI4-Lite inputs on their own
are not in the sign-off report, and we give none here.

``scan_en`` and ``scan_mode`` must be held at 0 in functional mode. The
functional constraints hold them there by case analysis and still give the
scan ports the budgets above. In shift and capture every port has 10 ns
outside the block, in and out, at the tester's 40 ns period.


Supply
======

The block's supply pins are its TopMetal1 straps. They are 3.6 um wide and run
north to south over the whole height of the die, with VDD and VSS alternating
37.8 um apart. The SRAM array supply is joined to ``VDD`` inside the block.
The block uses nothing on TopMetal2, so the chip's grid is free to run across
it.

.. list-table:: TopMetal1 supply straps, abstract LEF of run r22, unchanged since release 1.1 (x of the strap centre)
   :header-rows: 1

   * - Net
     - Straps
     - Westmost (um)
     - Eastmost (um)
     - Pitch (um)
   * - ``VSS``
     - 25
     - 23.2
     - 1837.6
     - 75.6
   * - ``VDD``
     - 24
     - 61.0
     - 1799.8
     - 75.6

The chip's TopMetal2 grid must cross every one of these straps and connect to
it wherever a TopMetal2 strap of the same net crosses. The IR figures of the
block assume TopMetal2 straps running east to west, each net every 200 um,
with VDD from y = 50 um and VSS from y = 150 um above the block's south edge.
That gives 7 VDD rows and 6 VSS rows, or 168 VDD and 150 VSS feed points, and
sign-off's IR check feeds the block at exactly these points. A finer grid can
only help. A coarser one must be checked again, because the drop grows with
the pitch, as the table shows. Each row is sign-off's ``ir`` check alone on the
build of run r24 (GDS ``adcab81a...``), run by ``make ir-feeds`` with that
feed and the power of the sign-off workload. The 600 um grid puts VDD at
150 um and VSS at 450 um above the south edge (48 and 50 feed points).

.. list-table:: Static IR drop with different feeds, run r24 (``make ir-feeds``, sign-off workload, release 1.4 from run r21 in brackets)
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - TopMetal2 crossings, each net every 200 um
     - 0.035% (0.418 mV) [0.040%]
     - 0.052% (0.625 mV) [0.048%]
   * - every strap fed along its whole length
     - 0.034% (0.412 mV) [0.040%]
     - 0.049% (0.586 mV) [0.045%]
   * - TopMetal2 crossings, each net every 600 um
     - 0.063% (0.759 mV) [0.062%]
     - 0.075% (0.899 mV) [0.071%]

The block draws about the same as 1.4 on the sign-off workload (24.81 mW
against 24.89 mW), and every drop is within 0.006 percentage points of 1.4's.
The worst points are clock tree delay cells (``delaybuf_41_core_clk`` for
VSS, ``clock_delay_616527`` for VDD) and, for VDD with the 600 um feed, the
basis 0 SRAM.

The static IR budget is 3% per rail (36 mV at 1.2 V). The block's part, from
its TopMetal1 straps down to the cells with the 200 um feed above, is given
for two loads. Sign-off's ``ir`` check takes the power of the whole workload
run (24.8 mW), which is the first row of the table. While the line stream runs
the block draws 58.9 mW (release 1.4.3), and the ``ir`` check of the operating
configuration gives the drop at that power with the same 200 um feed. The
chip must allow for the operating figure, and what is left of the 3% is its
share for its grid down to the block's straps.

.. list-table:: Static IR drop at the 200 um feed, run r24
   :header-rows: 1

   * - Load
     - Power (mW)
     - VDD
     - VSS
   * - sign-off workload (``make ir-feeds``)
     - 24.81
     - 0.035% (0.418 mV)
     - 0.052% (0.625 mV)
   * - line stream (``signoff/ttp_operating.toml``)
     - 58.90
     - 0.046% (0.548 mV)
     - 0.063% (0.760 mV)

With both loads the worst point of VSS is ``delaybuf_41_core_clk``, a delay
buffer of ``core_clk``, and that of VDD a delay cell of the clock trees
(``clock_delay_616527`` with the workload, ``clock_delay_116522`` with the
line stream). The line stream's figures are ``signoff run
signoff/ttp_operating.toml --only power,ir`` on the working build. The other
two feeds were run with the workload's power only.


Placement and keep-outs
=======================

The block is placed with its south edge facing the backbone and needs no
keep-out beyond its die. The abstract LEF obstructs every layer from Metal1 to
TopMetal1 from x = 9.6 to 1860.96 um and over the full height, except a
corridor of the layer's minimum spacing around each pin and its own metal, and
nothing on TopMetal2. On Metal2 the corridors open the south edge to each pin,
and on Metal3 the obstruction also leaves 0.775 um around each signal pin for
a via. On TopMetal1 the 49 supply straps stand in 1.64 um gaps of the
obstruction. The 9.6 um strips at the west and east ends of the die are not
obstructed and hold no metal. Only the wells at the row ends reach 0.24 um into
them. These figures come from the abstract LEF of run r22 and its check
against ``final.gds`` (see Hand-off views), which found every shape from
Metal1 to TopMetal1 under an obstruction or a pin. The reach of the wells was
measured on the GDS of release 1.1, and the rows have not moved since. The
chip-level trial of run r08 placed the block 50.4 um above a row of chip
pins. With its south edge inside a global-routing cell (40.32 um, against the
router's 7.2 um cells) the global route overflowed at the pin corridors, so
the block's edge should lie on a cell boundary of the chip's global router.


Pin order
=========

The 194 signal pins lie on Metal2 along the south edge at a 9.12 um pitch,
from x = 14.40 to 1774.56 um (abstract LEF of run r22, with every pin shape
and strap as in release 1.0.1). Each pin is 0.2 um wide and reaches 1 um into
the block. No pins are on the north, west or east edges. From west to east
the groups are:

.. list-table:: Signal pin groups, abstract LEF of run r22
   :header-rows: 1

   * - Group
     - Pins
     - First pin x (um)
     - Last pin x (um)
   * - pixel stream (``px_``)
     - 27
     - 14.40
     - 251.52
   * - result stream (``res_``)
     - 35
     - 260.64
     - 570.72
   * - AXI4-Lite (``axil_``)
     - 110
     - 579.84
     - 1573.92
   * - clocks, resets and scan
     - 22
     - 1583.04
     - 1774.56

Within a group the ports follow the Ports table of the interface
specification. A bus is laid out in the order its range is written in the pin
order file, which writes every bus from its top bit, so the top bit of each
bus is the westmost. For example ``px_data[23]`` is at x = 41.76 um and
``px_data[0]`` at 251.52 um. This is the order of the backbone, so the block's
south edge can face it directly. The pin order file and the abstract LEF give
every position.


Software
========

The SRAMs are not cleared by any reset, and a scan test can overwrite them.
After power-up or a scan test, software must load the whole basis with
``ENABLE`` clear before it sets ``ENABLE``.

A basis load that meets a running pass gets SLVERR on the refused words. From
release 1.2 on, ``STATUS.BASIS_REFUSED`` records any such refusal, so a loader
can check one bit after the whole load instead of every response, and clear
it by writing 1. Check ``INFO.REVISION`` first: on 1.1 the bit reads 0
always.

The basis is long-lived state with no error correction. To check or reload it,
software clears ``ENABLE``, waits for ``STATUS.IDLE``, reads it back or writes
it, and sets ``ENABLE`` again. While ``ENABLE`` is set, basis accesses are
served only between passes and otherwise end with SLVERR.

Settings written while a line arrives apply from the next line. A setting for
line n+1 must therefore have its write response before line n+1's ``px_sol``.


Scan and memory test
====================

Scan was inserted by the flow into eight chains, which hold all 3,314 flops
of the 1.4.1 design, ``STATUS.BASIS_REFUSED`` among them on chain 7. The 110
spare flip-flops are on no chain. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes the two clocks. The table is ``make
scan-shift`` on the routed database of run r22, which traced every chain and
shifted a pattern through each without a lost bit (SCAN PASS). The chain file
of the flow (``scan_chains.txt``) and the floorplan check give the same
lengths.

.. list-table:: Scan chains, run r22 (``make scan-shift``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 5
     - ``core_clk``
     - 454
   * - 6
     - ``core_clk``
     - 448
   * - 7
     - ``ctrl_clk``
     - 142

For shifting, ``scan_en`` and ``scan_mode`` are both 1, and the tester drives
both clock pins at 25 MHz (40 ns) in phase. ``scan_en`` selects the scan input
of every flop and holds both clock gates open through their test enable.
``scan_mode`` bypasses the two reset synchronizers, so that each reset pin
reaches its domain's flops directly and the tester controls the resets.

For capture, ``scan_en`` is 0 and ``scan_mode`` stays 1, with both clocks
again at 25 MHz in phase. Every flop loads its functional input, the clock
gates follow their functional enables, and each reset pin reaches the
synchronous reset of every flop of its clock through the bypass, as data
timed from the tester. Capture is signed off at every corner with the same
10 ns tester budget at every port (``ttp_capture.sdc``).

The SRAMs are not on the chains. Shifting can toggle their enables, so the
basis must be loaded again after a scan test (see Software).

SRAM test pins
--------------

The SRAM test pins do not reach the block's boundary. They are tied in the
wrappers ``sram_sp_512x32`` and ``sram_tp_512x32``, and the flow gives each
tied pin its own tie cell.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - SRAMs
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - all five
   * - ``B_BIST_EN``, ``B_BIST_CLK``, ``B_BIST_MEN``, ``B_BIST_WEN``,
       ``B_BIST_REN``, ``B_BIST_ADDR``, ``B_BIST_DIN``, ``B_BIST_BM``
     - 0
     - the three basis SRAMs
   * - ``A_DLY``
     - 1
     - all five
   * - ``B_DLY``
     - 1
     - the three basis SRAMs

With ``*_BIST_EN`` low every port takes its functional inputs, and the chip
has no BIST access to the SRAMs. The delay setting ``*_DLY`` is tied to 1
because the SRAM datasheet of the kit requires it (Macro Interface Signal
List). The basis SRAMs can be written and read back over AXI4-Lite through
port B, and the spectrum SRAMs can be exercised only by sending lines and
checking the result groups.


Spare cells
===========

The base layers hold 55 clusters of spare cells for a metal-only change.
Every cluster has two inverters, two buffers, two NAND2, two NOR2, an AOI21,
an OAI21, a MUX2, an XOR2, a clock gate and two scan flip-flops, with their
inputs on tie cells of their own cluster and their outputs open. Their
instances are named ``spare_cCC_KIND_I``. The specification (Spare cells)
gives the plan, the positions, the layers that a change may use and how a
spare flip-flop or the clock gate is taken into use. From release 1.3 the
spare flip-flops hang on existing ``core_clk`` leaves, mostly behind the
design's clock gates, and are held in reset, so they draw little clock power.
The spare clock gate is tied off whole. No spare is on a scan chain, and the
views carry them as ordinary cells. None is in use in release 1.4.3, and
``make spare-check`` on run r24 found all 1,155 spares of the 55 clusters on
their plan, with the 110 spare flip-flops on 88 leaves of ``core_clk``, 83 of
them behind a clock gate of the design. The check follows the clock trees
through delay cells since commit ba3c582.


Hand-off views
==============

We build the views from the routed database with ``make views``, which writes
them to ``build/flow/views/``. Each corner gets its own OpenROAD session that
reads only that corner's Liberty files and parasitics, so a fast-corner view
never carries slow delays. ``make views-check`` then reads every view back
with the tool that an integrator would use and compares it with the database
it came from, and ``make chip-trial`` places, feeds, routes and times the
block at chip level from the views alone. The abstract LEF and the three
Liberty models are also committed in ``views/``, and sign-off holds them
equal to the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 16 26 29 29

   * - View
     - Files
     - Made by
     - Checked against
   * - Layout
     - ``ttp.gds``
     - a copy of the flow's ``final.gds``, which already contains the
       standard-cell and SRAM layouts
     - ``final.gds`` byte for byte, its cell list, and a pin shape and a label
       on every DEF pin
   * - Abstract
     - ``ttp.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then
       ``scripts/abstract_lef.py``, which adds each pin's own metal and cuts
       the obstructions back around the pins
     - the DEF's pins, every shape of ``final.gds``, the spacing to each pin,
       room for a via above each signal pin, ``read_lef`` in OpenROAD, and
       the chip-level trial
   * - Timing models
     - ``ttp_slow.lib``, ``ttp_typ.lib``, ``ttp_fast.lib``
     - ``write_timing_model``, one session per corner, with no driving cell on
       the inputs, then supply pins added
     - the block's own setup, hold and clock-to-output timing at 19 ports,
       the arcs of every constrained input, the supply pins, and
       ``read_liberty`` in ``sta`` and Yosys
   * - Parasitics
     - ``ttp_slow.spef``, ``ttp_typ.spef``, ``ttp_fast.spef``
     - extraction as in sign-off, with every capacitance scaled for the
       corner
     - the unit line, the typical file times the corner's scale, and
       sign-off's slack from ``sta`` on the netlist
   * - Netlists
     - ``ttp.v``, and ``ttp_pg.v`` with supply connections
     - ``write_verilog -remove_cells`` with the fill and decap cells, and
       ``write_verilog -include_pwr_gnd``
     - the DEF's instance count, ``link_design`` in ``sta`` and
       ``read_verilog`` in Yosys
   * - Constraints
     - ``ttp_func.sdc``, ``ttp_shift.sdc``, ``ttp_capture.sdc``
     - ``write_sdc`` after reading the mode's SDC, one session per mode
     - the committed SDC's slacks, and ``read_sdc`` in ``sta`` at every corner
   * - Pin order
     - ``ttp_pins.txt``
     - a copy of the pin order file
     - the LEF's signal pins from west to east

How the views are made
----------------------

The abstract starts from OpenROAD's ``write_abstract_lef``, which covers each
layer from Metal1 to TopMetal1 with one rectangle. ``scripts/abstract_lef.py``
then reads ``final.gds`` and gives each signal pin the metal of its own net
that touches it on the pin's layer, that is the Metal2 wire from the pin up to
its first via. In run r24, as in run r22, that wire reaches 9.4 um or less
into the block for 111 of the 194 signal pins, and at most 32.1 um, at
``core_clk`` (counted from the LEF's rectangles). Every
obstruction keeps the layer's extent but stays the layer's minimum spacing
away from each pin and strap (0.21 um on Metal2, 1.64 um on TopMetal1). On
Metal3 it also leaves room above each signal pin for the largest pad of the
kit's default vias and its spacing (0.775 um around the pin), so a chip router
can land a via on the pin. Where the spacing corridor reaches past another
net's metal at a corner, that metal is obstructed again. Nothing is drawn on
TopMetal2. ``core_clk`` and ``ctrl_clk`` are ``USE CLOCK``.

The parasitics are extracted with the platform's rules and the cut
resistances of the technology LEF, the way sign-off extracts them. Sign-off
times the slow corner with maximum RC and the fast corner with minimum RC, so
every capacitance of the slow file is the typical one times 1.12, and of the
fast file times 0.88, written with six significant digits. All three files use
``*C_UNIT 1 PF``, and apart from the capacitances they are identical.

Each corner session reads the functional SDC with the clock tree marked as
built, removes the driving cell from every input and writes the timing model.
The model's arcs then start at the block's own pins, and the integrator's tool
adds the delay of its own driver. OpenSTA keeps a driving cell under
``set_drive 0``, so we give every input an empty driving cell instead and stop
if any input still has a slew. ``write_timing_model`` sets the SDC's port
delays, loads and derates aside, so the model holds the block's delays without
on-chip variation. The session then replaces the model writer's plain
``VDD`` and ``VSS`` pins by ``pg_pin`` entries (primary power and ground), adds
a ``voltage_map`` at the corner's voltage (1.08, 1.20 and 1.32 V) and relates
every signal pin to both.

The models describe functional mode. ``scan_en`` and ``scan_mode`` are held at
0 there, so those two pins have no arcs, and neither do the unused address
bits ``axil_araddr[1:0]`` and ``axil_awaddr[1:0]``. Shift mode has constraints
(``ttp_shift.sdc``) and so has capture (``ttp_capture.sdc``), but neither
has a model.

The SDC views are written by ``write_sdc`` in sessions that load the slow and
fast corners with their SPEF files, as the flow's own sessions do. Each port
budget refers by name (``-reference_pin``) to the clock pin of one register
per clock, chosen once for both corners, so any STA tool can read the files
together with ``ttp.v`` and the SPEF. Sign-off picks the register for each
corner, which is why the input ports' hold at fast can read a few ps better
with the SDC view than in sign-off (3.5 ps on the views of release 1.1).

The functional netlist ``ttp.v`` leaves out the 317,275 fill and decap cells
of run r24 and keeps its 1,656 antenna diodes, which are connected, so it
holds 50,761 instances. The supply netlist ``ttp_pg.v`` keeps every placed
instance (368,036).

Using the timing models
-----------------------

The setup, hold and clock-to-output arcs count from the edge at the block's
clock pin, so they include the block's clock tree. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin give
that insertion delay for the chip's clock tree builder, which can take each
clock pin as a sink with that delay. OpenSTA 3.1.0 does not add them to the
clock arrival at the pin, so a chip timed to the pin alone sees the hold
requirement of the model figures below in full.

These are the model's figures for a rising input or output against the rising
clock edge, with 20 fF on the outputs, from the views check of run r24 (the
``model_CORNER.log`` files of its work folder), and the clock tree arcs of
the clock pins (rising) as written in ``ttp_slow.lib``, ``ttp_typ.lib`` and
``ttp_fast.lib``.

.. list-table:: Model figures, run r24 (release 1.4.3, ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``px_data[0]`` setup
     - -1.200
     - -0.720
     - -0.448
   * - ``px_data[0]`` hold
     - 1.276
     - 0.763
     - 0.477
   * - ``res_tvalid`` clock to output
     - 2.986
     - 1.860
     - 1.236
   * - ``res_tdata[0]`` clock to output
     - 2.798
     - 1.740
     - 1.143
   * - ``axil_awaddr[2]`` setup
     - -1.264
     - -0.837
     - -0.601
   * - ``axil_awaddr[2]`` hold
     - 1.347
     - 0.885
     - 0.632
   * - ``axil_rdata[0]`` clock to output
     - 3.090
     - 1.911
     - 1.272
   * - ``core_clk`` clock tree path, min
     - 0.838
     - 0.540
     - 0.376
   * - ``core_clk`` clock tree path, max
     - 2.496
     - 1.544
     - 1.019
   * - ``ctrl_clk`` clock tree path, min
     - 2.362
     - 1.464
     - 0.990
   * - ``ctrl_clk`` clock tree path, max
     - 2.459
     - 1.530
     - 1.030

The setup figures are negative and the hold figures large because they are
measured against the edge at the clock pin, which the block's registers see
one clock tree later. Over all 103 inputs that have arcs, taking the larger of
the rising and falling input, the largest hold requirement is 1.799 ns at
slow (``axil_bready``), 1.118 ns at typical (``px_data[5]``) and 0.767 ns
at fast (``axil_wdata[31]``). The largest setup requirement is at
``px_valid``: 0.585, 0.302 and 0.148 ns.

How the views are checked
-------------------------

``make views-check`` runs ``scripts/check_views.py``, which prints one PASS or
FAIL line per check and exits non-zero on any failure. A missing file, a tool
that does not run, a warning or error from a reader, and a value that cannot
be read all count as failures. The logs of its tool sessions are kept in
``build/flow/views_check/``.

The abstract is checked against the layout it came from. On each layer from
Metal1 to TopMetal1, every shape of ``final.gds`` must lie under an
obstruction or a pin, no obstruction may come within the layer's minimum
spacing of a pin (measured as a Euclidean distance), every pin rectangle must
be drawn metal joined to the DEF's pin shape, and the Metal3 above each
signal pin must be clear of obstructions for a via pad and its spacing.

For the timing models we take the block's own timing in an OpenROAD session on
``final.odb`` with the view's SPEF and the written SDC, without port delays,
driving cells, loads and derates, because the model has none of them. Each
checked port gets a zero delay against its clock, and the setup, hold and
clock-to-output figures are formed the way ``write_timing_model`` forms them.
The model's figures come from ``sta`` on a wrapper netlist around the Liberty
cell, with propagated clocks and the same load. The two must agree within
5 ps or 1%, whichever is larger. The checked ports are ``px_valid``,
``px_sol``, ``px_data[0]``, ``px_data[23]``, ``res_tready``, ``res_tvalid``,
``res_tlast``, ``res_tdata[0]``, ``res_tdata[31]``, ``axil_awvalid``,
``axil_awaddr[2]``, ``axil_wdata[31]``, ``axil_arvalid``, ``axil_rready``,
``axil_awready``, ``axil_bvalid``, ``axil_rdata[0]``, ``axil_rdata[31]`` and
``axil_rvalid``. A second ``sta`` session on the model reads the setup and hold
of every input that the functional SDC constrains, and every one but the six
named above must have both.

The SPEF is checked by its unit line, by comparing every capacitance of the
slow and fast files with the typical one times the corner's scale, and by
timing ``ttp.v`` in ``sta`` with each corner's cells, SPEF and ``ttp_func.sdc``.
The worst setup slack at slow and the worst hold slack at fast must lie within
5 ps of sign-off's, as recorded in ``runs/signoff.csv``.

In ``make views-check`` on the working build of run r24, after ``--record``
had written the record of this layout, all 158 checks passed. The SPEF's
setup slack at slow (0.11328 ns) and hold slack at fast (0.03869 ns) matched
the recorded 0.113282 and 0.038677 ns to within 0.1 ps. The models agreed with
the block's own timing within 0.5 ps on all 174 figures (four-digit
figures), the largest difference being the clock to output of ``res_tlast``
at typical. The
written SDC files gave the same slack as the committed ones on the 160 worst
endpoints of each of the three modes (setup and hold, slow and fast). The
worst hold path is inside the block, so the reference register of the input
budgets (see How the views are made) does not show in it. The LEF's 196 pins
hold the DEF's 341 rectangles and 1,027 rectangles of the pins' own metal,
and the GDS has a pin shape (datatype 2) and a label (datatype 25) on each
DEF pin. Of the 50,761 instances of ``ttp.v``, no driver with a load lacks
parasitics, and 845 drivers have no wire and no load. They are the 825 open
outputs of the spare cells, 16 unused SRAM outputs and the four unused
address bits. Of the 111 inputs, 107 have an antenna diode on their net, and
the other four are the unused address bits, which reach no gate.

``make chip-trial`` builds a chip of 1951.2 x 1428.84 um around the block from
the LEF, the Liberty models, the netlist, the SPEF and the SDC views alone. A
row of 194 chip pins on Metal2 faces the block's south edge, each pin wired
straight to its block pin, and a TopMetal2 grid at the pitch of the Supply
section drops onto every strap of its own net. OpenROAD's global and detailed
routers route it, and ``sta`` times it on the block's models at slow and fast
in all three modes. Because the SDC views refer their budgets to registers
inside the block, the trial moves each reference to the block's clock pin with
that register's latency, measured on ``ttp.v`` and the SPEF. Path exceptions
that lie wholly inside the block, such as the update array's two-cycle
rounding path of release 1.4, are dropped, because the timing model already
holds them. On the views of run r24 (``make chip-trial`` on the working
build) it passed with no router violation, no open net, no wire within
spacing of an obstruction, 168 VDD and 150 VSS feeds with no strap unfed, and
a worst slack of 0.788 ns setup at slow and 0.125 ns hold at fast in the
functional mode (0.732 and 0.125 ns on the 1.4.2 views, run r23, 0.712 and
0.125 ns on the 1.4.1 views, run r22, 0.710 and 0.142 ns on the 1.4 views,
run r21, and 1.464 and 0.132 ns on the 1.1 views, run r10).
On the release 1.0 LEF its router reported no violation either, because it
ends each wire on an obstruction that covers the pin, and the trial failed on
its own spacing check of the wires against the obstructions.

The check does not compare ``ttp_pg.v`` with the GDS, which is left to
sign-off LVS, and it does not check the models' slew and capacitance limits.
The chip-level trial has no DRC or LVS of its own beyond the router's and its
spacing check, and no chip clock tree.

Limitations
-----------

* The models show a large hold requirement at the input pins (up to
  1.799 ns at slow, 1.118 ns at typical and 0.767 ns at fast in run r24),
  because the clock trees are deep. A chip that balances
  only to the block's clock pins will see hold violations there.
* The models contain no derates. The integrator applies their own OCV. At
  chip level the model's arcs read up to 0.2 ns better at the inputs than the
  block's derated netlist (run r08).
* OpenSTA does not apply the models' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs to the clock arrival (see Using the timing
  models).
* The SDC views name registers inside the block as the reference of each port
  budget. At chip level, where the block is a Liberty cell, the integrator must
  move the reference to the clock pin with that register's latency, as the
  chip-level trial does. The register is one per clock for all corners.
* The LEF has no antenna figures, because ``write_abstract_lef`` writes none.
  Each input that reaches a gate is protected inside the block by an antenna
  diode on its net (107 of the 111 inputs).
* Each signal pin of the LEF includes its own Metal2 wire up to the first via,
  so a router may land anywhere on it. The corridor around that wire is
  0.21 um, the minimum spacing, and a chip wire that runs alongside it inside
  the block would need more where the spacing table asks for it.
* The chip-level trial is the easy case. Its chip pins face the block's pins
  straight on, so it does not show how the pins take wires that arrive at an
  angle or run alongside the block.


Checklist
=========

The chip must:

* drive ``ctrl_clk`` as ``core_clk`` divided by two, with the rising edges at
  the pins within the limit given in Clocks,
* balance each clock pin of the block as a sink with the insertion delay of
  the clock report,
* hold each reset for its minimum length, and reset the result receiver with
  ``core_rst_n`` and the AXI4-Lite master with ``ctrl_rst_n``,
* meet the port budgets at the slow corner, with the SDC views' reference
  registers moved to the block's clock pins where the block is timed as its
  Liberty model,
* place the block with its south edge to the backbone, in the pin order above,
* feed every TopMetal1 supply strap from TopMetal2 at the assumed pitch or
  finer, within the chip's share of the IR budget,
* hold ``scan_en`` and ``scan_mode`` at 0 in functional mode,
* load the basis before the first line and after every scan test.
