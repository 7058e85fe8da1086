=====================================
Timing-tool processor: interface
=====================================

``ttp`` has three interfaces. Pixels arrive on a stream without back-pressure
on ``core_clk``, results leave on an AXI4-Stream master on ``core_clk``, and
software reaches the settings, status and basis through an AXI4-Lite slave on
``ctrl_clk``. ``ctrl_clk`` is ``core_clk`` divided by two with aligned rising
edges. The sizing parameter ``COMPONENTS`` is 3 (2 to 4 accepted).

This document gives everything that can be observed at the pins. How the block
works inside is in the specification.


Ports
=====

All 194 signal pins are on the south edge, in the order of this table from
west to east. The budget is the external delay allowed outside the block at
the slow corner. It counts from the port's clock as it reaches the block's
registers, at their mean insertion delay, so the chip's clock tree must
balance the block's clock pins with that delay (see the integration notes). The minimum external delay is 0 ns. In shift mode every port has
10 ns in and out at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 12 46

   * - Port
     - Dir.
     - Width
     - Clock
     - Budget outside the block
   * - ``px_valid``
     - in
     - 1
     - core
     - 3.4 ns
   * - ``px_sol``
     - in
     - 1
     - core
     - 3.4 ns
   * - ``px_xoff``
     - in
     - 1
     - core
     - 3.4 ns
   * - ``px_data``
     - in
     - 24
     - core
     - 3.4 ns
   * - ``res_tvalid``
     - out
     - 1
     - core
     - 3.8 ns
   * - ``res_tready``
     - in
     - 1
     - core
     - 3.8 ns
   * - ``res_tlast``
     - out
     - 1
     - core
     - 3.8 ns
   * - ``res_tdata``
     - out
     - 32
     - core
     - 3.8 ns
   * - ``axil_awaddr``
     - in
     - 14
     - ctrl
     - 8.5 ns
   * - ``axil_awvalid``
     - in
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_awready``
     - out
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_wdata``
     - in
     - 32
     - ctrl
     - 8.5 ns
   * - ``axil_wstrb``
     - in
     - 4
     - ctrl
     - 8.5 ns
   * - ``axil_wvalid``
     - in
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_wready``
     - out
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_bresp``
     - out
     - 2
     - ctrl
     - 8.5 ns
   * - ``axil_bvalid``
     - out
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_bready``
     - in
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_araddr``
     - in
     - 14
     - ctrl
     - 8.5 ns
   * - ``axil_arvalid``
     - in
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_arready``
     - out
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_rdata``
     - out
     - 32
     - ctrl
     - 8.5 ns
   * - ``axil_rresp``
     - out
     - 2
     - ctrl
     - 8.5 ns
   * - ``axil_rvalid``
     - out
     - 1
     - ctrl
     - 8.5 ns
   * - ``axil_rready``
     - in
     - 1
     - ctrl
     - 8.5 ns
   * - ``core_clk``
     - in
     - 1
     -
     - 130 MHz (7.692 ns), 25 MHz in shift
   * - ``ctrl_clk``
     - in
     - 1
     -
     - 65 MHz (15.384 ns), ``core_clk`` divided by two, 25 MHz in shift
   * - ``core_rst_n``
     - in
     - 1
     - core
     - half the period, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - ctrl
     - half the period, active low
   * - ``scan_en``
     - in
     - 1
     -
     - held 0 in functional mode (timed at half the period), 1 in shift
   * - ``scan_mode``
     - in
     - 1
     -
     - held 0 in functional mode (timed at half the period), 1 in shift
   * - ``scan_in``
     - in
     - 8
     - chain's own
     - shift only
   * - ``scan_out``
     - out
     - 8
     - chain's own
     - shift only

Buses are placed with their top bit at the west end. Every output is driven straight
from a flop. After a reset every valid and ready output is low and
``res_tlast`` is 0. ``res_tdata``, ``axil_rdata``, ``axil_bresp`` and
``axil_rresp`` are defined only while their valid is high. The scan chains
and their clocks are given in the specification (Scan).


Pixel stream
============

A beat is a cycle with ``px_valid`` high. ``px_sol``, ``px_xoff`` and
``px_data`` are looked at only in beats. A line is 512 beats on consecutive
cycles, with ``px_sol`` on the first, followed by at least 8 cycles with
``px_valid`` low. Beat j carries pixel 2j in ``px_data[11:0]`` and pixel 2j+1
in ``px_data[23:12]``, both unsigned. ``px_xoff`` is taken with ``px_sol`` and
marks the whole line as taken with the X-ray off. The stream has no
back-pressure.

