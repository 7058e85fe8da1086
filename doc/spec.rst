=========================================
Timing-tool processor: specification
=========================================

The timing-tool processor (``ttp``) takes one spectrometer line of 1,024
pixels every 520 core cycles, removes the line's projection onto a learned
background subspace, and finds the X-ray edge in what is left. For each line
it reports the edge position with six fractional bits, the filter peak and the
background coefficients. On lines taken with the X-ray off, it also adapts the
background subspace to the line. The block is hardened flat on IHP SG13G2 at
130 MHz with five SRAMs.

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
eight edges later. By then the projection of line n+1 has already used the old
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
       beat j. Read data follows about 6.6 ns later at the slow corner (see
       Budgets). Beat j moves one stage on.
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
     - Residual pair j again, one copy in each component-lane slice of the
       update array. After the last beat, the coefficients at the
       reconstruction multipliers.
   * - 7
     - Update products ``c * r``
   * - 8
     - New basis values and the port B controls
   * - 9
     - Port B writes word j (update passes only)

The residual has a stage of its own (edges 4 and 5) because its three-way sum
spans about 1,150 um of the central band before rounding, subtraction and
saturation.

The update array registers the residual pair once more at edge 6, inside each
of its six slices (one per component and pixel lane), so that the wire from
the reconstruction lanes and the 12 x 13 multiplier fall in different cycles.
Up to release 1.3 they shared one cycle, and that path was the block's worst:
``u_reconstruction.residual_odd[9]`` to ``u_basis_update.product[1][23]`` had
+0.309 ns at 8.547 ns (run r15), which would be -0.546 ns at 7.692 ns. The six
copies hold equal values, and synthesis would merge them into one register per
lane that no placement can put near all three slices, so they carry a keep
attribute. The coefficient path passes through neither stage, so the latency
is unchanged, and the port B write moves to eight edges after the port A
read.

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
   * - S + j + 6
     - residual pair j in the update array's slices
   * - S + j + 9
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
     - arriving line's coefficients at the reconstruction multipliers
       (L + 6), last residual pair in the update array's slices
   * - S + 518
     - last update product
   * - S + 519
     - last new basis word
   * - S + 520
     - last port B write (word 511), and the earliest start of the next pass
   * - S + 521
     - earliest port A read of the next pass
   * - S + 523
     - earliest reconstruction product of the next pass

Three hazards are closed by this spacing. Port A never reads a word that port B
writes in the same cycle, because within a pass reads lead writes by eight
addresses and the last write (S + 520) comes one edge before the next pass's
first read (S + 521). Word j is written at S + j + 9 and read again no earlier
than S + j + 521. The last write shares its edge with the start of the next
pass, which registers ``px_sol`` and beat 0 and touches no SRAM, so the
sequencer and the 520-cycle spacing are those of release 1.3. Spacing the
passes 521 cycles apart would miss the throughput limit. The reconstruction
copy of the coefficients loads at S + 517, after the pass's last reconstruction
product and before the next pass's first one. The update array keeps its own
copy of the coefficients, loaded at the start of the pass that uses it, so that
its clock gate can stay closed on other passes.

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
written to the result FIFO or dropped, and its last port B write is done. The
sequencer counts the pass as busy up to S + 520, and on an update pass the
fit's divider is still running then. The drain therefore always ends after the
last write, and a basis access over AXI4-Lite cannot collide with it. Its exact
last cycle is set by the divider and is not part of the interface.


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
     - residual copies, 2 x ``COMPONENTS`` multipliers 12s x 13s, rounding,
       saturation, write data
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

``core_clk`` runs at 130 MHz (7.692 ns), set by the front end's maximum line
rate of 250 kHz at 520 cycles per line. ``ctrl_clk`` runs at 65 MHz
(15.384 ns). It is ``core_clk`` divided by two in the chip's clock block, so
the two clocks are synchronous and every rising edge of ``ctrl_clk`` falls on
a rising edge of ``core_clk``. Every path between them is timed as a normal
single-cycle path, with no synchronizer and no timing exception. Such a path
has one core period, because the next edge of the capturing clock is at most
7.692 ns after the launch. The two edges may arrive at the pins up to 0.2 ns
apart, and the constraints add 0.2 ns to the capturing clock's uncertainty on
every path between the clocks to cover it. That gives 0.45 ns for setup from
``ctrl_clk`` to ``core_clk``, 0.7 ns from ``core_clk`` to ``ctrl_clk``, and
0.25 ns for hold both ways.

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
follows the pin. One flop breaks the rule of one reset per
domain: ``STATUS.BASIS_REFUSED`` (release 1.2) is a ``ctrl_clk`` flop, but
``STATUS`` belongs to the core reset, so the core's synchronizer output clears
it. That reset is a path between the two clocks like any other.

The minimum reset length is 4 cycles of the reset's own clock. What each reset
clears and keeps is listed in the interface specification (Resets). Four
cycles is enough because a synchronous reset clears every reset flop at its
first edge, and 4 core cycles span 2 ``ctrl_clk`` edges, so the control
domain sees the core's reset state (a low ``basis_ack`` in particular) at least
once.

Speed grade
-----------

Release 1.4 is a 130 MHz grade of the block, made for a front end that reaches
a line rate of 250 kHz. Releases up to 1.3 ran ``core_clk`` at 117 MHz
(8.547 ns) and ``ctrl_clk`` at 58.5 MHz (17.094 ns) for 225 kHz. The function,
the register map (``INFO.REVISION`` still reads 1), the outline, the pins and
their order, the 520 cycles a line and the coefficient latency of at most 7
cycles are those of release 1.3. So are the external delays and uncertainties
at the ports, the 2:1 ratio of the two clocks and the scan clocks of 25 MHz.

Inside the block the faster clock changes four things:

* the update array registers the residual pair once more, so a port B write
  comes eight edges after its port A read (Pipeline),
* registers behind a clock gate no longer repeat the gate's enable, which
  removes a multiplexer from their inputs (Clock gates),
* the SRAM clock is fed 1.0 to 1.5 ns early, and the port and SRAM budgets are
  derived again at 7.692 ns (Budgets),
* every clock net keeps the fanout limit of eight, and the gated branches of
  ``core_clk`` are balanced to one mean after the split; from release 1.4.2
  a clock ECO on the routed database moves, in up to three rounds, every
  leaf that lies more than 0.15 ns from the registers' median at slow. In release 1.3 the
  clock reached the registers between 2.064 and 3.069 ns at the slow corner
  (``make clock-report`` on the 1.3 layout), a spread that a 7.692 ns period
  cannot afford.

The power goal stays at most 25.0 mW on the sign-off workload (Power).


Clock gates
===========

Every clock gate is the wrapper ``clock_gate`` around ``sg13g2_slgcp_1``, with
its test enable on ``scan_en`` so that scan shift opens it. Two gates cover
the datapaths:

* the pass gate, for the projection, reconstruction, edge filter, peak fit
  and the reconstruction copy of the coefficients. It is open during a pass
  and its drain, and one edge more so that the fit's last register loads.
* the update gate, for the update array and its own coefficient copy. It is
  open only on passes whose stored line is X-ray off.

Release 1.3 adds 18 gates on register groups that hold on most edges. A group
with a reset has a gate that also opens during reset, so that it still clears.
The share below is the fraction of its clock's edges on which the gate was open
in the sign-off workload run on the RTL (the testbench's ``+test=workload``,
32,423 core edges).

