=========================================
Timing-tool processor: specification
=========================================

The timing-tool processor (``ttp``) takes one spectrometer line of 1,024
pixels every 520 core cycles, removes the line's projection onto a learned
background subspace, and finds the X-ray edge in what is left. For each line
it reports the edge position with six fractional bits, the filter peak and the
background coefficients. On lines taken with the X-ray off, it also adapts the
background subspace to the line. The block is hardened flat on IHP SG13G2 at
117 MHz with five SRAMs.

The ports, registers and result words, and every outcome that a testbench can
observe, are in the interface specification. This document explains how the
block works and how its sizes and margins were derived.


Function
========

A line arrives as 512 beats of two 12-bit pixels, with ``px_sol`` on the first
beat and at least 8 idle cycles after the last. Pixel 2j is in
``px_data[11:0]`` and pixel 2j+1 in ``px_data[23:12]`` of beat j.

The background is ``COMPONENTS`` vectors (3 planned, 2 to 4 accepted), each
held in its own two-port SRAM as 512 words of two 16-bit values. For every
arriving line we compute one coefficient per component (the projection). For
the line before it, which is held in a spectrum SRAM, we subtract the
background rebuilt from that line's coefficients (the reconstruction) and get
a residual. The residual goes through an antisymmetric 8-tap matched filter.
The first maximum of the filter output and a three-point parabolic fit around
it give the edge.

If the stored line was taken with the X-ray off, each basis value moves a
small step towards the residual (the update). This keeps the components close
to the current background.

Passes
------

The block is organized around passes. A pass walks the 512 word addresses,
one per cycle, and each address j is read once from every basis SRAM. That one
read serves two jobs:

* the projection of the arriving line (pixels 2j and 2j+1 of the current
  beat), and
* the reconstruction of the stored line, whose pixel pair j is read at the
  same time from the other spectrum SRAM.

The arriving beat is written at address j of the free spectrum SRAM. The two
spectrum SRAMs swap roles from pass to pass.

So line n is projected during its own pass n and reconstructed, filtered and
fitted during pass n+1. Its result group comes out during pass n+1, one line
period after the line. A pass that has no stored line (the first line after a
reset, or the pass after a failed line) produces no group and no update.

A pass is started by an accepted ``px_sol`` and always runs all 512 addresses,
even when its arriving line is cut short. This is needed because the
reconstruction of the stored line must finish whatever happens to the arriving
line. A new pass can start only when no pass is running and at least 520
cycles have passed since the previous pass started.

When ``ENABLE`` is cleared and a line is stored, the sequencer starts a pass
on its own, with no arriving line, to reconstruct and report the stored line.
We call this a flush. It obeys the same 520-cycle spacing. After a flush no
line is stored, and once its group is out the block reports idle.

Per-line settings
-----------------

``PROJ_SHIFT``, ``RECON_SHIFT``, ``RATE`` and the four filter weights are
copied at every accepted ``px_sol`` and travel with that line, together with
its X-ray-off flag and line number. The line's projection uses the copy in
its own pass. Its reconstruction, update, filter and fit use the same copy in
the following pass. A setting written in mid-line therefore changes nothing
for the line in flight and applies from the next ``px_sol``. A control reset
in mid-line cannot hand the line the default settings either.

When an update takes effect
---------------------------

In pass n+1 word j is read on port A at one edge and written back on port B
seven edges later. By then the projection of line n+1 has already used the old
word. The rule is:

    An update made from line n (written during pass n+1) is used by every step
    from pass n+2 on, which is the projection of line n+2 and the
    reconstruction of line n+1.

Note that line n+1 is then reconstructed with the new basis, while its
coefficients were projected with the old one. The reference model does the
same.

For example, take lines 0, 1 and 2 with line 0 X-ray off and the basis B0 at
the start.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Pass
     - Projection
     - Reconstruction
     - Update
   * - 0
     - line 0 with B0
     - none
     - none
   * - 1
     - line 1 with B0
     - line 0 with B0
     - from line 0, B0 becomes B1
   * - 2
     - line 2 with B1
     - line 1 with B1 (coefficients from B0)
     - only if line 1 is X-ray off


