=====================================================================
r23: release 1.4.2, core_clk's leaves balanced on the routed layout
=====================================================================

Release 1.4 set itself a target for the spread of ``core_clk`` at the
registers: at most 0.5 ns at the slow corner, from ``make clock-report``
(review finding S1). The 1.4 layout met it at 0.451 ns. The layout of the
1.4.1 RTL (run r22, a new run of the same flow from synthesis) did not:
2.194 to 2.872 ns, 0.678 ns. This run mends it on the routed database of run
r22 with a scripted clock ECO stage, and makes the project's clock check
fail on a spread over 0.5 ns. The RTL is that of 1.4.1 (commit af171f7).

The check
---------

``scripts/clock_report.tcl`` now fails where the latest minus the earliest
register arrival of ``core_clk`` at slow passes ``CLOCK_SPREAD_NS`` (0.5 ns
by default), and ``make signoff`` runs ``make clock-report``. On the routed
layout of run r22 (GDS ``9b111ce4...``) it fails (commit 7e257b3)::

    clock report slow: core_clk spread at the registers 0.678 ns (limit 0.500)
    clock report FAIL slow: core_clk's spread at the registers is 0.678 ns (2.194 to 2.872), beyond 0.500 ns
    Error: clock_report.tcl, 263 clock report: 1 failures

On the layout of this run it passes::

    clock report slow: core_clk spread at the registers 0.295 ns (limit 0.500)
    clock report PASS: 3 corners in /var/cache/ttp_build/checks/clocks

Where the leaves went
---------------------