.. list-table::
   :header-rows: 1
   :widths: 18 38 10 14

   * - Unit
     - Registers (gate)
     - Flops
     - Open
   * - result FIFO
     - the three group slots (``u_slot_gate``)
     - 258
     - 0.074%
   * - result FIFO
     - output stage, ``res_tdata`` and ``queued`` (``u_output_gate``)
     - 96
     - 0.370%
   * - line sequencer
     - settings sampled at ``px_sol`` (``u_settings_gate``)
     - 47
     - 0.074%
   * - line sequencer
     - the line's settings copy (``u_line_gate``)
     - 56
     - 0.074%
   * - line sequencer
     - the pass copy and the group record (``u_pass_gate``)
     - 88
     - 0.077%
   * - line sequencer
     - ``LINES_ACCEPTED``, ``LINES_DROPPED``, ``GROUPS_LOST`` (three gates)
     - 48
     - 0.04 to 0.11%
   * - basis memory
     - port B read capture (``u_capture_gate``)
     - 96
     - 4.9%
   * - register file
     - settings (``u_settings_gate``, ``ctrl_clk``)
     - 48
     - 0.068%
   * - register file
     - basis access address, data and strobes (``u_access_gate``)
     - 49
     - 10.2%
   * - register file
     - response and ``axil_rdata`` (``u_response_gate``)
     - 34
     - 10.2%
   * - projection
     - coefficient registers (``u_coefficient_gate``, behind the pass gate)
     - 36
     - 0.19% of pass edges
   * - reconstruction
     - coefficient copy (``u_coefficient_gate``, behind the pass gate)
     - 36
     - 0.19% of pass edges
   * - update array
     - coefficient copy (``u_coefficient_gate``, behind the update gate)
     - 36
     - 0.19% of update edges
   * - edge filter
     - the line's weights (``u_weight_gate``, behind the pass gate)
     - 32
     - 0.18% of pass edges
   * - peak fit
     - the group record (``u_record_gate``, behind the pass gate)
     - 46
     - 0.18% of pass edges
   * - peak fit
     - the divider stage (``u_divider_gate``, behind the pass gate)
     - 90
     - 1.5% of pass edges

The flop counts are those of the synthesized netlist. The three FIFO slots
share one gate because synthesis keeps the slot array as a memory, which it
cannot map with a clock for each slot. So every accepted group clocks all
three slots, four times a line at most. Two registers that used to load on
every edge now load only when their value is used: the settings sampled at
the pins load on a beat with ``px_valid`` and ``px_sol`` (only a line start
reads them, and it always follows such a beat by one edge), and the port B
capture loads at the end of an access (``DOUT`` holds between reads). The
outputs are the same cycle for cycle. The input register (open on 38% of
edges, with every beat), the running maximum of the peak fit, and groups under
16 flops stay on their free clocks.

In release 1.3 each gated register also kept its own load condition inside its
``always_ff``, so that the gate only stopped the clock. Where that condition
equals the gate's enable, it can never be false on an edge that reaches the
register in functional mode. The kit has no flip-flop with an enable, so
synthesis put a ``mux2`` in front of each such ``D`` input to hold the old
value, 245 of them in the 1.3 synthesized netlist. None could ever be selected,
and their hold arms were most of the branches that the testbench missed.
Release 1.4 drops the condition there: the coefficient copies of the
projection, reconstruction and update array, the sequencer's settings, line,
pass and record copies, the peak fit's group record, the edge filter's weights,
the port B capture, and the arms of the register file and the result FIFO's
output stage that repeated their gate's enable. These registers now load on
every edge their gate passes, so their function depends on the gate. The
condition stays where one gate serves several registers under finer enables, as
for the three result FIFO slots and the divider's step 0 test.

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

In capture mode ``scan_en`` is 0 and ``scan_mode`` is 1, and both clocks
again run at 25 MHz in phase from the tester. Every flop loads its functional
input, and the clock gates follow their functional enables. The bypass makes
each reset pin a data input of every flop of its clock, and ``core_rst_n``
also of ``STATUS.BASIS_REFUSED``: it reaches their synchronous resets directly, timed from the tester like every other port. The
tester's budget is 10 ns at every port, in and out, in both scan modes
(``constraints/capture.sdc``, sign-off mode ``capture``).

The flow times and repairs each mode in its own constraints, as sign-off times
it. The functional repair holds ``scan_en`` at 0, so the scan paths are not
repaired for setup at the functional clock, and hold is repaired in shift and
in capture after each functional repair. Capture has paths of its own, the
reset pins through the bypass.


Power
=====

Power is judged by sign-off on the workload run of the testbench
(``+test=workload``, 32,423 core cycles, 277 us at release 1.3's 117 MHz): a
basis load over AXI4-Lite, 24 lines back to back, a flush and a partial
read-back. The line stream takes 111 us of it at 117 MHz, from
the first line's first beat to the last word of the last group, and the rest
is register traffic with the stream idle. We call the power over the line
stream alone the operating power. It is what the chip's budget must allow
while the detector runs, and sign-off gives it in the configuration
``signoff/ttp_operating.toml``, whose window ``scripts/operating_window.py``
takes from the same run on the RTL. ``scripts/power_table.py`` breaks either
figure down by group, unit and cell kind from sign-off's power of each
instance (``make power-table``, ``make power-compare`` against release 1.2).

Release 1.2 drew 36.03 mW on the workload and 72.34 mW while operating, so the
idle part ran at about 11.7 mW. By sign-off's groups:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Group (release 1.2)
     - Workload (mW)
     - Operating (mW)
   * - clock trees and gates
     - 13.39
     - 22.20
   * - flip-flops
     - 9.66
     - 16.46
   * - logic
     - 3.28
     - 7.80
   * - SRAMs
     - 9.70
     - 25.88
   * - total
     - 36.03
     - 72.34

Three things stood out. 955 ``sg13g2_buf_16`` in the clock trees drew
12.84 mW, because the tree builder had no buffer list and put the largest
buffer at every stage, each driving eight flops at most. The flops clocked
straight from ``core_clk`` cost 4.5 uW each (result FIFO, line sequencer,
pixel input), against 1.8 to 3.2 uW behind the pass and update gates, and
most of them hold on nearly every edge. The 1,045 spares drew 0.55 mW, nearly
all of it in the 110 spare flip-flops' clock pins, and three leaf buffers fed
only spares.

The SRAMs' 9.70 mW follows their accesses (the kit's models charge nothing
for an edge without ``MEN``), and every access is needed by the function, so
it stays. The target for release 1.3 is 25.0 mW on the workload, 30% below
1.2, as a goal of sign-off. The measures and what each was expected to save:

.. list-table::
   :header-rows: 1
   :widths: 36 14 40

   * - Measure
     - Expected (mW)
     - Basis
   * - Clock buffers sized for their load (``buf_4`` leaves, ``buf_8``
       trunks and roots, no dummy loads, repeaters every 300 um)
     - 7 to 8
     - OpenROAD's estimate of the trees at the clock tree stage on 1.2's
       placement, 16.0 mW stock against 6.4 mW (run r13), applied to the
       13.39 mW of the clock group
   * - Clock gates on register groups that hold (Clock gates)
     - 2 to 3
     - the result FIFO (1.64 mW) and line sequencer (1.29 mW) at most
       0.4% open, the register file and port B capture, and the flops' share
       of the leaf buffers above them
   * - Spare flip-flops on existing leaves, no leaf of their own (Spare cells)
     - 0.1
     - three leaf buffers that fed only spares (0.055 mW)
   * - Power recovery at the clock tree stage (``repair_timing
       -recover_power``) and no buffers on unused SRAM outputs
     - under 0.3
     - logic is 3.28 mW in all
   * - Functional repair with ``scan_en`` held at 0
     - small
     - fewer cells sized up on scan paths that only shift at 25 MHz

The gates and smaller trees also cut the operating power, where the trees
and the flops are busier. The measured figures of the release are in the
release notes and the run record of release 1.3.

