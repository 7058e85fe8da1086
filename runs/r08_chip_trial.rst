====================================================
r08: chip-level trial of the hand-off views
====================================================

``make chip-trial`` builds a small chip around the block from the hand-off
views alone and checks that an integrator can place, feed, route and time it.
The top module ``ttp_chip`` has one port for each of the 194 signal pins,
under the same names, and wires each to the block instance ``block``. Its
Verilog and pin table are generated from the abstract LEF and the pin order
file, which must agree on the order from west to east.

The die is 1951.2 x 1428.84 um. The block is placed FIXED at (40.32, 50.4) um
in R0, so its south edge faces a row of chip pins on Metal2 at the die's south
edge, each straight below its block pin and as wide as it. OpenROAD reads only
the kit's technology LEF and the block's LEF. Tracks come from the technology
LEF. A TopMetal2 grid of 10 um straps runs east to west as in the Supply
section of the integration notes (VDD from 50 um and VSS from 150 um above the
block's south edge, each net every 200 um) and drops a TopVia2 array onto every
TopMetal1 strap of its own net that it crosses. The signal nets are routed on
Metal2 to Metal5 with four threads and extracted with the platform's rules.
Capacitances are scaled by 1.12 for slow and 0.88 for fast under
``*C_UNIT 1 PF``. OpenSTA then times the chip on the block's Liberty model at
slow and fast, in both modes.

Constraints at chip level
=========================

The resolved SDC of each mode sets 384 port delays against the clock pin of
a register inside the block (``-reference_pin``), as the Port budgets section
of the integration notes describes. Those pins do not exist at chip level. We
measure the latency of each reference register from the block's clock pin on
the delivered netlist and parasitics (late for ``-max``, early for ``-min``,
as OpenSTA takes a reference pin) and move the reference to the block's clock
pin, adding the latency to input delays and taking it off output delays. Both
modes name the same two registers:

.. list-table:: Reference latency from the block's clock pin (ns)
   :header-rows: 1

   * - Clock
     - Register
     - Slow early
     - Slow late
     - Fast early
     - Fast late
   * - ``core_clk``
     - ``u_basis_memory.basis[93]$_DFF_P_``
     - 1.9009
     - 2.1010
     - 0.8352
     - 0.9231
   * - ``ctrl_clk``
     - ``u_register_file.axil_rdata[26]$_DFFE_PP_``
     - 2.0775
     - 2.2962
     - 0.8747
     - 0.9668

The ``current_design ttp`` line is dropped. Everything else reads unchanged,
including the kit's ``sg13g2_buf_4`` as driving cell, for which the kit's
library of the corner is read. Note that OpenSTA does not add the model's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs to the clock arrival
at the block's clock pin (0.21 to 0.23 ns at slow for ``core_clk``, the chip's
driver and wire only), so a budget against that pin alone would lose the whole
insertion delay.

As a check of the translation we timed a few ports by hand both ways, on the
block's netlist with its own SDC and on the chip. The chip is up to 0.2 ns
better at the inputs, which fits the model's arcs carrying no OCV derate.

.. list-table:: Worst slack of a port, block netlist against chip model (ns)
   :header-rows: 1

   * - Port
     - Check
     - Block
     - Chip
   * - ``res_tready``
     - setup, slow
     - 1.2943
     - 1.4921
   * - ``axil_araddr[6]``
     - hold, fast
     - 0.0615
     - 0.1204
   * - ``res_tvalid``
     - setup, slow
     - 3.5639
     - 3.6213
   * - ``axil_rdata[0]``
     - hold, fast
     - 0.2272
     - 0.2183

Cause and fix
=============

On the release 1.0 abstract, with one obstruction per layer over the whole
block, the detailed router ends every wire on the block's edge against the pin
and reports no violation, because it lets a wire touch an obstruction that
covers the pin it lands on. A wire that touches an obstruction can short to
metal that the abstract hides, so the trial holds every wire to the layer's
minimum spacing from the block's obstructions itself. On the 1.0 abstract all
194 nets fail that check at 0.000 um::

    route: detailed-router violations 0 (drc.rpt), 0 (log)
    layout: 194 signal nets, 0 open, 194 within spacing of an obstruction
    CHIP TRIAL FAIL: 194 nets route within spacing of a block obstruction

The new abstract cuts the obstructions back to 0.21 um around each pin and its
metal inside the block. With the block first placed 40.32 um above the die
edge, global routing stopped on it with ``GRT-0116`` and an overflow of 28
(17 on Metal2, 11 on Metal3), and still 8 with pin access run first. The block's
edge then lay inside a 7.2 um global-routing cell, whose capacity the router
counted as blocked around the corridors, and several pins were reached through
the cells above. We moved the block up to 50.4 um, which is 7 cells, and the
global route has no overflow::

    Total           362889          1377            0.38%             0 /  0 /  0

Results
=======

.. list-table:: make chip-trial on the two abstracts
   :header-rows: 1

   * - Figure
     - Release 1.0 LEF
     - LEF with pin corridors
   * - Detailed-router violations (final, first iteration)
     - 0, 6
     - 0, 26
   * - Nets not connected
     - 0
     - 0
   * - Nets within spacing of an obstruction
     - 194
     - 0
   * - TopMetal2 rows VDD, VSS
     - 7, 6
     - 7, 6
   * - Feeds VDD, VSS
     - 168, 150
     - 168, 150
   * - Straps unfed of 24 VDD, 25 VSS
     - 0, 0
     - 0, 0
   * - Setup slack, slow, func / shift (ns)
     - 1.4921 / 26.6173
     - 1.4921 / 26.6173
   * - Hold slack, fast, func / shift (ns)
     - 0.1204 / 0.1204
     - 0.1204 / 0.1204
   * - Unconstrained endpoints
     - 0
     - 0
   * - Warnings reading Liberty and SDC
     - none
     - none
   * - Run time (s)
     - 15
     - 44
   * - Verdict
     - CHIP TRIAL FAIL
     - CHIP TRIAL PASS

The worst setup path at slow is ``res_tready`` into the block in both modes
and the worst hold path at fast is ``axil_araddr[6]``. Hold at slow is 0.3832
ns and setup at fast 3.3245 ns (func). The wire is 9,682 um on Metal2 and
14 um on Metal3 with 8 vias. The trial fails on a missing view, on a router
violation, an open net, a wire near an obstruction, an unfed strap, a grid
off the notes' rows, negative slack, an unannotated net, an unconstrained
endpoint, any warning while reading the Liberty files or the SDC, and on an
SDC object inside the block other than a reference pin. We saw it fail on an
open net and an unfed strap (a wire and six vias deleted from the routed
database), on a 2 ns larger input budget (setup -0.2357 ns), on an extra
``set_false_path`` through a pin inside the block, and on a missing
``ttp_fast.lib``.

Not checked
===========

* No chip-level DRC or LVS with the kit's decks. The trial's own checks and
  the router's are all there is on the routing.
* The chip has no clock tree. Clocks are propagated from the chip ports over
  the chip's wire only, so the 0.2 ns offset allowed between the clock pins is
  covered only by the SDC's uncertainty.
* The typical corner, antennas, IR drop of the chip's grid and the width of
  its straps were not looked at.
* The chip pins face the block pins directly. Jogs, pins on other layers and
  routing over the block were not tried.