Each leaf of ``core_clk`` of run r22 was read at slow on the extracted wires
of the detailed route, of the ECO and of the final database (a scratch
OpenROAD session on the flow's own SPEF, not committed). The tree stage
aims every leaf at the registers' median within 0.15 ns: it pads a leaf
more than 0.15 ns early with a buffer in front of its registers, and feeds a
buffer whose registers arrive more than 0.15 ns late from an earlier point
of its tree. On the routed wires these leaves lay outside that band:

.. list-table::
   :header-rows: 1

   * - Leaf (registers)
     - Driver
     - Detailed route
     - Final
     - Cause
   * - ``clock_pad_net_4116469`` (7)
     - ``clock_pad_4116482``, ``sg13g2_buf_2``
     - 2.869
     - 2.871
     - a pad put in front of a leaf that was early on the tree stage's
       estimate; its input, ``clkbuf_4_15_0_core_clk_regs``, arrives at
       2.687 ns on the routed wires
   * - ``net16406`` (5) and the line gate's nine other leaves (53)
     - ``max_length16419`` (``sg13g2_buf_8``) and the
       ``clkbuf_3_*__f_u_line_sequencer.line_clk`` buffers
     - 2.633 to 2.763
     - 2.635 to 2.765
     - the line gate ``u_line_sequencer.u_line_gate.u_cell`` clocks its 58
       registers 0.217 ns after the median as a whole; the long-wire
       repeater adds 0.135 ns on one branch
   * - ``clock_pad_net_6116503`` (6)
     - ``clock_pad_6116516``, ``sg13g2_buf_8``
     - 2.266
     - 2.197
     - a ``sg13g2_buf_2`` pad that the ECO upsized for its 719 um span
   * - ``clock_pad_net_2016448`` (8), ``clock_pad_net_4016468`` (8)
     - ``clock_pad_2016461``, ``clock_pad_4016481``, ``sg13g2_buf_4``
     - 2.325, 2.322
     - 2.277, 2.284
     - pads that the ECO upsized from ``sg13g2_buf_2`` for spans of 263
       and 283 um
   * - ``clknet_leaf_79_u_basis_update.clk_regs`` (6)
     - ``clkbuf_leaf_79_u_basis_update.clk_regs``, ``sg13g2_buf_4``
     - 2.266
     - 2.269
     - an early leaf of the update gate, left by the tree stage's estimate
   * - three leaves of the datapath gate (23)
     - ``clkbuf_leaf_153``, ``_180``, ``_181_datapath_clk_regs``
     - 2.607 to 2.620
     - 2.607 to 2.620
     - late by 0.152 to 0.165 ns on the routed wires

The median was 2.455 ns.

The clock ECO stage
-------------------

``flow/clock_eco.tcl`` is a stage of its own, ``5_4_clock``, between the ECO
and the final database. It reads the ECO's extracted wires and moves every
leaf whose registers lie more than 0.15 ns (to the picosecond) from the
median at slow: a gated branch off the median as a whole by more than 0.1 ns
is fed from another point of its domain, a late leaf from an earlier point,
an early leaf gets the delay cell in front of its driver that lands nearest
the median. Tree buffers that the new feeds leave without a load are
removed, with their drivers where those are left without one. Each round is
routed and extracted in an OpenROAD session of its own, a feed's miss
against its guess corrects the next round, and the stage stops after three
rounds or when every leaf is in the band. Hold and setup are then repaired
on the extracted wires in all three modes where they fall under 0.02 ns of
hold or below zero setup.

It took three versions, each a full run of the stage on run r22's
``5_3_eco.odb``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Version
     - ``core_clk`` at slow
     - Setup, hold (flow)
     - Left
   * - 7f2f8ca
     - band 0.2 ns
     - 2.265 to 2.617 ns (0.352)
     - +0.083, +0.056
     - the pads upsized for their span 0.17 ns early
   * - d2b9878
     - band 0.15 ns, to the picosecond
     - 2.303 to 2.599 ns (0.295)
     - +0.083, +0.055
     - ``clkbuf_4_15_0_core_clk_regs`` and ``clkbuf_regs_0_core_clk``
       (``sg13g2_buf_8``) driving nothing after the late pad's new feed;
       a leaf 1 ps past the band after three rounds
   * - 3f0876e
     - unloaded tree buffers removed
     - 2.304 to 2.598 ns (0.295)
     - +0.105, +0.056
     - nothing; every leaf in the band after round three

The second version's layout went through sign-off (``--release`` PASS on a
clean clone, GDS ``10e216e6...``) before the two dead buffers were found by
reading the netlist for drivers without a load; it was not released. The
release is the third version::

    clock eco: round 1 measured 2.194 to 2.872 ns at slow (spread 0.678), median 2.455
    clock eco: gate u_line_sequencer.u_line_gate.u_cell, 58 registers off by +0.217 ns, fed from delaybuf_27_core_clk (95 um), input 1.686 for 1.679 ns
    clock eco: leaf clock_pad_net_6116503, 6 registers early by 0.258 ns, sg13g2_dlygate4sd1_1 in front of clock_pad_6116516 (+0.235 ns)
    clock eco: leaf clock_pad_net_2016448, 8 registers early by 0.178 ns, sg13g2_buf_1 in front of clock_pad_2016461 (+0.144 ns)
    clock eco: leaf clock_pad_net_4016468, 8 registers early by 0.170 ns, sg13g2_buf_1 in front of clock_pad_4016481 (+0.143 ns)
    clock eco: leaf clknet_leaf_79_u_basis_update.clk_regs, 6 registers early by 0.186 ns, sg13g2_dlygate4sd1_1 in front of clkbuf_leaf_79_u_basis_update.clk_regs (+0.223 ns)
    clock eco: leaf clock_pad_net_4116469, 7 registers late by 0.416 ns, clock_pad_4116482 fed from clkbuf_4_8_0_core_clk_regs (297 um), input 2.258 for 2.271 ns
    clock eco: leaf clknet_leaf_181_datapath_clk_regs, 8 registers late by 0.152 ns, clkbuf_leaf_181_datapath_clk_regs fed from clkbuf_5_6_0_datapath_clk_regs (63 um), input 2.294 for 2.271 ns
    clock eco: leaf clknet_leaf_180_datapath_clk_regs, 7 registers late by 0.152 ns, clkbuf_leaf_180_datapath_clk_regs fed from clkbuf_5_12_0_datapath_clk_regs (416 um), input 2.271 for 2.274 ns
    clock eco: leaf clknet_leaf_153_datapath_clk_regs, 8 registers late by 0.165 ns, clkbuf_leaf_153_datapath_clk_regs fed from clkbuf_5_15_0_datapath_clk_regs (353 um), input 2.261 for 2.257 ns
    clock eco: clkbuf_4_15_0_core_clk_regs (sg13g2_buf_8) drives nothing and goes
    clock eco: clkbuf_regs_0_core_clk (sg13g2_buf_8) drives nothing and goes
    clock eco: round 1 reroutes 15 nets
    clock eco: round 1 0 router violations
    clock eco: round 1 routed 2.304 to 2.600 ns at slow (spread 0.296), median 2.449
    clock eco: leaf clknet_leaf_160_datapath_clk_regs, 8 registers late by 0.151 ns, clkbuf_leaf_160_datapath_clk_regs fed from clkbuf_5_19_0_datapath_clk_regs (477 um), input 2.253 for 2.261 ns
    clock eco: leaf clknet_leaf_182_datapath_clk_regs, 8 registers late by 0.150 ns, clkbuf_leaf_182_datapath_clk_regs fed from clkbuf_5_12_0_datapath_clk_regs (293 um), input 2.267 for 2.272 ns
    clock eco: round 2 reroutes 4 nets
    clock eco: round 2 routed 2.304 to 2.598 ns at slow (spread 0.295), median 2.448
    clock eco: round 3 all leaves in the band
    clock eco: repairs changed 0 cells
    clock eco: result 2.304 to 2.598 ns at slow (spread 0.295), median 2.448