Release 1.3 drew 22.25 mW on the workload and 52.34 mW while operating (run
r15). Release 1.4 keeps the goal of at most 25.0 mW on the workload at 130 MHz,
although the same cycles now take a tenth less time. The 174 flops that the
update array gains (Sizing) and any cells sized up for the shorter period must
therefore be paid for by savings that the release names, each with its figure
from sign-off's power against release 1.3 (``make operating-power`` for the
line stream).

The saving that pays for them is in the clock trees (run r21). The branch
balance feeds gates and leaves from other points of the tree, and the buffers
that fed them were left switching with no load; the clock tree stage now
removes them (42 on the release build, nearly all ``sg13g2_buf_8``). The tree
builder delays the free-running branches with chains of ``sg13g2_buf_8``; in
each chain the buffers between the first and the last give way to delay cells
of the same delay at slow (31 buffers to 15 cells, 13 of which stay once the
branch balance has run again). Sign-off's clock group
fell from 5.04 mW (run r20) to 4.34 mW, and the workload's power from 25.585
to 24.895 mW. The layout of release 1.4.2 draws 24.806 mW on the same
workload (run r23), and that of release 1.4.3, with its 1,490 SRAM pin
diodes, 24.808 mW (run r24). The release notes give the tables.


Floorplan
=========

The die is a rectangle about 1.4 wide by 1 tall, with every signal pin on the
south edge. The five SRAMs stand along the north, west and east edges with
their pins facing the centre, where the datapath sits. The band along the
south edge holds the pins' registers and the units that talk to the pins.

Outline
-------

The outline was sized for a starting utilization of 46%, counted as
standard-cell area plus SRAM area over core area, with the cells counted at the
floorplan once the synthesis buffers are removed. It was frozen with the RTL at
commit fcf8f77 (``COMPONENTS`` = 3), and the floorplan stage writes the die and
core as numbers. A later synthesis can therefore move the utilization but not
the outline.

From the first synthesis (run r01), with 514,887 um2 of cells and
611,390 um2 of SRAMs, the outline follows in four steps.

1. Core area ``A_core = (514,887 + 611,390) / 0.46 = 2,448,428 um2``.
2. Width ``sqrt(1.4 * A_core) = 1851.4 um``, taken as 3,857 sites of 0.48 um
   (1851.36 um).
3. Height ``A_core / 1851.36 = 1322.5 um``, rounded up to 350 rows of 3.78 um
   (1323.00 um).
4. The die adds 9.60 um (20 sites) east and west and 7.56 um (two rows) north
   and south for the pins and the ends of the supply straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Die
     - 1870.56 x 1338.12 um (2,503,033.75 um2)
   * - Core
     - 1851.36 x 1323.00 um (2,449,349.28 um2), from (9.60, 7.56) to
       (1860.96, 1330.56) um
   * - Rows
     - 350 rows of 3,857 sites, cut by the SRAM keep-outs to 411 rows and
       985,122 sites (1,787,405 um2)
   * - SRAMs
     - 611,390 um2, 25.0% of the core
   * - Cells at the floorplan
     - 514,887 um2
   * - Starting utilization
     - 46.0%

The floorplan stage of run r06 gives the same figures::

    [INFO IFP-0102] Core area:                      2449349.280 um^2
    [INFO IFP-0104] Effective utilization:                0.460
    floorplan: periphery, cells 514887 um2, SRAMs 611390 um2
    floorplan: core 1851.36 x 1323.00 um, utilization 46.0%

Arrangement
-----------

::

    north
    +----------------+------+---------------------------+------+----------------+
    | spectrum 0, R0 |      | basis 0, R0               |      | spectrum 1, R0 |
    | pins south     |      | pins south                |      | pins south     |
    +----------------+      |                           |      +----------------+
    |                       +---------------------------+                       |
    +--------+                                                         +--------+
    | basis  |  centre (1,412 x 691 um): projection, reconstruction    | basis  |
    | 1, R90 |  and update arrays, basis port B logic, spectrum        | 2,     |
    |        |  capture registers                                      | R270   |
    | pins   |                                                         |        |
    | east   |                                                         | pins   |
    |        |                                                         | west   |
    +--------+---------------------------------------------------------+--------+
    | south band (412 um): input registers, result FIFO, register file, edge    |
    | filter, peak fit, most of the sequencer, reset synchronizers              |
    +=px======+==res=======+================axil=================+=clk rst scan=+
    south: all 194 signal pins, west to east

The spectrum SRAMs take the north-west and north-east corners, and basis 0 is
centred between them. All three are in R0, so their pins are on their south
edges and face the centre. Basis 1 stands on the west edge turned R90, with its
pins facing east, and basis 2 on the east edge turned R270, with its pins
facing west. Both side SRAMs run from y = 419.58 to 1105.07 um, 34.15 um below
the spectrum SRAMs. Their feet set the top of the south band, which is 109
rows (412.02 um) tall. The centre between them is 1411.75 um wide and reaches
691.21 um up to the foot of basis 0. The gaps of about 166 um between basis 0
and the spectrum SRAMs hold rows as well.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 28 12

   * - SRAM
     - Macro
     - Orientation
     - Corners (um)
     - Pins face
   * - spectrum 0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - (9.60, 1139.22), (426.24, 1330.56)
     - south
   * - basis 0
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - R0
     - (592.32, 1110.79), (1277.81, 1330.56)
     - south
   * - spectrum 1
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - (1444.32, 1139.22), (1860.96, 1330.56)
     - south
   * - basis 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - R90
     - (9.60, 419.58), (229.37, 1105.07)
     - east
   * - basis 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - R270
     - (1641.12, 419.58), (1860.89, 1105.07)
     - west

The macros measure as follows, unturned.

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

Every SRAM has a keep-out of 10 um on each side, where no rows are placed, for
the pin fan-out. Each SRAM input that logic drives gets its own driver and each
output its own buffer, placed 12 um out from the pin edge, just outside the
keep-out and straight out from the pin (330 drivers and 256 buffers). The clock
pins of each SRAM share one buffer placed in the same way. The wire between an
SRAM pin and the logic is then driven by a cell next to the pin, so that the
SRAMs' own slew and load limits hold wherever the placer puts the logic.

No SRAM row across the core
---------------------------

The earlier floorplan had a middle row (spectrum 0, spectrum 1 and basis 2)
across 1,559 um of the 1,851 um core, with the pins below it. Global placement
filled the band under the row with logic that talks to the datapath above it.
In run r03 those nets crossed basis 2 on TopMetal1, where the detailed router
could not place them (626 router markers, 4 LVS shorts). In run r04, with the
real TopMetal1 pitch, they went round through the west channel and setup
missed by 2.26 ns. Fencing the band for the pin interfaces alone did not help
(run r05), because the middle row's pins still faced north while their data
came from or went to the south pins.

With the SRAMs on the edges, every path from the pins to the datapath runs over
rows. At a trial global route (run r05) this arrangement had a fifth less wire
than the fenced rows (2,733,775 um against 3,399,134 um) and 25 global-route
segments over SRAMs against 450.

Where the units sit
-------------------