Number formats
==============

Every quantity is an integer in two's complement unless it is marked
unsigned. The formats are bit-exact, and the reference model implements them
the same way.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - pixel ``x``
     - 12-bit unsigned
   * - basis ``b``
     - 16-bit signed, Q1.15. The multipliers use ``b10 = b[15:6]``, 10-bit
       signed.
   * - projection sum ``S_k``
     - sum over the 1,024 pixels of ``x * b10_k``, 32-bit signed
   * - coefficient ``c_k``
     - ``sat12(round(S_k, PROJ_SHIFT))``, range -2048 to 2047
   * - residual ``r``
     - ``sat13(x - round(sum over k of c_k * b10_k, RECON_SHIFT))``, range
       -4096 to 4095, with the stored line's ``c_k`` and the basis as read
       in the reconstructing pass
   * - update
     - ``b_k = sat16(b_k + round(c_k * r, RATE))`` on the full 16-bit value
   * - filter output
     - ``y[i] = sum over j = 0..3 of w_j * (r[i-j] - r[i-7+j])``, 24-bit
       signed, for i = 7 to 1023
   * - peak index ``m``
     - the first i (7 to 1023) with the largest ``y[i]``
   * - fit
     - ``d = (y[m-1] - y[m+1]) / (2 * (y[m-1] - 2*y[m] + y[m+1]))``, and
       ``d = 0`` when m is 7 or 1023
   * - edge
     - ``floor(64 * (m - 3.5 + d)) = 64*m - 224 + floor(64*d)``, unsigned
       Q10.6 in 16 bits

``satN`` clamps to the signed range of N bits. None of the sums can overflow
its width: the projection sum is at most 1,024 x 4,095 x 512, which is just
below 2^31, and a filter output is at most 4 x 128 x 8,191, below 2^23.

Rounding
--------

``round(v, s)`` is defined as ``floor(v / 2^s + 1/2)`` for every shift s from
0 to 31. It rounds half up, towards plus infinity, so it is not symmetric
about zero. A shift of 0 leaves v as it is, and a shift at least as wide as v
gives 0.

.. list-table::
   :header-rows: 1
   :widths: 15 10 25 15

   * - v
     - s
     - v / 2^s
     - round(v, s)
   * - 5
     - 1
     - 2.5
     - 3
   * - -5
     - 1
     - -2.5
     - -2
   * - -3
     - 2
     - -0.75
     - -1
   * - -2
     - 2
     - -0.5
     - 0
   * - -1
     - 31
     - just below 0
     - 0
   * - 1234
     - 0
     - 1234
     - 1234

In hardware this is ``(v + 2^(s-1)) >>> s`` with an adder one bit wider than
v, for s from 1 up to the width of v minus one. Shifts at or above the width
of v are decoded to 0 directly. Note that the adder cannot hold the half
constant for the wide shifts, so it must not be used there. For example the
update product is 25 bits wide, and through a 26-bit adder ``round(-1, 31)``
would come out as -1 instead of 0, so every X-ray-off line would walk the
basis down by one LSB.

A worked coefficient: with ``S_k = 1,000,000`` and ``PROJ_SHIFT = 9``,
1,000,000 / 512 = 1953.125, which rounds to 1953. With ``PROJ_SHIFT = 8`` the
quotient is 3906.25, which rounds to 3906 and saturates to 2047.

A worked update: with ``c = -300``, ``r = 57`` and ``RATE = 16``, the product
-17,100 divided by 65,536 is -0.26, which rounds to 0, so the basis value is
unchanged. With ``RATE = 8`` the quotient is -66.80, which rounds to -67.

Edge fit
--------

Because m is the first maximum, ``y[m-1] < y[m]`` and ``y[m+1] <= y[m]``.
The denominator of the fit is therefore negative and never zero, and d lies in
(-0.5, 0.5]. ``floor(64*d)`` lies in -32 to 32, and the edge lies in 224 to
65,248. The term 3.5 moves the peak index to the centre of the filter, which
spans ``r[i-7]`` to ``r[i]``.

