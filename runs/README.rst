====
Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV; hold is at the fast corner. "Ideal" means
before the clock tree. Each row has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - 9b17f8b
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 514,887 um2 cells, 611,390 um2 SRAM, core 2.449 mm2 at 46.0%
   * - r02
     - 9b17f8b
     - placement, trial global route
     - -0.041 placed (ideal), -0.876 at trial route
     - -0.114 placed, -52.7 at trial route
     - not run
     - 0
     - not run
     - 45,192 cells, 49.2%
   * - r02
     - fcf8f77
     - placement
     - -0.004 (ideal)
     - -0.004
     - not run
     - not run
     - not run
     - 49.2%
   * - r03
     - fb00a8b
     - GDS, full sign-off (stopped, no verdict)
     - +0.208 flow (nominal RC), -0.031 sign-off (max RC)
     - 0 flow, -0.034 sign-off
     - +0.006 slow, +0.013 fast (flow); met at sign-off
     - 0 at global route (void: TopMetal1 tracks at 2.28 um)
     - void: routed on TopMetal1 tracks under the layer's pitch (626 router
       markers, 195 DRC markers, 4 LVS shorts)
     - 1,249,086 um2, 51%
   * - r04
     - d43f6b0
     - detailed route (ECO stopped on DRT-1231)
     - -2.260 (max RC)
     - -93.8
     - +0.036 slow, -0.174 fast
     - 0
     - 0 router markers
     - 1,253,013 um2, 51%
   * - r05a
     - 835ca75
     - trial global route with repair, periphery floorplan
     - -1.019 before, -0.226 after repair (ideal, max RC)
     - -89.1, then -10.3
     - not run
     - 0
     - not run
     - 49% placed
   * - r05b
     - 835ca75
     - trial global route, rows with a fenced south band (rejected)
     - -7.864 (ideal, max RC); repair stopped on GRT-0229
     - -465.0
     - not run
     - 0
     - not run
     - not recorded
   * - r06
     - deee8fe
     - GDS, full sign-off
     - +0.583 flow (scan_en free), +0.664 flow and sign-off with scan_en held
     - 0
     - +0.062 (fast), flow and sign-off
     - 0 at global route
     - 0 router markers, 0 DRC markers (main rules), LVS clean
     - 658,611 um2 cells, 51.9%
   * - release
     - 1543f80
     - clean-checkout ``make signoff``, ``--release``
     - +0.664 (sign-off)
     - 0
     - +0.062 (fast)
     - 0 at global route
     - 0 router markers, 0 DRC markers (main rules), LVS clean; SIGNOFF PASS
     - 658,611 um2 cells, 51.9%
   * - r07
     - 1543f80
     - the kit's extra DRC rules on the released layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, every group (7012 s)
     - n/a
   * - r08
     - bf1c852
     - chip-level trial of the hand-off views (``make chip-trial``)
     - +1.492 at chip level on the block's model
     - n/a
     - +0.120 (fast) at chip level
     - 0 at global route
     - 0 router violations, 0 open nets, every strap fed
     - chip 1951.2 x 1428.84 um
   * - r09
     - bf1c852
     - views of release 1.0.1; clean-checkout ``make signoff``, ``--release``
     - +0.664 (sign-off)
     - 0
     - +0.062 (fast)
     - 0 at global route
     - 0 router markers, 0 DRC markers (main rules), LVS clean; views check
       152 of 152; SIGNOFF PASS
     - 658,611 um2 cells, 51.9%
   * - r10
     - ee344d9
     - release 1.1: spares, capture, re-closure from placement; clean-checkout
       ``make signoff``, ``--release``
     - -0.048 placed, -0.202 at global route, +0.673 (sign-off)
     - 0
     - +0.080 (fast)
     - 0 at global route
     - 0 router markers, 0 DRC markers (main rules), LVS clean; views check
       158 of 158; SIGNOFF PASS in func, shift and capture
     - 677,296 um2 cells, 1,045 of them spares
   * - r11
     - b136cda
     - release 1.2: the 1.1 base rebuilt (sha256 equal), metal-only change on
       13 spares; clean-checkout ``make signoff``, ``--release``
     - +0.673 (sign-off)
     - 0
     - +0.080 (fast)
     - n/a (no global route)
     - 0 router markers, 0 DRC markers (main rules), LVS clean; base layers
       equal; views check 158 of 158; SIGNOFF PASS in func, shift and capture
     - 677,296 um2 cells, 13 of 1,045 spares in use
   * - r12
     - b136cda
     - the kit's extra DRC rules on the 1.2 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 862 extra rules, 0 markers (6,053 s)
     - n/a
   * - r13
     - 870e0c9
     - release 1.2 rebuilt from its commit (``make release-1.2``), base and
       GDS sha256 equal; its power on the workload and the operating window
     - +0.673 (1.2 record)
     - 0
     - +0.080 (fast)
     - n/a
     - n/a (not run again)
     - 36.03 mW workload, 72.34 mW operating
   * - r14
     - 53b6f3e
     - clock tree trials at the clock tree stage on 1.2's and 1.3's
       placements
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trees' estimated power 16.0 mW stock, 6.07 mW chosen
   * - r15
     - 2697a5f, ada0e95
     - release 1.3: new base layers, clock trees, clock gates, spares on
       leaves, revision field; trial run, release candidate and release
       layout
     - +0.081 at the clock tree, -0.113 at global route, +0.309 (sign-off)
     - 0
     - +0.078 (fast)
     - 0 at global route
     - 0 router markers, 0 DRC markers (main rules), LVS clean
     - 650,970 um2 cells, 22.25 mW
   * - r16
     - ada0e95
     - the kit's extra DRC rules on the 1.3 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 862 extra rules, 0 markers (12,700 s)
     - n/a
   * - r17
     - de207bc
     - release 1.3's RTL and flow at 130 MHz, through the clock tree
     - -0.469 at the clock tree (placement estimate)
     - -56.5
     - +0.050 (fast)
     - not run
     - not run
     - 3,042 registers, ``core_clk`` 2.35 to 3.54 ns at slow
   * - r18
     - ada0e95
     - release 1.3 rebuilt from its commit (``make release-1.3``), GDS
       sha256 equal; its power on the workload and the operating window
     - +0.309 (1.3 flow's final report)
     - 0
     - +0.078 (fast)
     - n/a
     - 0 router violations (not checked again)
     - 22.247 mW workload, 52.342 mW operating
   * - r19
     - 0d359d9 to 6e7d9a3
     - first 1.4 layout: final by hand, sign-off's timing and power groups
     - -0.255 at the tree, -0.550 at global route, +0.160 (sign-off)
     - 0 (sign-off)
     - +0.080 (fast)
     - 0 at global route
     - 0 router violations; DRC and LVS not run
     - 25.60 mW (goal 25.0 missed), ``core_clk`` 2.02 to 2.85 ns at slow
   * - r20
     - c3ca36c (views 75c9553)
     - 1.4 release candidate from a clean clone, ECO, sign-off; three power
       attempts
     - -0.013 at the tree, -0.438 at global route, +0.250 (sign-off)
     - 0 (sign-off)
     - +0.076 (fast)
     - 0 at global route
     - 0 router violations, DRC (main rules) and LVS passed
     - 659,631 um2 cells, 25.585 mW (goal 25.0 missed), ``core_clk`` 2.39
       to 2.87 ns at slow
   * - r21
     - 5d3c0de (views fedae8f, record 8f05c64)
     - release 1.4 from a clean clone: unloaded tree buffers removed and
       delay chains as delay cells at the tree stage; sign-off and
       ``--release``
     - -0.197 at the tree, -0.507 at global route, +0.121 (sign-off)
     - 0 (sign-off)
     - +0.078 (fast)
     - 0 at global route
     - 0 router violations, DRC (main rules) and LVS passed; extra rules
       0 markers on r20's GDS, not finished on the release GDS
     - 658,243 um2 cells, 24.895 mW (goal 25.0 met), ``core_clk`` 2.34
       to 2.79 ns at slow
   * - r22
     - 245aab1 (clean clone; views and record 5fdb394)
     - release 1.4.1: STATUS clears on the first core edge, AXI4-Lite
       transfers only with valids; new layout from synthesis, sign-off and
       ``--release``
     - -0.243 at the tree, -0.681 at global route, +0.007 (sign-off)
     - 0 (sign-off)
     - +0.079 (fast)
     - 0 at global route
     - 0 router violations, DRC (main rules) and LVS passed; extra rules 862, 0 markers
     - 658,279 um2 cells, 24.821 mW (goal 25.0 met), ``core_clk`` 2.19
       to 2.87 ns at slow (0.5 ns target missed)
   * - r23
     - 3f0876e (clean clone; views and record f067e82)
     - release 1.4.2: the layout of r22 with a clock ECO stage on the
       routed database that moves every ``core_clk`` leaf more than 0.15 ns
       from the median at slow; sign-off and ``--release``
     - +0.007 before the clock ECO, +0.105 (sign-off)
     - 0 (sign-off)
     - +0.056 (fast)
     - 0 at global route
     - 0 router violations, DRC (main rules) and LVS passed; extra rules 862, 0 markers
     - 658,286 um2 cells, 24.806 mW (goal 25.0 met), ``core_clk`` 2.30
       to 2.60 ns at slow (0.295)
   * - r24
     - 3d82a00 (working build and clean clone; views and record e586b43)
     - release 1.4.3: an antenna diode beside every SRAM input and every
       gate that an SRAM drives, new layout from the global route; strict
       antenna run and diode check
     - -0.657 at global route, +0.113 (sign-off)
     - 0 (sign-off)
     - +0.039 (fast)
     - 0 at global route
     - 0 router violations, DRC (main rules) and LVS passed; strict
       antenna run: no fault, one flop input standing at 200.07; extra rules
       not finished on the release GDS
     - 666,083 um2 cells, 24.808 mW (goal 25.0 met), ``core_clk`` 2.30
       to 2.61 ns at slow (0.303)