At the full rate a ``px_sol`` comes every 520 cycles, and the block takes this
rate without losing a line. Lines may come slower.

Acceptance
----------

``ENABLE`` decides only at a ``px_sol``, with the value that the core samples
at the edge that registers it.

* A ``px_sol`` while ``ENABLE`` is clear is ignored. It is not counted, does
  not advance the line number, and its beats are ignored.
* A ``px_sol`` while ``ENABLE`` is set advances the line number. It starts a
  line and a pass if no pass is running and its registering edge is at least
  520 cycles after the start edge of the previous pass (a flush counts as a
  pass). The ``px_sol`` is then accepted.
* Otherwise the ``px_sol`` is refused. ``LINES_DROPPED`` counts it and
  ``FRAMING_ERROR`` is set. It and its beats up to the next ``px_sol`` are
  ignored, and the stored line is left as it was, so the next pass still
  reconstructs it.

The start edge of a pass is the edge that registers its ``px_sol``. With lines
of 512 beats and 8 idle cycles, the next ``px_sol`` is registered exactly 520
edges later and is accepted.

Framing
-------

An accepted line is received whole when beats 0 to 511 come on consecutive
cycles and the cycle after beat 511 is not a beat without ``px_sol``. It then
becomes the stored line, and ``LINES_ACCEPTED`` counts it. It fails, and
``LINES_DROPPED`` counts it with ``FRAMING_ERROR`` set, in any of these cases:

* ``px_valid`` is low before beat 511 has arrived,
* a ``px_sol`` comes in mid-line. If ``ENABLE`` is set, that ``px_sol`` is
  also refused and counted once more (a pass is running). If ``ENABLE`` is
  clear, it is ignored as above and the line still fails.
* a 513th beat arrives, which is a beat without ``px_sol`` in the cycle right
  after beat 511.

A beat with ``px_sol`` right after beat 511 is not a 513th beat. The line is
received whole and the ``px_sol`` is refused as too early.

A failed line's pass still runs all 512 addresses and reconstructs the stored
line, if any. The failed line is neither stored nor used for an update, so
the next pass has no stored line and produces no group. Beats outside an
accepted line (after a refused or ignored ``px_sol``, or stray beats without
any ``px_sol``) are ignored, are not counted and set nothing.

Once every decision has been made, ``LINES_ACCEPTED + LINES_DROPPED`` equals
the number of ``px_sol`` seen while ``ENABLE`` was set, modulo 2^16.

Line number
-----------

The line number is an 8-bit count, modulo 256, of every ``px_sol`` seen while
``ENABLE`` is set, accepted or refused. A line gets the count's value before
the increment. It is 0 after a core reset, so the first line is line 0. Gaps
in the reported numbers show the dropped lines.

Flush and idle
--------------

Between passes the core watches ``ENABLE`` in every cycle. When it is clear
and a line is stored, the core starts a flush, a pass with no arriving line
that reconstructs and reports the stored line. The flush starts at least 520
cycles after the previous pass's start edge, and within 2 cycles once
``ENABLE`` is clear, a line is stored and those 520 cycles have passed. After
a flush no line is stored.

``STATUS.IDLE`` is high when no pass and no drain are running and no line is
stored. A pass runs from its start edge S to S + 520. The drain of a pass
lasts from its last address until its group has been written to the FIFO or
dropped and its basis writes are done. Its exact last cycle is not part of the
interface.

Coefficient latency
-------------------

The latency is measured from edge L, the edge that samples a line's last beat
at the pins, to the edge that registers the line's coefficients at the
reconstruction multipliers. It is 6 edges (L + 6), or 7 cycles counted from
the cycle in which the last beat is at the pins. The limit is 7 cycles. The
latency is internal, and the latency run measures it on the RTL.


Result stream
=============

Each pass that has a stored line, a normal pass or a flush, produces one
result group for the stored line: four 32-bit words, with ``res_tlast`` high
on the fourth. Groups come out in the order of the lines.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Bits
   * - 0
     - [15:0] edge, unsigned Q10.6. [16] X-ray off. [17] flush (the group
       came from a flush). [23:18] 0. [31:24] line number.
   * - 1
     - peak ``y[m]``, 24-bit signed, sign-extended to 32 bits
   * - 2
     - [15:0] ``c0``, [31:16] ``c1``, each 12-bit signed and sign-extended
       to 16 bits
   * - 3
     - [15:0] ``c2``, [31:16] ``c3``, the same way, 0 where the component is
       absent

The values are defined in the specification (Number formats). The edge lies in
224 to 65,248.