No fence or region is set, so the placer decides. In run r06 it put the
projection, reconstruction and update arrays in the centre between the basis
SRAMs, and the spectrum capture registers under the north row. The edge
filter, peak fit, result FIFO, register file and most of the sequencer went to
the south band, next to the result and AXI4-Lite pins. The table gives the
median position of each unit's registers in ``3_place.odb`` and the share of
them below the band's north edge (y = 419.58 um).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Unit
     - Registers
     - Median position (um)
     - In the south band
   * - ``pixel_input``
     - 74
     - (722, 962)
     - 35%
   * - ``line_sequencer``
     - 273
     - (1244, 180)
     - 85%
   * - ``spectrum_buffer``
     - 74
     - (1298, 1091)
     - 0%
   * - ``basis_memory``
     - 211
     - (1108, 648)
     - 27%
   * - ``projection``
     - 267
     - (859, 735)
     - 0%
   * - ``reconstruction``
     - 271
     - (1085, 932)
     - 0%
   * - ``basis_update``
     - 671
     - (937, 592)
     - 20%
   * - ``edge_filter``
     - 465
     - (1018, 251)
     - 94%
   * - ``peak_fit``
     - 258
     - (594, 123)
     - 100%
   * - ``result_fifo``
     - 366
     - (392, 172)
     - 100%
   * - ``register_file``
     - 139
     - (1279, 59)
     - 100%
   * - ``reset_sync`` (two)
     - 4
     - (1576, 9) and (1610, 13)
     - 100%

The band is therefore not kept for the pin interfaces alone. The nets between
the filter, the fit and the sequencer on one side and the arrays on the other
cross its north edge like any other.

Pin edges and traffic
---------------------

All 194 signal pins lie on Metal2 along the south edge at a 9.12 um pitch, from
x = 14.40 to 1774.56 um, in the order of the pin order file. The pixel stream
is at the west end, followed by the result stream, AXI4-Lite, and then the
clocks, resets and scan ports at the east end. The supply pins are the
TopMetal1 straps (see Power grid).

Traffic between the south band and the centre crosses the band's north edge at
y = 419.58 um. In the placed database (``3_place.odb``, run r06) 942 nets have
pins on both sides of that line. Of these, 537 are driven from the band or by
a port and 405 from the centre, and 3 are clock nets before the tree. Only 104
are driven by a register and 38 by an SRAM pin buffer. The rest are logic and
repair-buffer nets of units that straddle the line, such as the update array
and the sequencer. After the clock tree and repair (``5_1_grt.odb``) the count
is 1,002, of which 14 are clock nets.

The nets cross on the vertical layers Metal2, Metal4 and TopMetal1. Between
the side SRAMs (1411.75 um) Metal2 and Metal4 have 2,941 tracks each.
TopMetal1 passes over the side SRAMs too and has 437 tracks across the core
that are clear of the supply straps. The global router keeps 65% of Metal2 in
reserve for pin access and 15% of Metal4 and TopMetal1. The last two columns
count the nets whose global-route guides cross the edge on each layer in
``5_1_grt.odb``, against what the router has left.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Tracks
     - Left to the router
     - Nets across
     - Use
   * - Metal2
     - 2,941
     - 1,029
     - 701
     - 68%
   * - Metal4
     - 2,941
     - 2,500
     - 555
     - 22%
   * - TopMetal1
     - 437
     - 371
     - 12
     - 3%
   * - all
     - 6,319
     - 3,900
     - 1,268
     - 33%

The edge uses a third of the tracks left to the router, and Metal2 is the
busiest layer there. Global routing reported no overflow on any layer.

Pin-to-register distances
-------------------------

The port budgets (see Budgets) assume that each input reaches its first
register, and each output leaves its last register, over a short wire. The
table gives the Manhattan distance from the pin to those registers in
``3_place.odb`` (run r06). Typical is the median over the interface's ports of
each port's farthest register. For ``scan_en`` and ``scan_mode``, which are
single ports, it is the median over the registers they reach.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 44

   * - Interface
     - Ports
     - Typical (um)
     - Largest (um)
     - Farthest pair
   * - pixel stream
     - 27
     - 61
     - 2,000
     - ``px_valid`` to ``u_basis_memory.b_enable[2]``
   * - result stream
     - 35
     - 104
     - 508
     - ``res_tready`` to ``u_result_fifo.queued[0][98]``
   * - AXI4-Lite
     - 106 of 110
     - 256
     - 747
     - ``axil_wdata[19]`` to ``u_register_file.basis_wdata[19]``
   * - resets
     - 2
     - 21 and 48
     - 48
     - ``ctrl_rst_n`` to ``u_ctrl_reset.first``
   * - scan chains
     - 16
     - 1,572
     - 2,046
     - ``u_basis_update.basis_delay[0][634]`` to ``scan_out[4]``
   * - ``scan_en``
     - 1 (3,077 registers)
     - 1,249
     - 2,118
     - ``scan_en`` to ``u_basis_memory.basis[62]``
   * - ``scan_mode``
     - 1 (170 registers)
     - 457
     - 1,856
     - ``scan_mode`` to ``u_line_sequencer.count[6]``

We measured with a script outside the flow. It loads ``3_place.odb`` with the
functional constraints as the flow does (``scan_en`` free, ``scan_mode`` held
at 0), asks the timer for the registers one stage from each port (the
endpoints of paths from an input, the startpoints of paths to an output) and
measures from the centre of the pin to the centre of the register cell. For
``scan_mode`` the hold at 0 was lifted. ``axil_awaddr[1:0]`` and
``axil_araddr[1:0]`` drive nothing and have no register.

The pixel and result data pins have their registers within 250 um, the
AXI4-Lite pins within 750 um and the resets within 50 um. The long ones are
these.

* ``px_valid`` and ``px_sol`` reach 22 registers each, up to 2.0 mm away.
  Besides the input register they feed the sequencer's line framing and the
  basis-access grant in the cycle they arrive (an access is granted only when
  no ``px_sol`` is at the pins), so they reach the access and port B control
  registers beside all three basis SRAMs.
* ``res_tready`` reaches 107 registers of the result FIFO's output stage, up
  to 508 um away.
* The scan chains are stitched by location across the whole block, so a
  chain's first and last flops can lie up to 2 mm from its pins. ``scan_en``
  reaches every scan flop and both clock gates.


Power grid
==========

Metal1 rails follow the rows. Metal5 straps, 1.6 um wide at a 75.6 um pitch,
run east to west over the logic midway between two rails, because a strap over
a rail would block that rail's via stack. TopMetal1 straps, 3.6 um wide, run
north to south over the whole height of the block, with VDD and VSS
alternating 37.8 um apart (75.6 um pitch per net). They are the block's supply
pins, where the chip's TopMetal2 grid lands from above. Metal1 and Metal5 both
run east to west, so both reach the mesh through via stacks to TopMetal1. The
block uses nothing on TopMetal2. It has one supply pair, ``VDD`` and ``VSS``,
and the SRAMs' ``VDDARRAY!`` joins ``VDD``.

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are strips on Metal4, and
how they join the grid depends on the orientation.

* In the SRAMs in R0 (spectrum 0 and 1, basis 0) the strips run north to
  south. Metal5 straps 2.2 um wide at a 30 um pitch cross them and carry them
  up to TopMetal1. ``VDD!`` covers only the band along the pin edge and
  ``VDDARRAY!`` the array, and the 30 um pitch puts at least two VDD straps
  across each.
* In the turned SRAMs (basis 1 and 2) the strips run east to west, across the
  block's TopMetal1 straps. Each crossing of a strap with a strip of its own
  net gets a via stack from Metal4 to TopMetal1 (240 on each SRAM), and these
  SRAMs have no Metal5 straps of their own.

The power grid stage counts every Metal4 supply strip of every SRAM and stops
when one has no via. Run r06 has 544 strips (112 on each basis SRAM, 104 on
each spectrum SRAM) and none open. With the TopMetal1 straps moved by 36.4 um
as a bad input, the stage reported 32 open strips and failed (run r05).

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

Sign-off's ``ir`` check takes the power of the workload run, which averages
the line stream with long idle stretches. In release 1.3 that was 22.2 mW
and gave 0.033%, while the line stream alone draws 52.3 mW (run r15). From
release 1.4 the drop is also taken with the operating window's power, and the
integration notes give both figures.


Budgets
=======