A worked fit with m = 500:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 16 14 18

   * - y[499]
     - y[500]
     - y[501]
     - numerator
     - denominator
     - d
     - edge
   * - 1000
     - 1600
     - 1400
     - -400
     - -1600
     - 0.25
     - 31,792 (496.75)
   * - 1000
     - 1600
     - 1100
     - -100
     - -2200
     - 0.0455
     - 31,778 (496.53)
   * - 1100
     - 1600
     - 1000
     - 100
     - -2200
     - -0.0455
     - 31,773 (496.45)

The last row is the one to watch. 64 x d is -2.91, and ``floor`` gives -3. A
divider that truncates the quotient towards zero gives -2 and an edge one LSB
too high. The divider must produce ``floor(64 * num / den)``.

If every residual is 0, every ``y[i]`` is 0, m is 7, d is 0, the edge is 224
and the peak is 0.


Pipeline
========

The pass pipeline is counted in core clock edges after the edge that samples
beat j at the pins (edge 0 of beat j).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered
   * - 0
     - Beat j in the input register. The SRAM address register already holds
       j (it rests at 0 between passes and counts from the edge after
       ``px_sol`` is registered).
   * - 1
     - The SRAMs sample address j. Every basis SRAM reads word j on port A,
       the stored line's spectrum SRAM reads pair j, and the free one writes
       beat j. Read data follows 6.56 ns later at the slow corner. Beat j
       moves one stage on.
   * - 2
     - Basis word, stored pixels and arriving pixels in capture registers at
       the SRAM pins
   * - 3
     - Projection products ``x * b10`` and reconstruction products
       ``c * b10``
   * - 4
     - Projection accumulators. Reconstruction lane sums over the
       components.
   * - 5
     - Residual pair j (shift, round, subtract, saturate). After the last
       beat, the coefficient shifted, rounded and saturated.
   * - 6
     - After the last beat, the coefficients at the reconstruction
       multipliers. Update products ``c * r``.
   * - 7
     - New basis values and the port B controls
   * - 8
     - Port B writes word j (update passes only)

The residual has a stage of its own (edges 4 and 5) because its three-way sum
spans about 1,150 um of the central band before rounding, subtraction and
saturation. The coefficient path does not pass through this stage, so the
latency is unchanged, and the port B write moves to seven edges after the
port A read.

Over a whole pass, with S the edge that registers ``px_sol`` and beat 0 (the
start edge of the pass), this gives the following timeline. A flush uses the
same timeline with S set by the sequencer's own counter.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - S + j + 1
     - port A read of word j, j = 0 to 511
   * - S + j + 5
     - residual pair j
   * - S + j + 8
     - port B write of word j
   * - S + 511
     - last beat registered (edge L)
   * - S + 512
     - a 513th beat would be registered here
   * - S + 514
     - last reconstruction product of the pass
   * - S + 516
     - last residual pair
   * - S + 517
     - arriving line's coefficients at the reconstruction multipliers (L + 6)
   * - S + 519
     - last port B write
   * - S + 520
     - earliest start of the next pass
   * - S + 521
     - earliest port A read of the next pass
   * - S + 523
     - earliest reconstruction product of the next pass

Three hazards are closed by this spacing. Port A never reads a word that port
B writes in the same cycle, because within a pass reads lead writes by seven
addresses and the last write (S + 519) comes before the next pass's first
read (S + 521). The reconstruction copy of the coefficients loads at S + 517,
after the pass's last reconstruction product and before the next pass's first
one. The update array keeps its own copy of the coefficients, loaded at the
start of the pass that uses it, so that its clock gate can stay closed on
other passes.

Coefficient latency
-------------------

The latency runs from edge L, which samples the last beat at the pins, to the
edge that registers the line's coefficients at the reconstruction multipliers.
That is 6 edges (L + 6). Counted in cycles from the cycle in which the last
beat is at the pins, it is 7 cycles. The limit is 7 cycles. The 8 idle cycles
after a line are what fix this limit, because the next pass's first
reconstruction product (S + 523) needs the coefficients.

