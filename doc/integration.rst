=============================================
Timing-tool processor: integration notes
=============================================

``ttp`` is a flat hard block for the readout backbone of the detector chip,
built on IHP SG13G2. It takes the pixel stream from the front-end ADCs beside
it, sends four result words per line to the serializer and is set up over
AXI4-Lite from the slow-control block. These notes list what the chip must
provide for the block to work as specified. The ports, registers and reset
behaviour are in the interface specification.


Clocks
======

``core_clk`` runs at 117 MHz. ``ctrl_clk`` must be ``core_clk`` divided by
two in the chip's clock block, with a 50% duty cycle, so that every rising
edge of ``ctrl_clk`` coincides with a rising edge of ``core_clk``. The block
times every path between the two clocks as a single-cycle path and has no
synchronizers between them.

The rising edges of the two clocks must reach the block's clock pins within
0.2 ns of each other, at every corner. The block's constraints carry 0.2 ns of
extra uncertainty on the paths between the clocks for this, and nothing more.
A larger offset shows up first as hold violations on short paths from one
domain to the other.

In shift mode both clock pins are driven from the tester at 25 MHz, in phase.


Resets
======

``core_rst_n`` and ``ctrl_rst_n`` are active low and may be asserted and
released asynchronously, because each is synchronized inside the block on its
own clock. Each must be held for at least 4 cycles of its own clock. They can
be used alone or together.

Two receivers must follow the block's resets:

* The result receiver (the serializer's input) must be reset whenever
  ``core_rst_n`` is asserted. A core reset can cut a group short before
  ``res_tlast``, and the block does not repeat the words that already left.
* The AXI4-Lite master must be reset with ``ctrl_rst_n``, or must treat a
  transaction in flight at a control reset as lost, because the block gives it
  no response.

The pixel source needs no reset. Beats that arrive during a core reset, and
the rest of a line cut by one, are ignored.


Port budgets
============

The Ports table of the interface specification gives each port's budget
outside the block, measured at the pin from the rising edge of the port's
clock. The chip must meet these at the slow corner with a minimum delay of
0 ns. The block's timing assumes that every input is driven by the equivalent
of ``sg13g2_buf_4`` and that every output drives 20 fF.

``scan_en`` and ``scan_mode`` must be held at 0 in functional mode.


Pin order
=========

All 194 signal pins are on the south edge. No pins are on the north, west or
east edges. From west to east the groups are:

1. pixel stream (``px_``), 27 pins
2. result stream (``res_``), 35 pins
3. AXI4-Lite (``axil_``), 110 pins
4. clocks, resets and scan, 22 pins

Within the groups the ports follow the Ports table of the interface
specification, with bit 0 of each bus at the west end. This is the order of
the backbone, so the block's south edge can face it directly. The pin order
file and the abstract LEF give the exact positions.


Supply
======

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which
run north to south over the whole block. The chip's TopMetal2 grid must cross
every strap and connect to it. The block uses no TopMetal2, so the chip is
free to route its grid across the block. The SRAM array supply is joined to
``VDD`` inside the block.

The block holds its static IR drop to 3% per rail (36 mV at 1.2 V), measured
from its TopMetal1 pins. This is the block's share. The drop of the chip's grid
down to those pins adds to it and must fit in the chip's own share. The block's
IR analysis assumes the chip's TopMetal2 straps at the pitch recorded with
that analysis in runs/, and the chip's grid must cross the block at that pitch
or finer.


Software
========

The SRAMs are not cleared by any reset, and a scan test can overwrite them.
After power-up or a scan test, software must load the whole basis with
``ENABLE`` clear before it sets ``ENABLE``.

The basis is long-lived state with no error correction. To check or reload it,
software clears ``ENABLE``, waits for ``STATUS.IDLE``, reads it back or writes
it, and sets ``ENABLE`` again. While ``ENABLE`` is set, basis accesses are
served only between passes and otherwise end with SLVERR.

Settings written while a line arrives apply from the next line. A setting for
line n+1 must therefore have its write response before line n+1's ``px_sol``.


Checklist
=========

The chip must:

* drive ``ctrl_clk`` as ``core_clk`` divided by two, with rising edges at the
  pins within 0.2 ns of each other,
* hold each reset for at least 4 cycles of its own clock,
* reset the result receiver with ``core_rst_n`` and the AXI4-Lite master with
  ``ctrl_rst_n``,
* meet the port budgets of the interface specification at the slow corner,
* place the block with its south edge to the backbone, in the pin order
  above,
* connect TopMetal2 to every TopMetal1 supply strap, at the pitch used in
  the block's IR analysis, within the chip's own share of the drop,
* hold ``scan_en`` and ``scan_mode`` at 0 in functional mode,
* load the basis before the first line and after every scan test.

The hand-off views are the GDS, the abstract LEF, the Liberty model, the
netlist, the SPEF, the SDC and the pin order, built from this repository.