The guesses of the new feeds came out 0.01 to 0.06 ns early (the 0.25 ns
per mm of wire that the tree stage assumes is high for these routed
branches), which the next round corrected. Round two moved two more leaves
of the datapath gate that lay at the band's late edge, over new feeds of 477
and 293 um: that gate's leaves crowd the band's late edge (2.58 to 2.60 ns).

The worst setup path is still ``u_line_sequencer.stage_valid[3]`` to
``u_projection.sum[0][68]``. In the flow's final report its launch clock
arrives at 2.610 ns at slow (run r22: 2.710) and its capture clock at
2.335 ns (2.339), so it meets by 0.105 ns (0.007). ``stage_valid[3]`` is
clocked from the free-running tree (``wire16395`` on
``delaynet_62_core_clk``), not from the line gate; which edit of the clock
ECO moved it was not traced. The stage takes about 15 minutes.

Layout
------

The working build ran the two new stages from run r22's ``5_3_eco.odb`` (8
threads). GDS sha256
``9e66e6e2ca37986985338efbe3379c1599553427298b491c3f04041e7c13f552``.
A clean clone built the same GDS (every stage up to the ECO at commit
7f2f8ca, the clock ECO stage and the final database at 3f0876e). Commit
7b5f2dd changes the stage's comments only; the stage run again from it on
the working build wrote a database equal to the one before, so the final
stage did not run again and the GDS stayed the same.

Clocks
------

``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (1.4)
     - r22 (1.4.1)
     - r23 (1.4.2)
   * - ``core_clk`` at the registers, slow
     - 2.339 to 2.790 ns (0.451)
     - 2.194 to 2.872 ns (0.678)
     - 2.304 to 2.598 ns (0.295)
   * - ``core_clk`` at the registers, typical
     - not in its record
     - 1.334 to 1.739 ns (0.405)
     - 1.403 to 1.604 ns (0.201)
   * - ``core_clk`` at the registers, fast
     - 0.902 to 1.111 ns (0.209)
     - 0.865 to 1.110 ns (0.245)
     - 0.913 to 1.053 ns (0.140)
   * - SRAM clock pins, slow
     - 1.281 to 1.599 ns
     - 0.993 to 1.439 ns
     - 0.989 to 1.435 ns
   * - ``core_clk`` mean minus ``ctrl_clk`` mean, slow
     - -0.027 ns
     - 0.010 ns
     - 0.003 ns
   * - hold buffers (tree, global route, ECO, clock ECO)
     - 376 (195, 61, 120, -)
     - 333 (178, 102, 53, -)
     - 333 (178, 102, 53, 0)