Edge filter, fit and drain
--------------------------

The filter takes two residuals per cycle and produces two outputs per cycle.
The maximum search ends a few edges after the last residual pair (S + 517 at
the earliest). The fit's divider is sequential. It copies m, the
three y values and the group record (the stored line's coefficients, line
number and flags) when the search ends and runs on into the next pass. The
group record is needed because at the full line rate the next line's copies
have replaced the stored line's by the time the group is assembled.

The drain of a pass lasts from its last address until its group has been
written to the result FIFO or dropped, and its last port B write is done. It
always ends after S + 519. Its exact last cycle is set by the divider and is
not part of the interface.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``ttp``
     - top level, wiring, scan ports
   * - ``pixel_input``
     - input register, line framing, beat index, X-ray-off flag
   * - ``line_sequencer``
     - acceptance, passes, ping-pong select, SRAM addresses, flush, idle,
       clock-gate enables
   * - ``spectrum_buffer``
     - two ``sram_sp_512x32``
   * - ``basis_memory``
     - ``COMPONENTS`` x ``sram_tp_512x32``, port A read, port B update or
       register access
   * - ``projection``
     - 2 x ``COMPONENTS`` multipliers 12u x 10s, lane sums, 32-bit
       accumulators, shift, round and saturate
   * - ``reconstruction``
     - 2 x ``COMPONENTS`` multipliers 12s x 10s, lane sums, rounding,
       residuals
   * - ``basis_update``
     - 2 x ``COMPONENTS`` multipliers 12s x 13s, rounding, saturation, write
       data
   * - ``edge_filter``
     - 8 multipliers 14s x 8s in pre-subtracted form, two outputs per cycle
   * - ``peak_fit``
     - running maximum with both neighbours, sequential divider, edge and
       peak
   * - ``result_fifo``
     - 16 x 32-bit FIFO, AXI4-Stream master
   * - ``register_file``
     - AXI4-Lite slave, settings, status, basis access
   * - ``reset_sync``
     - two-flop reset synchronizer with scan bypass
   * - ``clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
   * - ``sram_sp_512x32``, ``sram_tp_512x32``
     - wrappers of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
       ``RM_IHPSG13_2P_512x32_c2_bm_bist``, BIST inputs tied off

With ``COMPONENTS`` = K the block has 6K + 8 multipliers (26 for K = 3).


Clocks and resets
=================

``core_clk`` runs at 117 MHz (8.547 ns), set by the front end's maximum line
rate of 225 kHz at 520 cycles per line. ``ctrl_clk`` runs at 58.5 MHz
(17.094 ns). It is ``core_clk`` divided by two in the chip's clock block, so
the two clocks are synchronous and every rising edge of ``ctrl_clk`` falls on
a rising edge of ``core_clk``. Every path between them is timed as a normal
single-cycle path, with no synchronizer and no timing exception. Such a path
has one core period, because the next edge of the capturing clock is at most
8.547 ns after the launch. The two edges may arrive at the pins up to 0.2 ns
apart, and the constraints add 0.2 ns of uncertainty to every path between the
clocks to cover it.

A pulse of one ``ctrl_clk`` cycle is seen by the core at two consecutive
core edges. The status clears from ``STATUS`` are such pulses. To keep a
sticky event that lands on the first of the two edges, the core acts on the
first edge of the pulse only.

Each reset pin is sampled by a two-flop synchronizer (``reset_sync``) on its
own clock. Every other flop of the domain that needs a reset is reset
synchronously from the synchronizer's output, and no flop outside
``reset_sync`` has an asynchronous clear. A reset therefore asserts and
releases on its clock's edges, two cycles after the pin, and every change that
a reset causes at an SRAM input, a clock-gate enable or the other domain is an
ordinary timed path. Datapath pipelines, the basis access address and data,
and the FIFO storage have no reset. In ``scan_mode`` the synchronizer output
follows the pin.