``res_tvalid`` stays high until ``res_tready`` is seen, and ``res_tdata`` and
``res_tlast`` do not change while ``res_tvalid`` is high and ``res_tready``
low. The FIFO holds 16 words, counting the one on ``res_tdata``. A group is
written only whole. A group is ready in the cycle that ends at edge S + 528 of
the pass that reconstructs its line. If fewer than 4 entries are free in the
cycle in which the group is ready, the whole group is dropped,
``GROUPS_LOST`` counts it and ``RESULT_OVERFLOW`` is set. A word leaving in
that same cycle does not make room.


Registers
=========

Registers are 32 bits wide at byte addresses. ``axil_awaddr[1:0]`` and
``axil_araddr[1:0]`` are ignored. Bits that are not listed read 0 and are not
written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 16 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``
   * - 0x004
     - ``SHIFTS``
     - RW
     - 0x0010_0909
     - [4:0] ``PROJ_SHIFT``, [12:8] ``RECON_SHIFT``, [20:16] ``RATE``,
       each 0 to 31
   * - 0x008
     - ``WEIGHTS``
     - RW
     - 0x0101_0101
     - [7:0] ``w0``, [15:8] ``w1``, [23:16] ``w2``, [31:24] ``w3``, each
       8-bit signed
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0x0000_0001
     - [0] ``IDLE`` (RO). [1] ``FRAMING_ERROR``, [2]
       ``RESULT_OVERFLOW`` and [3] ``BASIS_REFUSED``, sticky, write 1 to
       clear.
   * - 0x010
     - ``LINES_ACCEPTED``
     - RO
     - 0
     - [15:0], wraps
   * - 0x014
     - ``LINES_DROPPED``
     - RO
     - 0
     - [15:0], wraps
   * - 0x018
     - ``GROUPS_LOST``
     - RO
     - 0
     - [15:0], wraps
   * - 0x01C
     - ``INFO``
     - RO
     - constant
     - [3:0] ``COMPONENTS``, [7:4] ``REVISION``
   * - 0x1000 + k * 0x800 + 4 * j
     - basis k word j
     - RW
     - none
     - [15:0] b of pixel 2j, [31:16] b of pixel 2j+1, each Q1.15

``CONTROL``, ``SHIFTS`` and ``WEIGHTS`` are reset by the control reset.
``STATUS`` and the three counters are reset by the core reset. This includes
``BASIS_REFUSED``, although it is recorded on the ``ctrl_clk`` side, and the
control reset leaves it alone. The basis is reset by neither and is undefined
after power-up, so software must load it before it sets ``ENABLE``.

``REVISION`` counts the register map, not the layout. It is 1 from release
1.2 on, release 1.3 included, whose layout is new but whose registers are
those of 1.2. Release 1.1 reads 0 there, because unlisted bits read 0, and has
no ``BASIS_REFUSED``. Software that relies on ``BASIS_REFUSED`` should
therefore check ``REVISION`` first. With ``COMPONENTS`` = 3, ``INFO`` reads
0x0000_0013. From release 1.3 on each bit of ``REVISION`` is set by one via
between two tie cells (specification, Revision field), so a later metal
revision that changes the register map can raise it in one mask.

Basis address map
-----------------

Basis k, for k below ``COMPONENTS``, takes 2 KiB from 0x1000 + k * 0x800. Word
j (0 to 511) holds the values of pixels 2j and 2j+1.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Range
     - Contents
     - Response
   * - 0x0000 to 0x001F
     - registers
     - OKAY
   * - 0x0020 to 0x0FFF
     - none
     - DECERR
   * - 0x1000 to 0x17FF
     - basis 0
     - OKAY, or SLVERR while busy
   * - 0x1800 to 0x1FFF
     - basis 1
     - OKAY, or SLVERR while busy
   * - 0x2000 to 0x27FF
     - basis 2 if ``COMPONENTS`` > 2, else none
     - as above, else DECERR
   * - 0x2800 to 0x2FFF
     - basis 3 if ``COMPONENTS`` > 3, else none
     - as above, else DECERR
   * - 0x3000 to 0x3FFF
     - none
     - DECERR

AXI4-Lite behaviour
-------------------

The slave handles one transaction at a time. It takes the next address only
after the response of the current one has been accepted.

* A write is taken when ``axil_awvalid`` and ``axil_wvalid`` are both high.
  ``axil_awready`` and ``axil_wready`` are then high together for one cycle.
  The slave never takes AW without W or W without AW.
