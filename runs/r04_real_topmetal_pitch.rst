===================================================
r04: TopMetal1 at its real pitch (failed, reverted)
===================================================

Flow commit d43f6b0, reverted in 34b7701. The aim was to take r03's sign-off
failures to their causes in the flow.

Changes
=======

* TopMetal1 tracks at 3.28 um (the layer's width plus spacing) instead of
  2.28 um, so global routing sees the real capacity over the SRAMs.
* The slow corner timed at maximum RC after extraction (``adjust_rc`` by 1.12
  on the nominal extraction). On r03's final SPEF this reproduces sign-off's
  -0.031 ns exactly, where nominal RC read +0.209 ns.
* ``repair_design`` with slew and load margins after global route and in the
  ECO stage, a higher hold margin (0.08 ns), and antenna rounds in the ECO.

Result
======

.. list-table::
   :header-rows: 1

   * - Stage
     - r03
     - r04
   * - TopMetal1 wires over basis SRAM 2 at global route
     - 95 (46% of real tracks)
     - 27 (13%)
   * - West channel Metal4 use
     - 5%
     - 16%
   * - Global route setup WNS / TNS, slow (ns)
     - -0.629 / -53.4
     - -0.745 / -120.2
   * - Detailed route violations
     - 663
     - 0
   * - Detailed route setup WNS / TNS, slow (ns)
     - +0.251 / 0 (nominal RC)
     - -2.260 / -93.8 (maximum RC)
   * - Antenna nets after detailed route
     - 17
     - 10

Routing became clean, so the pitch was the cause of r03's markers. But the
nets that had crossed basis SRAM 2 now go round through the west channel,
about 2 mm, for example ``_054209_`` from (1416, 297) to (927, 565) um at
0.42 pF, and they set the worst path
(``u_line_sequencer.count[5]`` to ``u_basis_memory.b_enable[2]``). Wire length
rose 7% (2.68 to 2.88 m). With TopMetal1's global-route adjustment of 0.15 on
top of the real pitch, only 58% of its resource was left. A scratch global
route with that adjustment at 0 put 93 wires back over basis SRAM 2 (45% of
real tracks) with no overflow and -0.572 ns before repair, but it was not
taken through detailed routing.

The ECO stage stopped twice on the router's pin access::

    [ERROR DRT-1231] Pin u_pixel_input.aligned_pixels\[20\]$_DFF_P_/SCD does not have access point

The run could not finish in the time left, so r03 stays the best routed
database and the flow was returned to its r03 state.

Next
====

The real pitch with no extra TopMetal1 adjustment, checked through detailed
routing. Keeping the logic that talks to the central band out of the south
band's east half, so nothing has to cross basis SRAM 2. The closing notes'
workaround for DRT-1231 (destroy the wires of the nets on that pin and route
again).