The minimum reset length is 4 cycles of the reset's own clock. What each reset
clears and keeps is listed in the interface specification (Resets). Four
cycles is enough because a synchronous reset clears every reset flop at its
first edge, and 4 core cycles span 2 ``ctrl_clk`` edges, so the control
domain sees the core's reset state (a low ``basis_ack`` in particular) at least
once.


Clock gates
===========

Two clock gates, both ``sg13g2_slgcp_1`` with the test enable on
``scan_en``, cover the datapaths:

* the pass gate, for the projection, reconstruction, edge filter, peak fit
  and the reconstruction copy of the coefficients. It is open during a pass
  and its drain, and one edge more so that the fit's last register loads.
* the update gate, for the update array and its own coefficient copy. It is
  open only on passes whose stored line is X-ray off.

Their enables come from flops in the sequencer. The input register,
sequencer, counters, result FIFO and register file run on the free clocks.
SRAM port A is enabled only during passes, so the SRAMs draw no read power
while the stream is idle.


Scan
====

Scan is inserted by the flow into eight chains: chains 0 to 6 on ``core_clk``
and chain 7 on ``ctrl_clk``, with no chain mixing the two. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The RTL ties ``scan_out`` low and
leaves ``scan_in`` unread until the flow stitches the chains. The core chains
are balanced, and their lengths are recorded in runs/.

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
25 MHz (40 ns) in phase from the tester. The clock gates are open through
their test enable, and ``scan_mode`` bypasses the reset synchronizers. The
SRAMs are not on the chains. Shifting can toggle their enables, so the basis
must be loaded again after a scan test.


Floorplan
=========

The die is a rectangle about 1.4 wide by 1 tall, with every signal pin on the
south edge. Its size is set from the first synthesis for a starting
utilization of 46%, counted as standard-cell area plus SRAM area over core
area. The outline is frozen at RTL freeze.

The RTL was frozen at commit fcf8f77 (``COMPONENTS`` = 3), and with it the
outline: a die of 1870.56 x 1338.12 um (2.503 mm2) around a core of
1851.36 x 1323.00 um (2.449 mm2).

::

    north
    +-------------------------------+-------+-------------------------------+
    | basis 0, R0, pins face south  | logic | basis 1, R0, pins face south  |
    +-------------------------------+-------+-------------------------------+
    |  central band: projection, reconstruction and update slices, one per   |
    |  component and pixel lane, each under its half of its basis SRAM;      |
    |  lane sums, coefficients, edge filter, fit, sequencer, settings copies |
    +-------+--------------+--+--------------+--+---------------------------+
    | west  | spectrum 0   |  | spectrum 1   |  | basis 2, MX, pins north   |
    | chan. | MX           |  | MX           |  |                           |
    +-------+--------------+--+--------------+--+---------------------------+
    |  south band: input registers, result FIFO, register file, resets       |
    +==px==+==res==+=========axil==========+==clk rst scan===================+
    south: all 194 signal pins, west to east

The two rows of SRAMs face the central band, where the arithmetic sits. A
basis word's 32 data bits span its SRAM's whole pin edge, bit 0 at the west
end, so the even pixel's half lies under the west half of the SRAM and the odd
pixel's under the east half. Each component-lane slice of the projection,
reconstruction and update sits under its own half, so the write-back stays
local and only products, residuals and coefficients cross the band.

The SRAMs are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Width (um)
     - Height (um)
     - Count
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (basis)
     - 685.49
     - 219.77
     - ``COMPONENTS``
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (spectrum)
     - 416.64
     - 191.34
     - 2

For three components the SRAMs take 611,390 um2. Only Metal5 and TopMetal1
cross them, because they block Metal1 to Metal4.

West channel
------------

The middle row is packed against the east edge with 20 um between its SRAMs.
What remains at the west end is a channel above the pixel pins. Every signal
between the south band and the central band goes through it: pixels, settings,
basis access, the result group, status and counters, clock, reset and scan.
We size it as follows.