* When a write (both valids high) and a read (``axil_arvalid`` high) are
  pending in the same cycle, the write goes first and the read follows once
  the write response has been accepted. A read therefore waits for as long
  as the master keeps a whole write pending each time the slave is free.
  With only ``axil_awvalid`` high (no ``axil_wvalid``), the read goes first.
* ``axil_bvalid`` and ``axil_rvalid`` stay high until ``axil_bready`` and
  ``axil_rready`` are seen. A register access is answered one ``ctrl_clk``
  cycle after its address handshake, and a basis access three cycles after it
  (two when it is refused). Each core cycle with a ``px_sol`` at the pins can
  delay a basis access by one more cycle, and a core reset holds it until the
  reset ends.
* A request is taken only at an edge where its valids and ready are high
  together. A request whose valids fall before that edge, as in the master's
  reset, is neither carried out nor answered.

Responses are OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Effect
   * - RW register, read or write
     - OKAY
     - written bytes as strobed
   * - RO register, write
     - OKAY
     - none
   * - ``STATUS``, write
     - OKAY
     - ``FRAMING_ERROR``, ``RESULT_OVERFLOW`` and ``BASIS_REFUSED`` are
       each cleared where written 1, if ``axil_wstrb[0]`` is set
   * - basis word, no pass or drain running
     - OKAY
     - written bytes as strobed
   * - basis word, pass or drain running
     - SLVERR
     - ``BASIS_REFUSED`` set, read data 0
   * - any other address, including basis k >= ``COMPONENTS``
     - DECERR
     - none, read data 0

Byte strobes apply to the RW registers, to ``STATUS`` and to basis words, where
they become the SRAM's bit mask. A write with no strobe set changes nothing
and gets the response of its address.

A write takes effect by the edge that raises ``axil_bvalid``. A W1C clear of
``FRAMING_ERROR`` or ``RESULT_OVERFLOW`` acts one edge later, at the first core
edge of its pulse. A ``px_sol`` registered at any later edge uses the new
settings, and a read issued after the write response returns the new value. A sticky bit that a W1C write
clears stays cleared until its event happens again.

Basis access
------------

A basis read or write goes to SRAM port B of basis k. It is served whenever no
pass and no drain is running, whether ``ENABLE`` is set or not, and so also
while the stream pauses between lines with a line stored. If a pass or a drain
is running when the core sees the request, the access ends with SLVERR and
leaves the basis as it was. The edge that raises the SLVERR response also sets
``BASIS_REFUSED``, so a ``STATUS`` read issued after that response sees the
bit.

The core does not start an access in a cycle in which a ``px_sol`` is at the
pins (``px_valid`` and ``px_sol`` high). An access that it has started is
always finished before the next pass's first port A read. When such an access
writes the basis and the next line is accepted, the stored line is
reconstructed with the basis as written, while its coefficients came from the
basis as it was before.


Status and counters
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Bit or counter
     - Changed by
   * - ``IDLE``
     - high when no pass or drain is running and no line is stored
   * - ``FRAMING_ERROR``
     - set by every refused ``px_sol`` and every failed line
   * - ``RESULT_OVERFLOW``
     - set by every dropped group
   * - ``BASIS_REFUSED``
     - set by every basis access that ends with SLVERR, and by nothing else
       (a granted access or a DECERR leaves it as it was)
   * - ``LINES_ACCEPTED``
     - +1 for every line received whole
   * - ``LINES_DROPPED``
     - +1 for every refused ``px_sol`` and +1 for every failed line
   * - ``GROUPS_LOST``
     - +1 for every dropped group

The sticky bits (``FRAMING_ERROR``, ``RESULT_OVERFLOW`` and ``BASIS_REFUSED``)
are cleared only by a W1C write or a core reset. The counters wrap at 2^16 and
are cleared only by a core reset. The counters, ``FRAMING_ERROR`` and
``RESULT_OVERFLOW`` change at the edge after the one that registers their
event. A dropped group is registered at the edge ending its ready cycle.


Resets
======

Each reset pin is sampled by a two-flop synchronizer on its own clock. Let P be
the first edge of that clock that samples the pin low and Q the first edge
that samples it high again. The domain's flops take their reset values at
every edge from P + 2 to Q + 1, and Q + 2 is the first edge of normal
operation. The pin may change at any time, asynchronously to the clock.

A reset must be held for at least 4 cycles of its own clock (30.8 ns for
``core_rst_n``, 61.5 ns for ``ctrl_rst_n``). Both resets may be asserted and
released in any order and at any time relative to each other, each held for
its own minimum.