The clock ECO added ``clock_eco_delay_0`` to ``_3`` (two
``sg13g2_dlygate4sd1_1``, two ``sg13g2_buf_1``) and two antenna diodes
(``repair_antennas`` after the first round's route), removed
``clkbuf_4_15_0_core_clk_regs`` and ``clkbuf_regs_0_core_clk``, and rerouted
15 and 4 nets in its first two rounds. The functional netlist holds 49,330 instances
(r22: 49,324), 211 of them antenna diodes (r22: 209).

Power
-----

Sign-off's power on the workload is 24.806 mW against the goal of at most
25.0 mW, 0.015 mW under run r22, all of it in the clock trees: the two
``sg13g2_buf_8`` that the clock ECO removed saved more than its four new
cells and longer feeds cost (``scripts/power_table.py`` on the ``--record``
run of this build, with run r22's sign-off as its comparison)::

    group                1.4.1 count  1.4.1 mW  1.4.1 %  1.4.2 count  1.4.2 mW  1.4.2 %  change mW
    clock                        969     4.277    17.23          971     4.262    17.18     -0.015
    sequential                  3479     6.458    26.02         3479     6.458    26.03     +0.000
    combinational             364217     3.306    13.32       364216     3.306    13.33     +0.000
    macro                          5    10.780    43.43            5    10.780    43.46     +0.000
    total                     368670    24.821   100.00       368671    24.806   100.00     -0.015

    clock sg13g2_buf_1             5     0.012                     7     0.017                +0.004
    clock sg13g2_dlygate4sd1_1     1     0.005                     3     0.011                +0.006
    clock sg13g2_buf_8           462     2.495                   460     2.471                -0.024

The line stream's window (142.09 to 242.22 us, unchanged) draws 58.883 mW
(r22: 58.879), +0.002 mW in the clock trees.

Static IR drop with the sign-off workload (``make ir-feeds``): 0.052%
(VSS) and 0.038% (VDD) at the 200 um feed, 0.048% and 0.035% fed along the
straps, 0.075% and 0.063% at the 600 um feed. With the line stream's power
(``signoff run signoff/ttp_operating.toml --only power,ir``): 0.063% and
0.049%. ``make revision-trial``: PASS, one Via2 shape changed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/ttp.toml --record`` (working build)
     - wrote ``runs/signoff.csv`` (power 24.806 mW, setup +0.1045 ns, hold
       +0.0557 ns); SIGNOFF FAIL on ``faults`` only, whose clean run of the
       views check compared against the record of the layout before
       (``spef_unit_multiplier``: "the command fails without the fault");
       30 passed
   * - ``make signoff`` (working build, after the record)
     - every own script passed (views check 0 failed of 158, chip-level
       trial, latency 7 cycles on the RTL and the netlist, throughput 520,
       four-state, scan shift, floorplan, spares, clock report with a
       spread of 0.295 ns); SIGNOFF PASS, 32 passed, faults 17 of 17,
       record 16 of 16
   * - ``make signoff`` (clean clone at f067e82)
     - the layout was up to date (the clone had built it with 8 threads);
       every own script passed; SIGNOFF PASS, 32 passed, ``lock`` 3 of 3
   * - ``signoff run signoff/ttp.toml --release`` (clean clone)
     - SIGNOFF PASS, 32 passed, ``lock`` 3 of 3, ``frozen`` and
       ``levels`` not applicable, faults 17 of 17, record 16 of 16
   * - ``bash .ci/run`` (clean clone of f067e82, ``CI=true``, empty
       ``HOME``)
     - exit 0 in 7 min 19 s
   * - the kit's extra DRC rules (``signoff run
       signoff/ttp_extra_rules.toml --only drc`` on a copy of this
       layout's ``final.odb``, ``final.gds`` and ``1_synth.v``)
     - started with the GDS at 16:06 UTC; ``PASS drc 3 of 3 items passed,
       10757 s``, ``deck ran 862 KLayout rules``, no shape of the database
       missing from the GDS; density not checked, the SRAMs black boxes
   * - ``bash .ci/run`` (clean clone of 65bd239, ``CI=true``, empty
       ``HOME``, no other variable set)
     - exit 0 in 6 min 52 s

The layout of the second version of the stage (GDS ``10e216e6...``) had
passed ``--release`` on a clean clone (31 passed; ``lock`` not applicable
there, as that clone stood outside the project's folder) before it was
superseded.