1. Core area. ``A_core = (A_cells + A_sram) / 0.46``, with ``A_cells`` from
   the first synthesis. Width ``W = sqrt(1.4 * A_core)``, height ``W / 1.4``.
2. Channel. ``w_channel = W - 2 * 416.64 - 685.49 - 2 * 20``, which is
   ``W - 1558.77`` um.
3. Demand. ``N`` is the number of nets that cross between the two bands in
   the synthesized netlist. They run north and south on Metal2 and Metal4,
   both at a 0.48 um pitch, which gives 4.17 tracks per um. At 70% use that
   is 2.92 nets per um, so the channel needs ``N / 2.92`` um plus room for
   the buffers placed in it.
4. Check. If ``w_channel`` falls short, the core is widened at the same height
   ratio (lowering the utilization) or the south band's share of the crossing
   logic moves to the central band. The trial placement with global routing
   and its congestion map decide, before detailed routing.

The widths in step 2 are those of the three-component row. The channel
therefore narrows as the cell area shrinks. A narrower core is
acceptable only while step 3 still holds.

At the first synthesis (run r01) the cells took 514,887 um2 once the
synthesis buffers were removed, which gives a core of 2.449 mm2, 1851.36 um
wide and 1323.00 um tall (350 rows), and a die of 1870.56 x 1338.12 um. The
channel is 1851.36 - 1558.77 = 292.6 um, or 292.3 um once the keep-outs
around the SRAMs are taken off. The trial global route (run r02) counted 234
nets across the middle row, which need about 80 um at 70% use. Most of them
took the 20 um gaps between the SRAMs and TopMetal1 above them rather than the
channel, so the channel carries its share with room to spare.


Power grid
==========

Metal1 rails follow the rows. Metal5 straps run east to west over the logic
and over each SRAM's pin strip, where they cross the SRAM's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. TopMetal1 straps run north to south over the
whole block and are its supply pins, where the chip's TopMetal2 grid lands
from above. The block uses nothing on TopMetal2. It has one supply pair,
``VDD`` and ``VSS``, and the SRAMs' ``VDDARRAY!`` joins ``VDD``.

The static drop is held to 3% per rail, 36 mV at 1.2 V, measured from the
TopMetal1 pins. It is shared as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Part of the path
     - Share
   * - TopMetal1 straps, between the chip's TopMetal2 crossings
     - 12 mV
   * - via stacks and Metal5 straps
     - 9 mV
   * - Metal1 rails, between TopMetal1 crossings
     - 15 mV

The straps are sized with the usual midpoint formula for a uniformly loaded
line fed at both ends: a line of sheet resistance rho and width w, fed every
p um and drawing i amperes per um, drops ``i * rho * p^2 / (8 * w)`` at its
middle.

For a Metal1 rail, ``i = J * h``, where J is the current density and h =
3.78 um is the row height (each rail serves half a row on either side). With
rho = 0.135 ohm per square, w = 0.44 um and J = D / 1.2 V for a power density
D, the rail drop is

    ``dV_M1 = 1.21e-4 mV * D * p^2``, with D in W/mm2 and p in um.

A TopMetal1 pitch of 75.6 um gives 0.69 mV per W/mm2, and the 15 mV share
holds up to about 22 W/mm2. For TopMetal1 (rho = 0.021 ohm per square), a
strap of width w_t with same-net pitch P_t fed by TopMetal2 every q um drops
``J * P_t * 0.021 * q^2 / (8 * w_t)``, so q is part of the integration
conditions.

The power density comes from the sustained-throughput run's activity, and the
strap widths and pitches set in the power grid script follow from it. The
resulting drop per rail is recorded in runs/.


Budgets
=======