The external delays and uncertainties are the specification's limits. The
port budgets count from the mean clock arrival at the registers of the port's
clock, as sign-off times them, so the clock tree's insertion delay is not part
of them. What is left inside the block at 130 MHz is:

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Path
     - Derivation (ns)
     - Budget inside
   * - ``px_*`` to first flop
     - 7.692 - 3.4 - 0.25
     - 4.04 ns
   * - ``res_tready`` to first flop
     - 7.692 - 3.8 - 0.25
     - 3.64 ns
   * - mean clock arrival to ``res_tvalid``, ``res_tlast``, ``res_tdata``
     - 7.692 - 3.8 - 0.25
     - 3.64 ns
   * - ``axil_*`` in and out
     - 15.384 - 8.5 - 0.5
     - 6.38 ns
   * - ``core_rst_n`` to its synchronizer, functional mode
     - 7.692 - 0.5 x 7.692 - 0.25
     - 3.60 ns
   * - ``ctrl_rst_n`` to its synchronizer, functional mode
     - 15.384 - 0.5 x 15.384 - 0.5
     - 7.19 ns
   * - every port in shift mode, core and control chains
     - 40 - 10 - 0.25, 40 - 10 - 0.5
     - 29.75 ns, 29.50 ns
   * - SRAM ``DOUT`` to capture flop, slow corner
     - 7.692 - 0.25 - 6.69 x 1.05
     - 0.42 ns plus the SRAM clock advance, less 0.15 to 0.2 ns of OCV
   * - control flop to core flop
     - 7.692 - 0.45
     - 7.24 ns
   * - core flop to control flop
     - 7.692 - 0.7
     - 6.99 ns
   * - hold between the clocks
     - 0.05 + 0.2
     - 0.25 ns needed

The uncertainties between the clocks are the constraints' own, 0.45 ns
(0.25 + 0.2) into ``core_clk`` and 0.7 ns (0.5 + 0.2) into ``ctrl_clk`` (see
Clocks and resets). Every output is driven straight from a flop, and every
input reaches its first flop through a few gates at most (the stream and AXI
handshakes). Sign-off's ``clocks`` check holds the registers on port paths
within 300 ps of the mean arrival, or 500 ps with macros, so a port register
on a late branch eats into its budget.

Note that the hand-off Liberty model counts differently. Its clock-to-output
arcs run from the clock pin and include the block's clock tree. In the 1.3
model at the slow corner, ``res_tvalid`` reads 3.47 ns at the 20 fF load, of
which about 2.6 ns is the tree (the mean ``core_clk`` arrival at slow was 2.581
ns, ``make clock-report`` on the 1.3 layout). Measured from the clock pin
against 3.64 ns that leaves 0.17 ns, and a deeper tree at 130 MHz would use it
up. The chip must therefore balance the block's clock pins with the insertion
delay, as the integration notes ask (Insertion delay). Inside the block we keep
the result output registers on a short branch of the tree, within sign-off's
bound, or build a shallower tree, and sign-off's ``output_setup`` at slow
judges it.

SRAM timing
-----------

The SRAMs are timed by the kit's Liberty views of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (basis) and
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (spectrum): the ``slow_1p08V_125C`` view
at the slow corner and the ``fast_1p32V_m55C`` view at the fast corner (the
kit has no SRAM view at -40 C, and the flow reads the -55 C one). Every
figure below is read from those tables at the slow view's index points, with
the fast view interpolated linearly to the same slews, and is the later of
the larger of rise and fall.

The read access (``A_CLK`` or ``B_CLK`` to ``DOUT``) grows with the clock
slew at the SRAM's clock pin and with the load on ``DOUT``. The load is the
pin buffer beside each output and the short wire to it, 5 to 35 fF. For the
clock slew we take about 60 ps and allow up to about 190 ps.

.. list-table:: Read access at the slow corner (ns)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock slew
     - ``DOUT`` load
     - Basis (2P)
     - Spectrum (1P)
   * - 8 ps
     - 0.8 fF
     - 6.56
     - 6.38
   * - 62 ps
     - 5.1 fF
     - 6.59
     - 6.41
   * - 62 ps
     - 10 fF
     - 6.60
     - 6.43
   * - 62 ps
     - 34 fF
     - 6.65
     - 6.48
   * - 192 ps
     - 5.1 fF
     - 6.62
     - 6.45
   * - 192 ps
     - 34 fF
     - 6.69
     - 6.51

The first row is the table's first entry, which release 1.3 took as the access
(design review, Review of the 130 MHz plan). At 130 MHz the budget is taken at
the last row, the basis SRAM's 6.69 ns. With sign-off's 5% OCV that is 7.02 ns,
and 7.692 - 0.25 - 7.02 leaves 0.42 ns (0.60 ns for the spectrum SRAMs). The
SRAM clock pins are fed ahead of the flops, which adds the advance to this
budget. The SRAM's clock and the capture flop's clock part somewhere in the
tree, and below that point sign-off derates one branch late and the other early
by 5%, about 0.15 to 0.2 ns together. No logic may sit between ``DOUT`` and its
capture register, because what is left must carry the pin buffer, the wire and
the flop's setup.

At 130 MHz the SRAM clock advance is set to about 1.0 to 1.5 ns at the slow
corner (0.5 to 0.9 ns in release 1.3), at clock-tree synthesis. That gives the
read 0.42 + 1.0 - 0.2 = 1.22 ns to 0.42 + 1.5 - 0.15 = 1.77 ns. The advance
comes out of the SRAM input paths, whose launching flops see the clock later,
so it cannot grow freely. The inputs must meet the SRAMs' own setup and hold:

