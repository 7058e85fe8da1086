==============================================================
r10: spare cells, scan capture and re-closure for release 1.1
==============================================================

Release 1.1 puts two things into the base layers ahead of a metal-only change:
55 clusters of spare cells (1,045 cells) and timing of scan capture. The
RTL (fcf8f77), the outline, the pins and the SRAM floorplan are those of
release 1.0.1. The flow gained the spare stage ``3_2_spares`` after global
placement, a hold pass in capture after each functional hold repair, the
final report in all three modes, a Metal3 keep-out over the signal pins during
routing, and a GDS written without dates. Every stage from global placement
on was run again.

Placement and global route
==========================

The spares are placed and fixed after global placement, so detailed placement
moves the logic around them. Placement and the global route were judged
against release 1.0.1 before the tree and routing were run::

    placed core_clk: WNS -0.048 ns                        (1.0.1: -0.052)
    global route slow: setup WNS -0.202 TNS -3.595 ns     (1.0.1: -0.18, -4.054)
    Total overflow 0                                      (1.0.1: 0)

The 110 spare flip-flops joined ``core_clk``'s tree as ordinary leaves (3,044
registers on ``core_clk``, 2,934 before). A first version tied their clocks
low. The sign-off check ``constrained`` then failed in every mode ("110
register clock pins have no clock"), and it has no entry that lets such a
register stand, so the flip-flops went on the ungated root.

Sign-off needed no entry for the spares. ``structure`` (constant outputs,
unread inputs, bad drivers), ``equiv`` and ``rtl`` (the spare flip-flops are
held in reset and drive nothing), ``lvs`` and ``crossings`` passed with them
in place, and the scan checks count them out of the chains by name.

Closure
=======

The ECO on the routed database needed four rounds, each run on a copy of
the routed database from ``5_2_route.odb``.

1. The clock balance removes two delay buffers from ``ctrl_clk`` here, as in
   1.0.1. ``remove_buffers`` now stopped inside the incremental router
   (``[ERROR GRT-0703] No segment was found in the routing that connects to
   the pin position``), even with the nets' wires taken off first. The
   buffers are now taken out in the database, with their loads moved to the
   input net. That round closed with +0.675 ns setup and +0.017 ns hold at
   fast, but sign-off found ``ctrl_clk`` open (``port ctrl_clk ... does not
   reach input_diode_113/A``). Its wire in the DEF was a chain of 7.2 um
   global-route segments, left by the antenna repair on a changed net and
   taken by the detailed router as routed. The views check also found a
   Metal3 wire over the pin ``res_tdata[4]``, inside the room that a chip
   route needs for a via.
2. A hold margin of 0.08 ns for every path (0.03 before) stopped the
   detailed router twice (``[ERROR DRT-1231] Pin
   u_basis_memory.basis[79]$_DFF_P_/SCD does not have access point``), also
   with a site of padding round the new cells.
3. The changed nets now lose any wire after the antenna repair, ahead of the
   detailed router (72 wires cleared), and the global route keeps Metal3 out
   of a 0.775 um room round each signal pin (removed again by the final
   stage). Paths launched by ``ctrl_clk`` got a 0.09 ns margin. Sign-off
   passed (31 checks) with hold at +0.0381 ns at fast.
4. With the wires cleared, the 0.08 ns margin for every path routed clean
   (39 hold buffers, 0 router violations), and DRT-1231 did not come back.
   This is the released layout.

Flow figures of the last round, with ``scan_en`` free as the flow times it
and then held as in sign-off::

    final slow: setup WNS 0.006 TNS 0.000, hold WNS 0.122 TNS 0.000 ns
    final fast: setup WNS 2.318 TNS 0.000, hold WNS 0.08 TNS 0.000 ns
    final, scan_en held slow: setup WNS 0.673 TNS 0.000, hold WNS 0.122 TNS 0.000 ns
    final shift fast: setup WNS 27.705 TNS 0.000, hold WNS 0.08 TNS 0.000 ns
    final capture fast: setup WNS 27.705 TNS 0.000, hold WNS 0.08 TNS 0.000 ns

The +0.006 ns with ``scan_en`` free is a scan path timed at the functional
period, which no sign-off mode has (shift runs at 40 ns).

Capture
=======

Capture was first timed on the unchanged 1.0.1 layout, with the new SDC and
mode only. It passed at every corner (worst hold +0.0619 ns at fast, the
functional path from ``axil_araddr[6]``; the reset pins through the bypass
+0.221 ns). The capture hold pass of the flow found nothing to repair in the
clock-tree stage (``cts capture fast: hold WNS 0.05``) and in the ECO.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (run r06)
     - 1.1 (run r10)
   * - setup, slow, func (sign-off)
     - +0.6639 ns
     - +0.6728 ns
   * - hold, fast (sign-off)
     - +0.0619 ns
     - +0.0803 ns
   * - power (sign-off workload)
     - 34.75 mW
     - 36.03 mW
   * - cell area (sign-off)
     - 658,611 um2
     - 677,296 um2
   * - standard cells without fill
     - 47,574
     - 48,694 (1,045 of them spares)
   * - ``core_clk`` registers
     - 2,934
     - 3,044
   * - timed endpoints (sign-off)
     - 13,130 (func and shift)
     - 19,695 (func, shift and capture)
   * - GDS
     - dated, digest without dates ``043889e9...``
     - no dates, sha256 ``5924a1c6...``

The sign-off figures are from ``signoff run signoff/ttp.toml --record`` on the
working build of the released flow (SIGNOFF PASS, 31 checks), which wrote
``runs/signoff.csv``. The ECO's result, and with it the GDS, came out the same
when the stage was run again after a change of its comments only
(``5_3_eco.odb`` equal byte for byte), so the layout is reproducible from the
committed files.

Setup at slow is 0.009 ns better than 1.0.1's. Hold at fast is 0.018 ns
better, because the ECO's margin went from 0.03 to 0.08 ns (39 hold buffers
in the ECO). Power rose by
1.28 mW (3.7%). The spares themselves draw 0.55 mW, almost all of it clock power
in the flip-flops, and the 31 clock leaf buffers that drive only spare
flip-flops draw 0.74 mW. The rest of the 1,045 spares only leak.

Not done
========

The spare flip-flops' clock power could be saved by a sign-off entry for
registers whose clock is tied off, which sign-off does not have. The kit's
extra DRC rules were not run on the 1.1 layout.