The external delays and uncertainties are the specification's limits. What
is left inside the block is:

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Path
     - Derivation (ns)
     - Budget inside
   * - ``px_*`` to first flop
     - 8.547 - 3.4 - 0.25
     - 4.90 ns
   * - ``res_tready`` to first flop
     - 8.547 - 3.8 - 0.25
     - 4.50 ns
   * - clock pin to ``res_tvalid``, ``res_tlast``, ``res_tdata``
     - 8.547 - 3.8 - 0.25
     - 4.50 ns
   * - ``axil_*`` in and out
     - 17.094 - 8.5 - 0.5
     - 8.09 ns
   * - ``core_rst_n`` to its synchronizer, functional mode
     - 8.547 - 0.5 x 8.547 - 0.25
     - 4.02 ns
   * - ``ctrl_rst_n`` to its synchronizer, functional mode
     - 17.094 - 0.5 x 17.094 - 0.5
     - 8.05 ns
   * - every port in shift mode, core and control chains
     - 40 - 10 - 0.25, 40 - 10 - 0.5
     - 29.75 ns, 29.50 ns
   * - SRAM ``DOUT`` to capture flop, slow corner
     - 8.547 - 0.25 - 6.56 x 1.05
     - 1.41 ns plus the SRAM clock advance
   * - control flop to core flop
     - 8.547 - 0.25 - 0.2
     - 8.10 ns
   * - core flop to control flop
     - 8.547 - 0.5 - 0.2
     - 7.85 ns
   * - hold between the clocks
     - 0.05 + 0.2
     - 0.25 ns needed

The port budgets include the clock insertion delay, so every output is driven
straight from a flop and every input reaches its first flop through a few
gates at most (the stream and AXI handshakes).

The SRAM read takes 6.56 ns at the slow corner (5% OCV makes it 6.89 ns), so no
logic may sit between ``DOUT`` and its capture register. The SRAM clock pins
are fed 0.5 to 0.9 ns ahead of the flops, set at clock-tree synthesis, which
adds that much to the read budget and takes it from the setup of the SRAM
inputs, where the driving flops sit at the pins.

The early SRAM clock does not cover the SRAM input hold on its own. The
macros need up to 1.03 ns of hold at the slow corner and 0.40 ns at the fast
corner. A 0.5 ns advance and about 0.45 ns of clock-to-output, less about
0.2 ns of OCV on the unshared clock branch, leave a port B data input about
0.3 ns short at slow. Hold is therefore repaired on every SRAM input at both
corners, and a few hundred delay cells are budgeted for it.

Other budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Limit
     - Design
   * - coefficient latency
     - 7 cycles
     - 7 cycles (6 edges after L)
   * - throughput
     - one line per 520 cycles, sustained
     - one pass per 520 cycles
   * - static IR drop
     - 3% per rail
     - see runs/
   * - starting utilization
     - 46%
     - 46.0% at the floorplan (run r01)
   * - size
     - about 32,000 cells placed, ceiling 64,000
     - 37,393 synthesized without buffers, 45,192 placed (runs r01, r02)


Sizing
======

``COMPONENTS`` moves the size most. Each component adds a basis SRAM
(150,650 um2) and six multipliers, while throughput and latency stay the same.
Three components are planned, and the count is confirmed after the first
synthesis. The memories hold exactly one line per spectrum SRAM (512 words of
two 12-bit pixels, 8 bits of each word unused) and one component per basis
SRAM (512 words of two 16-bit values). The result FIFO holds four groups of
four words. Cell counts and areas are recorded in runs/.


Reference model
===============

``model/ttp_model.py`` is the bit-exact reference for the function. It has
two levels. ``run_lines`` works line by line, taking the basis, the lines and
each line's X-ray-off flag and settings, and produces the result groups and
the final basis. ``TtpModel`` works on timed events (lines, short and long
lines, stray beats, ``ENABLE`` changes, settings writes, basis accesses,
stalls of the result stream and control resets) and adds the framing rules,
the 520-cycle spacing, the flush, the whole-group FIFO drop, the counters,
the sticky bits, the line numbers and IDLE. The generator of the vector cases
runs every case through both levels and stops if they disagree. The model
leaves out the core reset, the cycle-level handshake of basis accesses and
the exact cycle in which a group enters the FIFO, which the testbench checks
within bounds against the interface specification.