.. list-table:: SRAM input setup and hold, worst case (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pins
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - address (``ADDR``)
     - -0.47
     - 1.02
     - -0.07
     - 0.49
   * - data and mask (``DIN``, ``BM``)
     - -0.71 (-0.59)
     - 1.09 (0.96)
     - -0.12 (-0.09)
     - 0.43 (0.39)
   * - enables (``MEN``, ``WEN``, ``REN``)
     - 0.56
     - 0.57
     - 0.31
     - 0.34

The figures are the worst over clock slews of 62 to 192 ps and data slews of
8 to 192 ps. Setup is worst at the low clock slew and the high data slew, hold
at the high clock slew and the low data slew. Where the two macros differ, the
spectrum SRAM's figure is in parentheses. Over the whole table, with slews up
to 595 ps, an enable's setup reaches 0.97 ns and an address's hold 1.38 ns at
slow, and sign-off times every pin at its own slew. Release 1.3's hold figures
of 1.03 ns at slow and 0.40 ns at fast were the first entries of the basis
SRAM's data hold tables.

The tightest input is an enable. Launched at the mean clock arrival, it has
7.692 - 0.25 - 1.5 - 0.56 - 0.2 = 5.18 ns at an advance of 1.5 ns (5.68 ns at
1.0 ns) for the flop, the wire across the block and the driver beside the
pin. Address and data have more, since their setup is negative.

For hold the advance works the other way. With 1.0 ns of advance and about
0.45 ns of clock-to-output, less 0.2 ns of OCV, a data input at the slow
corner clears its 1.09 ns of hold by about 0.16 ns. At the fast corner the
whole tree, and the advance with it, is about 0.4 times as long as at slow
(mean ``core_clk`` arrival 1.035 against 2.581 ns in 1.3), so the advance
comes to about 0.4 to 0.6 ns against 0.43 ns of hold. Hold is therefore still
repaired on every SRAM input at both corners.

The kit's SRAM views give no minimum cycle time. None of the six views of the
two macros (slow, typical and fast) has a ``min_period``. Each clock pin has
only a minimum pulse width for the high phase, 0.40 ns at slow, 0.21 ns at
typical and 0.12 ns at fast, against a high phase of about 3.85 ns at
7.692 ns. At 130 MHz the SRAMs therefore rest on their access time and their
minimum pulse width only. Whether the array's own cycle fits in 7.692 ns is
not stated by the models and cannot be checked from them.

Other budgets
-------------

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
     - ceiling 64,000 cells
     - 37,262 synthesized without buffers, 45,498 placed, 47,562 after
       global route (run r06, see Sizing)


Sizing
======

``COMPONENTS`` moves the size most. Each component adds a basis SRAM
(150,650 um2) and six multipliers, while throughput and latency stay the same.
Three components were planned and kept after the first synthesis. The memories
hold exactly one line per spectrum SRAM (512 words of two 12-bit pixels, 8 bits
of each word unused) and one component per basis SRAM (512 words of two 16-bit
values). The result FIFO holds four groups of four words.

The plan expected about 32,000 cells placed. The block came out at 45,498
standard cells placed and 47,562 after global route, plus the five SRAMs, which
is still well under the ceiling of 64,000. About two fifths of the difference
is the synthesized netlist, which came out above the plan's estimate, and the
rest is what the flow adds for the ties, the pins, the SRAMs, the clock trees
and repair.

Release 1.4 adds 174 flops to the update array: the residual copies in its
slices, 2 lanes x 3 components x 13 bits = 78, and the fifth ``basis_delay``
stage, 3 components x 32 bits = 96. With ``COMPONENTS`` = K the copies come to
26K flops and the stage to 32K. The figures below are those of run r06.

Cell count
----------

Synthesis (``1_synth_stat.txt``, run r06) gives 76,594 cells with the SRAMs.
Of these, 39,327 are synthesis buffers (39,324 ``sg13g2_buf`` cells and 3
``sg13g2_dlygate4sd2_1``), which the floorplan stage removes because the repair
steps buffer again on real wires::

    [INFO RSZ-0026] Removed 39327 buffers.

That leaves 37,262 standard cells, namely 34,183 logic cells, 3,075 flops, 2
clock gates and 2 tie cells. The floorplan stage then gives every constant pin
its own tie cell (see Tie cells). From there on each stage adds cells, as the
table shows for every database of run r06.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Cells
     - ``2_1_floorplan.odb``
     - ``3_place.odb``
     - ``4_cts.odb``
     - ``5_1_grt.odb``
   * - logic
     - 34,183
     - 34,183
     - 34,183
     - 34,183
   * - flops
     - 3,075
     - 3,075
     - 3,075
     - 3,075
   * - clock gates
     - 2
     - 2
     - 2
     - 2
   * - tie cells
     - 3,993
     - 3,985
     - 3,985
     - 3,985
   * - port buffers
     - 0
     - 187
     - 187
     - 187
   * - SRAM pin buffers
     - 0
     - 586
     - 586
     - 586
   * - input diodes
     - 0
     - 105
     - 105
     - 107
   * - repair buffers of global placement
     - 0
     - 3,298
     - 3,298
     - 3,298
   * - electrical repair buffers
     - 0
     - 67
     - 67
     - 67
   * - setup repair buffers
     - 0
     - 10
     - 52
     - 398
   * - hold cells
     - 0
     - 0
     - 255
     - 346
   * - clock tree buffers
     - 0
     - 0
     - 865
     - 865
   * - clock tree dummy loads
     - 0
     - 0
     - 381
     - 381
   * - ``ctrl_clk`` delay buffers
     - 0
     - 0
     - 15
     - 15
   * - SRAM clock buffers
     - 0
     - 0
     - 5
     - 5
   * - antenna diodes
     - 0
     - 0
     - 0
     - 62
   * - standard cells
     - 41,253
     - 45,498
     - 47,061
     - 47,562
   * - area with the SRAMs (um2)
     - 1,126,277
     - 1,211,334
     - 1,262,778
     - 1,269,954
   * - utilization
     - 46.0%
     - 49.5%
     - 51.6%
     - 51.8%

Placement adds a buffer at every port that switches (103 inputs, 83 outputs
and ``scan_mode``), the 330 drivers and 256 buffers at the SRAM pins, and a
diode at each of the 105 inputs other than the clocks that reach a gate.
Timing-driven global placement keeps the 3,298 buffers of its own electrical
repair. The scan flops replace the plain ones one for one, and with 38 of them
sized up they raise the flop area from 150,641 to 195,344 um2. That is about
half of the 85,057 um2 that placement adds.

The clock tree stage adds 865 tree buffers (5 of them balance the latency of
``core_clk``), 381 dummy loads that the tree builder uses to balance its
branches, 15 delay buffers at the root of ``ctrl_clk`` and one buffer beside
the clock pins of each SRAM. Hold repair at both corners adds 255 delay cells.

Global route adds 346 setup buffers, 91 hold cells, the diodes on the two clock
inputs and 62 antenna diodes, 26 of which sit on tie nets at the pins of basis
SRAMs 1 and 2. Note that the stage's log reports one hold buffer
(``RSZ-0032 Inserted 1 hold buffers``), while ``5_1_grt.odb`` holds 91 more
hold cells than ``4_cts.odb``. The figures in the table are counted in the
databases.

Tie cells
---------

Synthesis ties every constant to one ``sg13g2_tiehi`` and one
``sg13g2_tielo``. The floorplan stage gives each constant pin its own tie cell
so that no constant net spans the block, 3,993 in all (3,150 high, 843 low).
Scan stitching then removes the eight that held ``scan_out`` low, which leaves
3,985 in ``3_place.odb``, and that count holds through ``5_1_grt.odb``. The
first synthesis (run r01) recorded 3,983. Every tie cell drives exactly one
pin, and the loads are these.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Load
     - Tie
     - Pins
   * - ``RESET_B`` of every flop
     - high
     - 3,075
   * - SRAM BIST inputs (``A_BIST_*``, ``B_BIST_*``)
     - low
     - 624
   * - basis SRAM port A write side (``A_WEN``, ``A_BM``, ``A_DIN``)
     - low
     - 195
   * - basis SRAM port A read enable (``A_REN``)
     - high
     - 3
   * - spectrum SRAM write mask (``A_BM``)
     - high
     - 64
   * - spectrum SRAM data bits 24 to 31 (``A_DIN``)
     - low
     - 16
   * - SRAM read timing (``A_DLY``, ``B_DLY``)
     - high
     - 8
   * - scan flop pins
     -
     - 0
   * - constant bits of logic
     -
     - 0
   * - total
     -
     - 3,985

Three quarters of them hold the flops' asynchronous reset off. Synthesis maps
every flop to ``sg13g2_dfrbpq``, which has an active-low ``RESET_B``, and no
flop uses an asynchronous clear (see Clocks and resets), so each ``RESET_B`` is
tied high. The rest hold SRAM pins at a fixed value: the BIST port of every
SRAM, the write side and the read enable of the basis SRAMs' read-only port A,
the spectrum SRAMs' write mask and unused top byte, and the read timing
inputs.
None drives a scan pin, because the scan swap and the stitching connect
``SCE`` and ``SCD``, and none a bit of logic, because synthesis folds constants
into the gates.

Antenna diodes
--------------

The block holds three kinds of ``sg13g2_antennanp`` (run r24, release
1.4.3):

* one beside each of the 107 inputs that reach a gate, for the chip's long
  wires (the clock inputs' after the tree);
* one beside each SRAM signal input (1,248, the SRAM clock pins among them)
  and beside each cell input that an SRAM output drives (240, the SRAM
  output buffers and two wire buffers), put in before the first global route
  and again after each ECO's edits (``flow/macro_diodes.tcl``), 1,490 in
  all;
* those of the router's antenna repair, 59.

The SRAM pins need their own. The SRAMs' LEF gives an input's own wire up
to 178 of the ratio limit of 200 (``B_BIST_EN`` of the two-port SRAM), and
the tied inputs of the BIST port are driven by tie cells that may stand
hundreds of um from the pin. A piece of route at the pin that joins its
driver only through a higher metal then counts against the SRAM's small gate
alone; the router's check, which takes the SRAM input from its LEF, passed
such inputs in the 1.4.2 layout. ``make diode-check`` requires a diode within 45 um of each SRAM
input and 20 um of each gate that an SRAM drives, and ``make antenna-strict``
judges the GDS with the gates inside the SRAMs and a driver counted only
from the metal that joins it.


Spare cells
-----------

The base layers carry clusters of spare cells, so that a later functional
change can be made in metal only. The plan is ``flow/spares.txt``, which the
spare stage (``flow/spares.tcl``) reads to build the clusters and the spare
check (``make spare-check``) reads to hold the layout to it.

Each cluster holds the same 14 logic cells, chosen for the fixes that a
control change usually needs, at a drive strength that can carry a local net
of a few hundred micrometres, and one clock gate kept for a later change.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 15 25

   * - Kind
     - Cell
     - Count
     - Inputs tied
     - Names
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - low
     - ``spare_cCC_inv_0``, ``_1``
   * - buffer
     - ``sg13g2_buf_2``
     - 2
     - low
     - ``spare_cCC_buf_0``, ``_1``
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2
     - high
     - ``spare_cCC_nand2_0``, ``_1``
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
     - low
     - ``spare_cCC_nor2_0``, ``_1``
   * - AOI21
     - ``sg13g2_a21oi_2``
     - 1
     - low
     - ``spare_cCC_aoi21_0``
   * - OAI21
     - ``sg13g2_o21ai_1`` (the kit's only size)
     - 1
     - high
     - ``spare_cCC_oai21_0``
   * - MUX2
     - ``sg13g2_mux2_2``
     - 1
     - low
     - ``spare_cCC_mux2_0``
   * - XOR2
     - ``sg13g2_xor2_1`` (the kit's only size)
     - 1
     - low
     - ``spare_cCC_xor2_0``
   * - clock gate
     - ``sg13g2_slgcp_1`` (the kit's only scan clock gate)
     - 1
     - low
     - ``spare_cCC_cg_0``
   * - flip-flop
     - ``sg13g2_sdfrbpq_2``
     - 2
     - low
     - ``spare_cCC_dff_0``, ``_1``

The flip-flops are the scan flop with reset that every register of the design
uses, one size up. Every input of a spare but a flip-flop's ``CLK`` is tied,
and every output is left open. Each cluster ties its inputs through its own
tie cells, never to a signal and never straight to a rail: one
``sg13g2_tiehi`` for the seven NAND2 and OAI21 inputs, two ``sg13g2_tielo``
for the sixteen other gate inputs, one ``sg13g2_tielo`` for the clock gate,
which holds its ``GATE``, ``SCE`` and ``CLK`` low, and one ``sg13g2_tielo`` for
each flip-flop, which holds its ``D``, ``SCD``, ``SCE`` and ``RESET_B`` low.
No tie drives more than eight inputs, the kit's fanout limit. A cluster is
therefore 21 cells, the table's 15 and six ties.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Tie cell
     - Net
     - Loads
   * - ``spare_cCC_tiehi_0``
     - ``spare_cCC_hi_0``
     - NAND2 and OAI21 inputs
   * - ``spare_cCC_tielo_0``, ``_1``
     - ``spare_cCC_lo_0``, ``_1``
     - the other gate inputs
   * - ``spare_cCC_tielo_cg0``
     - ``spare_cCC_lo_cg0``
     - ``GATE``, ``SCE`` and ``CLK`` of ``spare_cCC_cg_0``
   * - ``spare_cCC_tielo_flop0``, ``_flop1``
     - ``spare_cCC_lo_flop0``, ``_flop1``
     - ``D``, ``SCD``, ``SCE`` and ``RESET_B`` of ``spare_cCC_dff_0``, ``_1``

Held at a constant, the gates never switch, so they draw only leakage. The
clock gate is tied off whole and its ``GCLK`` is left unconnected. We first
put the flip-flops behind it with ``GATE`` low, but timing analysis carries the
tied enable through the gate, so the flip-flops counted as unclocked, and the
tree builder padded the gate's branches with delay buffers. Off the tree, the
gate waits for a change that adds a gated register group.

The flip-flops cannot be tied off the same way, because sign-off takes a
register whose clock pin carries no clock as unconstrained. The clock tree
stage therefore hangs each one on the nearest existing leaf of ``core_clk``'s
trees that has fewer than eight loads, ungated or behind one of the design's
clock gates. A leaf is a net driven by a clock buffer or a gate's ``GCLK``
that clocks registers. Sharing a leaf with logic adds a pin and a short wire
to it, and no clock buffer drives spares alone. Their clock pins do switch
and draw clock power, while their outputs stay low.

The spare check holds the clock gate's three inputs on its own tie-low with
``GCLK`` driving nothing. It holds every flip-flop's ``CLK`` on a ``core_clk``
leaf (traced from the pin through buffers, inverters and clock gates) that
clocks at least one register of the logic, within 350 um of the nearest such
register (Manhattan, centre to centre). No net of the clock trees may clock
spares alone. In a trial run of the clock tree stage the 110 flip-flops hang on 80
leaves, 77 of them behind a clock gate of the design, and the farthest is
``spare_c52_dff_1``, 156.7 um from a register of its leaf.

The flip-flops are on no scan chain. The chains are stitched before the
spares are added, and the scan checks count them out by name.

Where they stand
~~~~~~~~~~~~~~~~

The 55 clusters are spread where the logic is in the placed picture of
release 1.0.1. Clusters 00 to 45 lie on a grid of 200 um by 150 um over the
standard-cell area, from x = 300 to 1500 um and y = 75 to 975 um, leaving out
the corners where the grid falls on almost no logic. Clusters 46 to 49 halve
the pitch between the register file and the line sequencer, at x = 1200 and
1400 um and y = 150 and 300 um, where control changes are most likely to land.
Clusters 50 to 54 cover the edges of the logic: under spectrum 0 and
spectrum 1 at y = 1095 um, under basis 2 and basis 1 at (1720, 250) and
(100, 150) um, and the east end of the pin band at (1500, 75) um.

A cluster takes two rows. The clock gate, the two flip-flops and their ties
sit in the row that holds the plan's centre, and the gates and their ties in
the row below, one site apart and centred on the plan's x. The stage places
them after global placement and before any repair, buffering or the clock
trees, and fixes them, so that detailed placement moves the logic around them
and every later stage, the database and the views carry them unchanged. Every
spare but the flip-flops is also marked dont_touch, and so is every spare net.
The flip-flops are left free, because the clock tree stage connects their
``CLK`` and a dont_touch cell cannot be rewired (ODB-0370). No spare lies
within the SRAMs' 10 um keep-out or in the pin channel, the 20 um band along
the core's south edge that holds the port buffers and diodes.

The total is 1,155 cells (770 logic cells, 55 clock gates and 330 tie cells),
2.4% of the 47,574 standard cells of release 1.0.1 without fill (the kit needs
no tap cells). Up to release 1.2 it was 1,045 cells, without the clock gates
and their ties. On 1.0.1's placement the farthest logic cell lay 297 um
(Manhattan, centre to centre) from the nearest spare of some kind. The plan's
bound is 350 um, which the spare check holds on the routed layout. On the
release 1.1 layout the farthest logic cell is a port buffer at the east end of
the pin band, 311.6 um from the nearest NAND2 (``make spare-check``).

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change may use Metal1 to TopMetal1 and the vias between them (Via1 to
TopVia1). Contacts and every layer below them are base layers and stay. A
spare is taken into use by cutting its inputs from the tie net, wiring them to
the signals, and wiring its output to the loads. The tie cells then stay in
place, with fewer loads.

A spare flip-flop is freed by cutting its ``spare_cCC_lo_flopI`` net. Its
clock is already on a ``core_clk`` leaf near the cluster. A register that
needs ``ctrl_clk`` or another branch of ``core_clk`` moves ``CLK`` to a leaf
net of that clock with fewer than eight loads (for ``ctrl_clk`` a
``clknet_5_*__leaf_ctrl_clk`` net, driven by a ``clkbuf_5_*__f_ctrl_clk``
buffer), which adds a pin and a short wire to that leaf, so the change is
signed off again in every mode. A group of new registers with an enable takes
the clock gate. Its ``CLK`` and ``GATE`` come off ``spare_cCC_lo_cg0``,
``CLK`` goes to a leaf with room and ``GATE`` to the enable, the group's
``CLK`` pins go to ``GCLK``, and ``SCE`` stays low. The design resets
synchronously, so the flip-flop's ``RESET_B`` moves to the cluster's tie-high
(seven loads, so one more is allowed), and the synchronized reset reaches its
``D`` through a spare gate. The flip-flop stays off the scan chains, with
``SCE`` low, unless the change also restitches a chain, and the change lists
it as untested by scan.


Change 1.2
~~~~~~~~~~

Release 1.2 adds ``STATUS.BASIS_REFUSED`` and ``INFO.REVISION`` (interface
specification, Registers) to the 1.1 layout in metal only. The RTL gains one
register and three small pieces of logic in ``register_file``, all on
``ctrl_clk``:

- ``basis_refused`` is set when a basis access ends with SLVERR
  (``basis_req``, ``basis_ack`` and ``basis_err`` together, the cycle in which
  the response is registered) and cleared by a ``STATUS`` write with
  ``axil_wstrb[0]`` and ``wdata[3]`` set. A refusal wins over a clear in the
  same cycle. The core's synchronized reset clears it, as it clears the rest
  of ``STATUS``, so this one ``ctrl_clk`` flop has the core reset. The reset is
  an ordinary timed path, like every other path between the two clocks.
- A ``STATUS`` read loads the register into ``axil_rdata[3]``.
- An ``INFO`` read sets ``axil_rdata[4]``, which is ``REVISION`` = 1.

Resynthesizing the new RTL would move every gate, so the change is mapped by
hand onto the 1.1 netlist. The nets that it joins were found on that netlist by
their logic function, with random vectors on every register output, and
sign-off's ``equiv`` proves the patched layout against the resynthesized RTL.
The patch is ``flow/metal_change.txt``, and the stage ``6_change``
(``flow/metal_change.tcl``) applies it to the routed 1.1 database and routes
only the nets that it touches.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare
     - Output net
     - Function
   * - ``spare_c05_dff_0``
     - ``u_register_file.basis_refused``
     - the register; ``CLK`` on ``clknet_5_4__leaf_ctrl_clk``, ``RESET_B`` on
       ``spare_c05_hi_0``, ``D`` on ``refused_next``
   * - ``spare_c05_nand2_0``
     - ``refused_clear_word_n``
     - NAND of address 0x00C (``_056994_``) and ``basis_wdata[3]``
   * - ``spare_c05_oai21_0``
     - ``refused_hold_n``
     - low when the register holds: set and no clear, where ``_070770_`` is
       low for a strobed register write (``execute``, ``basis_write``,
       register hit and ``basis_strb[0]``)
   * - ``spare_c05_inv_0``
     - ``refused_request_acked``
     - ``basis_req`` and ``basis_ack``, from ``_056210_``
   * - ``spare_c05_buf_0``, ``_1``
     - ``refused_error_delayed``
     - ``basis_err`` delayed for hold (below)
   * - ``spare_c05_nand2_1``
     - ``refused_end_n``
     - low when a refusal ends
   * - ``spare_c05_aoi21_0``
     - ``refused_next``
     - next state, zero while the core reset is asserted (``_054286_``)
   * - ``spare_c05_nor2_0``
     - ``status_read``
     - ``execute`` with a register hit (``_056454_`` inverted) at address
       0x00C (``_057067_`` inverted)
   * - ``spare_c05_mux2_0``
     - ``rdata3_next``
     - the register in place of ``axil_rdata[3]``'s old next state on a
       ``STATUS`` read
   * - ``spare_c47_nor2_0``
     - ``info_read_high``
     - ``execute`` with a register hit (``net13995`` inverted) and
       ``address[4]`` (``_056572_`` inverted)
   * - ``spare_c47_aoi21_0``, ``spare_c47_inv_0``
     - ``rdata4_next``
     - ``axil_rdata[4]``'s old next state, or 1 when ``info_read_high`` and
       ``address[3:2]`` = 3 (``_057026_``)

The change takes 13 spares: 10 of cluster 05, which lies in the middle of the
register file's flops at (1276, 68) um, and 3 of cluster 47 at (1376, 144) um,
next to the inverted register-hit buffer and the address-7 decode. Every load
it adds to an existing net keeps that net at eight loads or fewer. The two
register-file flops ``axil_rdata[3]`` and ``axil_rdata[4]`` move their ``D`` to
the new nets, and their old next-state nets now feed the MUX2 and the AOI21.

``basis_err`` is launched by ``core_clk`` and caught by the new ``ctrl_clk``
flop through two gates, and its hold check carries the 0.25 ns uncertainty
between the clocks. Straight through, the flow's extracted timing gave it
+0.030 ns at the fast corner, so it passes the cluster's two spare buffers,
which bring it to about +0.1 ns, close to the block's worst hold figure.

The register joins scan chain 7, the ``ctrl_clk`` chain, at its nearest
point: ``SCD`` takes the net of ``axil_rdata[24]``'s ``Q``, ``basis_req``'s
``SCD`` moves to the new register's ``Q``, and ``SCE`` joins ``net16818``, a
``scan_en`` branch with five loads. Chain 7 is then 142 flops long, and no
flop of the change is untested by scan. No cell was added, removed, resized or
moved, the fill included.


Revision field
==============

``INFO.REVISION`` is set in the layout, so that a later metal revision can
change it without new base layers or spares. Each of its four bits is an
identification cell made of three kit cells (``u_identification.bits[k]``):
a tie-high (``u_high``), a tie-low (``u_low``) and a buffer (``u_select``)
whose output drives the register file's read multiplexer. The RTL joins the
buffer's input to the tie of the bit's value (``VALUE`` = 1, so bit 0 on the
tie-high and bits 1 to 3 on the tie-low), and keeps the other tie.

The flow keeps the twelve cells through synthesis cleanup, places each bit's
three cells side by side at (1430.88, 37.80) um in the south band, fixed, and
keeps the router out of a box over the two ties and the buffer's input on
Metal2 and Metal3 (``flow/identification.tcl``). The buffer's output is
routed like any net. After routing, finish draws each bit's selection wiring
in its box: from each tie's output a Via1 and a Metal2 stub up under a Metal3
bar that reaches the buffer's input, and a Via2 between the bar and the stub
of the selected tie only. The other stub is a net of its own with no load.

To change a bit, the Via2 moves from one stub to the other and the two ties
swap nets, so only the Via2 mask changes. The Via2 is drawn with pads no wider
than the 0.2 um stub and bar, since the kit's Via2 pad (0.21 um) would change
Metal2 as well. ``make revision-trial`` flips bit 0 on the routed database,
streams the GDS and compares it mask by mask with the layout's own, and fails
unless exactly one via layer differs.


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