No port accepts a transfer while the logic behind it is in reset. During the
core reset ``res_tvalid`` is low and ``px_*`` beats are ignored. During the
control reset every ``axil_*`` ready and valid output is low. A transfer
that completes at an edge from P + 2 on is lost, and so is any AXI4-Lite
transaction in flight at P + 2, which gets no response. The master on each
port must therefore be reset with the logic behind it (see the integration
notes).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - core alone
     - the line in flight, the stored line, the pass pipeline and its
       520-cycle spacing (a ``px_sol`` registered at Q + 2 is accepted), any
       pending flush, the FIFO (a group can be cut short before
       ``res_tlast``), the counters, the sticky bits (``STATUS`` reads
       0x1), the line number, the acknowledge of a basis access
     - the settings, the basis, the AXI4-Lite slave and any transaction in
       it
   * - control alone
     - ``CONTROL``, ``SHIFTS``, ``WEIGHTS`` to their reset values, the
       AXI4-Lite slave to idle, a basis request
     - the counters, the status (``BASIS_REFUSED`` included), the line
       number, the line in flight with its settings copy, the stored line,
       the basis
   * - both
     - all of the above
     - the basis

After a control reset alone ``ENABLE`` is clear, so the core receives the line
in flight whole (with its own settings), then flushes it and stops.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read and write pending in the same cycle
     - The write goes first (see AXI4-Lite behaviour).
   * - Basis access during a pass or drain (normal or flush)
     - SLVERR, no effect, read data 0.
   * - Basis access seen in a cycle with a ``px_sol`` at the pins
     - Not started in that cycle. If the ``px_sol`` starts a pass, the access
       ends with SLVERR. If the ``px_sol`` is ignored or refused and no pass or
       drain is running, the access is served.
   * - Basis access started before a ``px_sol`` is registered
     - Finished before the pass's first port A read. The stored line is
       reconstructed with the basis as written.
   * - Basis access and the start of a flush
     - The order is free. Either the access is served first and the flush
       reconstructs with the basis as written, or the flush starts first and
       the access ends with SLVERR.
   * - Basis access during a core reset
     - The access waits. After the reset it is served again from the start
       (OKAY, or SLVERR if a pass has started first). A write that had
       already been made is made again with the same data, which changes
       nothing.
   * - Basis access during a control reset
     - No response is given. A write that the core had already started
       completes with all its data. Otherwise nothing is written.
   * - Core reset during an update pass
     - Port B writes stop at the reset. Every basis word is either updated
       whole or unchanged, and the updated words are words 0 to n of the pass
       for some n set by the edge of the reset.
   * - Access in the first cycle after a reset ends
     - Handled normally. The ready outputs can rise from edge Q + 2 on, and a
       basis access is served if no pass has started.
   * - Core reset in mid-group
     - Words that left before the reset are not repeated. The next group after
       the reset is whole.
   * - A setting written in mid-line
     - Used from the next ``px_sol``. The line in flight keeps its own copy,
       for its projection and for its reconstruction, update, filter and fit
       in the next pass.
   * - ``px_sol`` during a pass (mid-line or during a flush)
     - Refused (see Acceptance). In mid-line the arriving line fails as well.
       A flush runs on to its end.
   * - ``px_sol`` fewer than 520 cycles after the previous pass's start
     - Refused (see Acceptance). The stored line is kept.
   * - ``ENABLE`` cleared in mid-line
     - The line in flight is received whole (or fails on its own framing),
       then a flush reports it.
   * - ``ENABLE`` cleared between lines
     - If a line is stored, a flush reports it, then ``IDLE`` rises.
       Otherwise ``IDLE`` rises after the drain.
   * - ``ENABLE`` set again before the flush starts
     - No flush. The stored line is reconstructed by the next accepted pass.
   * - W1C clear of a sticky bit in the same cycle as the core sets it
     - The bit stays set. This holds at either of the two core edges of the
       ``ctrl_clk`` cycle in which the clear reaches the core. The extra
       testbench ``ttp_meet_tb`` checks both edges for ``FRAMING_ERROR`` and
       ``RESULT_OVERFLOW`` from the pins.
   * - W1C clear of ``BASIS_REFUSED`` and a refused basis access
     - They cannot meet at the pins. The clear takes effect at the edge that
       raises its write response, and a refusal at the edge that raises the
       SLVERR response of a basis access. The slave runs one transaction at a
       time, so these are never the same edge. If they met, the bit would
       stay set. The extra testbench checks this with a probe bound into the
       register file (``ttp_refusal_probe``), which forces a refusal into the
       cycle of a clear in the run ``+test=registers``.
   * - Group ready with fewer than 4 free FIFO entries
     - Dropped whole (see Result stream).
