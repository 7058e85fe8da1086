===========================================
Timing-tool processor: design review
===========================================

The plan was reviewed before design work by working concrete cases through it:
pin and area counts against the floorplan, budgets across boundaries and
corners, the clock and power plans and the design's own hazards. Each finding
below is a case that failed under the plan as first written, and the plan was
fixed for every one. R1 to R22 are the findings of that review, and S1 to S4
came from a second reading of the fixed plan. No requirement was eased.

Tests are the runs of the testbench (``tb/ttp_tb.sv``) by their plusargs. A serious finding gives
wrong results, a hang or a failed sign-off. A lesser one is a missing rule or
margin.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Shifts changed in mid-line, or a control reset during an X-ray-off
       line, made the next pass reconstruct that line with another line's
       settings or the defaults (``RATE`` 0 saturates the basis).
     - serious
     - Each line takes its own settings copy at its ``px_sol`` and keeps it
       for both of its passes.
     - ``+test=settings`` (every setting changed in mid-line, control reset
       during an X-ray-off line), ``+test=resets`` (control reset around a
       ``px_sol``)
   * - R2
     - With the stream stopped, clearing ``ENABLE`` never flushed the stored
       line, so idle never rose and every basis access got SLVERR.
     - serious
     - The sequencer watches ``ENABLE`` every cycle between passes and starts
       a flush from its own counter.
     - ``+test=flush`` (stream stopped after an X-ray-off line)
   * - R3
     - A 300-beat line followed by a ``px_sol`` 8 cycles later started a
       second pass over the running one.
     - serious
     - A pass always runs 512 addresses, and a ``px_sol`` starts one only
       when none runs and 520 cycles have passed since the last start.
     - ``+test=framing`` (next ``px_sol`` at 308 and 520 cycles)
   * - R4
     - A ``px_sol`` 0 to 7 cycles after an X-ray-off line used the old
       coefficient for words 0 to 2 of every basis.
     - serious
     - The 520-cycle rule of R3 refuses such a ``px_sol``.
     - ``+test=framing`` (gaps 0 to 7 after an X-ray-off line)
   * - R5
     - ``round(-1, 31)`` through an adder one bit wider than the value gave
       -1, walking the basis down one LSB per X-ray-off line.
     - serious
     - ``round(v, s) = floor(v / 2^s + 1/2)`` for every s from 0 to 31, with
       wide shifts decoded to 0.
     - model unit tests (shifts 0, 1, W-1, W, W+1, 31 at extreme inputs),
       ``+test=vectors +case=rounding``, ``+test=settings`` (``RATE`` 31)
   * - R6
     - A reset asserted asynchronously close to a ``ctrl_clk`` edge could
       hang a basis read or give a line a mix of settings bits.
     - serious
     - Two-flop synchronizer per reset, synchronous reset from it. Basis
       address and data have no reset and are held while requested.
     - ``+test=resets`` (each reset in each cycle of a basis read and write,
       control reset around a ``px_sol``)
   * - R7
     - The update array, behind its own gate, missed the coefficient load on
       passes whose stored line was X-ray on.
     - serious
     - The update array has its own coefficient copy, loaded at the start of
       the pass that uses it.
     - ``+test=settings`` (on, off, on, off, off)
   * - R8
     - Port B data from a flop beside the SRAM missed the 1.03 ns input hold
       by about 0.3 ns at slow, despite the early SRAM clock.
     - serious
     - SRAM clock advance of 0.5 to 0.9 ns, and hold repair on every SRAM
       input at both corners.
     - sign-off hold at slow and fast (``slack``), recorded per corner in
       runs/
   * - R9
     - The edge divider could not finish in the 8-cycle gap, so back-to-back
       lines got wrong edges and the flush reported idle early.
     - serious
     - The divider copies its operands when the search ends and runs into
       the next pass. The drain includes it.
     - ``+test=flush`` (peaks at m = 1021, 1022 and 1023 back to back, then
       flush)
   * - R10
     - Two 50 um channels in the middle row could not carry about 285
       crossing signals.
     - serious
     - The middle row is packed east, leaving one west channel, and the
       sequencer and settings copies move to the central band.
     - trial placement with global routing, CI floorplan check
   * - R11
     - ``ctrl_clk`` lagging ``core_clk`` at the pins left only the 50 ps hold
       uncertainty on short paths between the clocks.
     - lesser
     - Edges within 0.2 ns at the pins, and 0.2 ns of extra uncertainty
       between the clocks.
     - sign-off: hold at fast between the clocks
   * - R12
     - The coefficient latency had two readings, 6 and 7.
     - lesser
     - The point of measurement is stated, 6 edges from edge L and 7
       cycles from the pins.
     - ``make latency``
   * - R13
     - The residual stage between edges 3 and 4 is the likeliest setup miss.
     - lesser
     - A register may be added there, moving the last write to S + 519.
     - first placement (run r02), sign-off setup at slow
   * - R14
     - A core reset could cut a result group short, and the receiver would
       join its words to the next group.
     - lesser
     - Stated in the interface, and the receiver is reset with the core.
     - ``+test=resets`` (core reset in each cycle of a group)
   * - R15
     - At the full rate each group carried the next line's flag, line number
       and coefficients.
     - serious
     - A group record is copied into the divider stage with the fit's
       operands.
     - ``+test=settings`` (20 lines, alternating flags, at 520, 521 and 600
       cycles), ``+test=vectors +case=sustained``
   * - R16
     - The plan did not say that line n+1 is reconstructed with the basis
       updated from line n.
     - serious
     - The rule is stated in the specification and the model, from pass
       n+2 on.
     - ``+test=settings`` (off, on, on at ``RATE`` 0 and 8),
       ``+test=vectors +case=sustained``
   * - R17
     - A flush started in the idle gap used the previous line's
       coefficients.
     - serious
     - The flush keeps the 520-cycle spacing.
     - ``+test=flush`` (``ENABLE`` cleared in each cycle from beat 503 to the
       last idle cycle)
   * - R18
     - Idle never rose when the flush's group was dropped by a full FIFO.
     - serious
     - Idle rises once the group is written or dropped and counted.
     - ``+test=backpressure`` (four groups held, flush group dropped, IDLE
       rises)
   * - R19
     - A basis read with ``ENABLE`` set and the stream paused got SLVERR.
     - serious
     - Port B serves an access whenever no pass or drain runs.
     - ``+test=registers`` (basis access around lines with ``ENABLE`` set,
       ``px_sol`` moved a cycle at a time across a request)
   * - R20
     - The west channel narrows with the cell area.
     - lesser
     - The first synthesis recomputes the core and channel against the
       crossing count before the outline is frozen.
     - CI floorplan check, trial placement with global routing
   * - R21
     - The residual sum spans about 1,150 um, not 800 um.
     - lesser
     - Covered by R13.
     - as R13
   * - R22
     - The plan contradicted itself on how a reset asserts.
     - lesser
     - Both resets assert and release on their own clock's edges.
     - ``+test=resets``
   * - S1
     - With asynchronous clears, reset-driven changes at SRAM inputs,
       clock-gate enables and the other domain were untimed.
     - serious
     - Synchronous resets from the synchronizers, so every such change is a
       timed path.
     - ``signoff --early`` (no unconstrained endpoint) and sign-off timing,
       ``+test=resets``
   * - S2
     - A refused early ``px_sol`` discarded the good stored line, and its
       beats could be taken as a 513th beat.
     - serious
     - A refused ``px_sol`` and its beats leave the stored line unchanged.
     - ``+test=framing`` (early ``px_sol`` after an X-ray-off line, the
       stored line stays)
   * - S3
     - ``ENABLE`` cleared in mid-line had two contradictory outcomes.
     - serious
     - ``ENABLE`` decides only at ``px_sol``. An accepted line is received
       whole and then flushed.
     - ``+test=flush``, ``+test=framing`` (``ENABLE`` cleared before a
       ``px_sol``)
   * - S4
     - The line number was undefined when lines are dropped.
     - lesser
     - Modulo-256 count of every ``px_sol`` seen while ``ENABLE`` is set.
     - ``+test=framing`` (line numbers across dropped lines and a wrap)

Review of the first routed design
=================================

The first routed design (run r03) and its sign-off were then reviewed in the
same way, case by case. P1 to P11 are the findings of that review, with the
same severities as above.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The middle SRAM row cut the core in two, and the south band's logic
       talked to the central band across it. Run r03 crossed basis SRAM 2 on
       TopMetal1 (626 router markers, 4 LVS shorts), and run r04 detoured
       2 mm round it and missed setup by 2.26 ns.
     - serious
     - Periphery floorplan, compared in run r05 with the rows under a fenced
       south band.
     - run r05 (comparison at global route), the floorplan check (macro
       placement), run r06 (0 router markers, 0 DRC markers, LVS clean)
   * - P2
     - The TopMetal1 tracks were at 2.28 um, under the layer's width plus
       spacing of 3.28 um, so global routing counted 1.4 times the real
       capacity over the SRAMs.
     - serious
     - Tracks from the technology LEF, held by the floorplan check. The
       routing, DRC and LVS figures of run r03 are void.
     - floorplan check item ``tracks``, seen to fail on 2.28 um (planted
       fault ``topmetal1_tracks``)
   * - P3
     - The outline was recomputed from the synthesized area after the freeze.
     - serious
     - Die and core are written as numbers in the floorplan stage, and the
       limits hold the goals ``die_area_um2``, ``die_width_um`` and
       ``die_height_um``.
     - floorplan check item ``outline``, sign-off goals
   * - P4
     - The flow repaired against nominal RC, so run r03 read +0.209 ns in the
       flow and -0.031 ns at sign-off.
     - serious
     - Estimates and extraction scale the capacitance per corner as sign-off
       does (slow 1.12, fast 0.88), with vias at the LEF's 20 ohm.
     - run r06: with ``scan_en`` held as sign-off holds it, the flow read +0.664 ns setup and +0.062 ns hold, sign-off +0.6639 and +0.0619 ns
   * - P5
     - The slew at SRAM inputs reached 1.025 ns against 0.595 ns, and the
       load on SRAM outputs 83 fF against 64 fF.
     - serious
     - A driver beside each SRAM input pin and a buffer beside each output
       pin, placed before ``repair_design`` at placement.
     - sign-off ``electrical`` on run r06 (20 of 20 items)
   * - P6
     - The block's inputs had no antenna protection. An AXI input fed by
       1 mm of chip Metal3 has a ratio of 636 against 200.
     - serious
     - A diode beside each input pin that reaches a gate, on the clock inputs
       after the tree.
     - floorplan check item ``input diodes``
   * - P7
     - The IR figure assumed ideal feeds along every TopMetal1 strap.
     - serious
     - The ``[power]`` sources sit at the crossings of a stated chip
       TopMetal2 grid.
     - sign-off ``ir`` on run r06: 0.055% with 168 VDD and 150 VSS feed points of a 200 um grid
   * - P8
     - The hand-off views were not usable. They had nominal RC for every
       corner, a driving cell in the arcs, an SDC that sourced a helper and
       no pin order.
     - serious
     - ``make views`` writes each corner with sign-off's scaling and no
       driving cell, one ``write_sdc`` per mode and the pin order copied.
       ``make views-check`` compares them with the database.
     - ``make views-check`` (131 checks on run r03, seen to fail on a moved
       pin, an edited arc and a cut SPEF), ``make views-check`` on the released layout (131 checks, 0 failed)
   * - P9
     - The sign-off run gave no verdict, because the DRC extra-rule group was
       still running after 77 minutes.
     - serious
     - That group holds the latch-up tie-extension rules LU.c and LU.c1.
       Working and release runs leave the extra rules out, as is usual for a
       release of this size, and they run once to completion on the released
       layout.
     - sign-off of run r06 and of the release run, each with a verdict; the extra rules passed in their own run on the released layout (run r07, 117 minutes)
   * - P10
     - The FIFO's ``[[retimed]]`` entry covered all of its storage.
     - lesser
     - The entry names only the 109 renumbered slot bits and the queue (423 bits, was 512 with ``res_tdata``)
     - sign-off ``rtl`` and ``equiv``
   * - P11
     - ``ctrl_clk`` was balanced on placement estimates and was 0.28 ns off
       after routing. The SRAM clock buffers were placed 12 um inside the
       macro.
     - lesser
     - The SRAM clock buffers are placed beside the pin outside the
       keep-out. Balance of ``ctrl_clk``, ECO on the extracted wires at both corners (two delay buffers removed in run r06).
     - ``scripts/clock_report.tcl``, run r06: means within 0.024 ns at every corner

Review of the chosen floorplan
==============================

Before detailed routing, the periphery floorplan was read once more by a
reviewer who got only the requirements and the specification. F1 to F6 are
its findings. Every derived figure of the floorplan, power grid, budgets and
sizing sections was recomputed and found right.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The specification names only the reconstruction's copy of the
       coefficients, which holds the next line's by the time the peak search
       ends 700 um away in the south band, so a group record would report
       the next line's coefficients.
     - serious as read
     - No fault in the design: the sequencer keeps a record copy
       (``record_coefficients``) taken with the line's own coefficients,
       and the fit takes that copy when the search ends. The specification's
       pipeline section does not name it yet.
     - ``+test=vectors`` and ``make throughput`` (every coefficient word
       against the model, on the RTL and the routed netlist)
   * - F2
     - The VDD! strips along the pin edge of the turned SRAMs are shorter
       than the strap pitch, so each hangs on a single via stack.
     - lesser
     - Left as is: the power grid stage requires a via on every strip and
       sign-off's ``ir`` passes. A second VDD strap over that band is open.
     - power grid stage check, sign-off ``grid`` and ``ir``
   * - F3
     - The Metal5 straps over the logic lie between the rails and feed no
       cell. They only parallel TopMetal1 and take about 90 Metal5 tracks in
       the centre.
     - lesser
     - Open: removing them needs a new run from the power grid on. Metal5 is
       at 8% use at global route, so the tracks are not short.
     - none
   * - F4
     - Half of each spectrum SRAM's pin edge faces the top of a side SRAM, and
       the three rows between them are closed at the core edge.
     - lesser
     - Left as is: those pins routed without a marker. Lowering the side
       SRAMs by 20 um would give nine rows.
     - detailed route of run r06 (0 violations)
   * - F5
     - 16 buffers drive spectrum ``A_DOUT[31:24]``, which have no load.
     - lesser
     - Open: the placement stage should buffer only outputs with a load.
     - none
   * - F6
     - The floorplan log gives the same cell area (514,887 um2) as run r01
       although the tie count moved from 3,983 to 3,993.
     - lesser
     - The figure is measured from the floorplan database in the stage; why
       it matches r01 exactly was not traced.
     - none

Review of release 1.0
=====================

Release 1.0 was read again from its hand-off views, as an integrator would
receive them. V1 to V7 are the findings. The layout, constraints and closure
stood; V1, V2, V5 and V6 are serious because an integrator would refuse the
views. Release 1.0.1 corrects the views, their scripts and their documents,
and leaves the layout and the RTL as they were.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The abstract LEF had one obstruction on each layer from Metal1 to
       TopMetal1 over the whole block, covering the 194 Metal2 signal pins,
       the Metal3 above them and the TopMetal1 supply straps. A chip router
       would see every wire to a pin as a short.
     - serious
     - ``scripts/abstract_lef.py`` adds to each signal pin the metal of its
       own net that touches it, and cuts every obstruction back by the
       layer's minimum spacing around each pin and strap, with room for a
       via pad on the layer above each signal pin.
     - ``make views-check`` (every shape of ``final.gds`` under an
       obstruction or a pin, no obstruction within spacing of a pin, via
       room) and ``make chip-trial`` (routed at chip level, fails on the
       1.0 LEF); faults ``lef_pin_metal_dropped`` and
       ``one_obstruction_lef``
   * - V2
     - The slow and fast SPEF carried their scale as ``*C_UNIT 1.12 PF``
       and ``0.88 PF``, which the SPEF standard does not allow.
     - serious
     - Capacitances are scaled in the file and written under
       ``*C_UNIT 1 PF``.
     - ``make views-check`` (unit, every capacitance against the typical
       file, sign-off's setup slack at slow and hold slack at fast from the
       netlist and the SPEF); fault ``spef_unit_multiplier``
   * - V3
     - The Liberty models listed ``VDD`` and ``VSS`` as input pins.
     - lesser
     - ``pg_pin`` entries with a ``voltage_map`` at the corner's voltage,
       and the related power and ground pin on every signal pin.
     - ``make views-check`` (supply pins, read by OpenSTA and Yosys with no
       warning); fault ``liberty_plain_supplies``
   * - V4
     - The clock pins were ``USE SIGNAL`` in the LEF.
     - lesser
     - ``core_clk`` and ``ctrl_clk`` are ``USE CLOCK``.
     - ``make views-check`` (pin use), ``make chip-trial``
   * - V5
     - The functional netlist carried 318,574 fill cells.
     - serious
     - ``ttp.v`` leaves out every CLASS CORE SPACER cell. ``ttp_pg.v``
       keeps every placed instance for LVS.
     - ``make views-check`` (instance counts of both netlists, read back by
       OpenSTA and Yosys)
   * - V6
     - The integration notes gave run r03's figures and said they would be
       taken again on the released database.
     - serious
     - Every figure of the notes taken from the 1.0.1 build, each with its
       run or command.
     - the integration notes, against ``make views-check``,
       ``make chip-trial``, ``make clock-report`` and ``make ir-feeds``
   * - V7
     - A surviving mutant (the inverted load of the reconstruction
       coefficient copy, which loads one edge later) had no better test.
     - lesser
     - A probe bound into the reconstruction checks the 7-cycle
       coefficient latency of every line in the testbench's runs. The
       design's own bench may not reach inside the design, so the probe
       runs as an extra bench of sign-off, on the RTL. The mutant run still
       does not see it: sign-off simulates each mutant on one flattened
       netlist whose nets are renumbered, so the probe binds to nothing
       there, and the late load never reaches the pins because the copy is
       first read five cycles after it loads. Sign-off's proof of the
       mutant stopped undecided at 8 frames.
     - sign-off ``coverage`` (extra bench, 411 lines checked over the twelve
       runs), ``make latency``; the late-load patch fails all twelve runs
       of the extra bench


Review of release 1.0.1
=======================

The review read the landed release 1.0.1 and asked what the next job needs: a
mask set for the base layers, followed by a functional change in metal only.
W1 to W5 are the findings. W4 and W5 are serious for that job, because both
must be settled in the base layers before they are frozen. Release 1.1 adds
spare cells and capture timing to the base layers, writes the GDS without
dates, and closes the layout again. W2 and W3 stay listed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The stream writer stamped the build time into every BGNLIB and
       BGNSTR record, so two builds of one layout had different sha256
       sums, and a release could not quote one that a rebuild reproduces.
     - lesser
     - ``flow/stream_gds.py`` writes the GDS without time stamps.
       ``make gds-same`` compares the file's sha256 with the 1.1 layout's
       in ``runs/layout_digest.txt`` and fails on any date in the file.
     - ``make gds-same`` in the working build and in the clean-checkout
       release build of 1.1 (one sha256); it failed on the 1.0.1 GDS
       (352 dated records)
   * - W2
     - Each LEF pin carries its internal Metal2 wire up to the first via,
       up to about 14 um into the block, inside a corridor of the minimum
       spacing (0.21 um). A wide chip wire alongside its inner end would
       need more.
     - lesser
     - None in 1.1. Listed in the integration notes (Limitations).
     - not covered
   * - W3
     - The chip-level trial is the easy case: its chip pins face the block
       pins straight on, and the models read up to 0.2 ns better than the
       derated netlist.
     - lesser
     - None in 1.1. Listed in the integration notes (Limitations).
     - not covered
   * - W4
     - Scan capture (``scan_mode`` = 1, ``scan_en`` = 0) was timed by
       neither SDC. There the bypass makes each reset pin a data input of
       every flop of its clock, and the clock gates follow their functional
       enables. A hold miss on those paths would first show on a tester.
     - serious
     - ``constraints/capture.sdc`` and sign-off mode ``capture`` (both
       clocks at 40 ns in phase, 10 ns of tester budget at every port). The
       flow repairs hold in capture after each functional repair and reports
       all three modes at the end. A ``[[crossing]]`` entry of its own
       takes the bypassed resets in capture.
     - sign-off ``slack``, ``clocks``, ``sdc`` and ``crossings`` in capture
       at every corner; ``make chip-trial`` times the capture view
   * - W5
     - The layout held no spare cells, so any logic fix would reopen the
       base layers.
     - serious
     - 55 clusters of 19 cells by the plan in the specification (Spare
       cells), placed and fixed by the flow stage ``3_2_spares`` after
       global placement, with every input on a tie cell of its own cluster.
     - ``make spare-check`` on the routed layout; faults
       ``spare_input_on_signal``, ``spare_input_floating`` and
       ``spare_cluster_missing``; sign-off in every mode on the closed
       layout


Review of release 1.1
=====================

The review read the landed release 1.1 and asked what a first metal-only
change on its base layers needs. Y1 to Y4 are the findings. Y1 is serious
because a base-layer miss cannot be mended in metal, and Y2 is the change
itself. Release 1.2 is that change (run r11). Y3 and Y4 need new base layers
and wait for a power-recovery release.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The kit's extra DRC rules last ran on the 1.0 layout (run r07).
       Since then 1,045 spares were added and every cell moved, and a rule
       missed in the base layers cannot be mended in metal.
     - serious
     - The extra rules run to completion on the 1.2 layout, whose base
       layers are 1.1's, with ``signoff/ttp_extra_rules.toml``.
     - run r12 on the 1.2 layout: 862 rules, no marker, 6,053 s
   * - Y2
     - No change had used a spare, so the plan's clock move to a
       ``ctrl_clk`` leaf, the reset through the tie-high, the tie fanout
       headroom and the 350 um bound were claims.
     - serious
     - Release 1.2 adds ``STATUS.BASIS_REFUSED`` and ``INFO.REVISION`` with
       13 spares of clusters 05 and 47 (specification, Change 1.2). The
       register moved ``CLK`` to ``clknet_5_4__leaf_ctrl_clk`` (5 loads, so
       6 after), ``RESET_B`` to its cluster's tie-high, and joined scan
       chain 7. Two of the plan's words did not hold: the ``ctrl_clk`` leaf
       nets are ``clknet_5_*__leaf_ctrl_clk``, driven by
       ``clkbuf_5_*__f_ctrl_clk``, not ``clkbuf_leaf_*``, and the spares and
       tie nets are dont_touch, so the change stage lifts the flag for each
       edit.
     - sign-off with ``[frozen]`` keeping ``base_layers``, ``placement``,
       ``pins``, ``pin_order``, ``outline``, TopVia1 and TopMetal1;
       ``equiv`` against the resynthesized RTL; ``make mask-diff``;
       ``make spare-check`` with the used spares held to the patch
   * - Y3
     - The 110 spare flip-flops and 31 clock leaf buffers that drive only
       them load ``core_clk``'s ungated root with 1.3 mW, and the spare mix
       has no clock gate.
     - lesser
     - Release 1.3: each spare flop hangs on the nearest existing
       ``core_clk`` leaf with room under the fanout limit, and each cluster
       gains a spare clock gate tied off whole for a later gated group. A gate
       in front of the spare flops was tried first, but STA carries its tied
       enable through and sees the flops unclocked.
     - ``make spare-check`` (no tree net clocks only spares) and its faults
       ``spare_flop_clock_alone`` and ``spare_gate_clocked``; power table of
       run r15
   * - Y4
     - The flow repairs the scan mux paths at the functional period with
       ``scan_en`` free, so setup repair spends cells on paths that only
       shift at 40 ns.
     - lesser
     - Release 1.3: the flow repairs ``func`` with ``scan_en`` held at 0
       and hold in shift and capture in their own constraints. Electrical
       repair runs once more with ``scan_en`` free, because every mode holds
       it constant and its 3,100 pins still need buffering.
     - sign-off ``slack`` and ``electrical`` in all three modes, run r15


Review of release 1.2
=====================

The review read the landed release 1.2 and its sign-off power report. Z5 is
serious for the next layout, because a third of the block's power went to
clock buffers larger than their loads. Release 1.3 is that layout, with new
base layers. Z1 and Z2 concern the next metal change and stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The 1.2 change rerouted every net it touched whole, so nine masks
       changed where about five would have served.
     - lesser
     - None yet. At the next metal change the existing wires stay and only
       the added pins are routed, on the layers the change is meant to touch.
     - not covered (no metal change in 1.3)
   * - Z2
     - The search that mapped the 1.2 patch onto existing nets was a scratch
       script, so the patch's comments were claims nothing in the project
       repeats.
     - lesser
     - None yet. The search is to be committed beside the next patch.
     - not covered (no metal change in 1.3)
   * - Z3
     - ``INFO.REVISION`` took three spares of cluster 47, and a metal revision
       with unchanged function could not be told apart.
     - lesser
     - Identification cells in the base layers, each bit set by one Via2
       between a tie-high and a tie-low (specification, Revision field).
     - ``make revision-trial``: a flipped bit changes the Via2 mask only
       (run r15); the planted wide-pad via fails it
   * - Z4
     - The clock and IR reports were not run again on 1.2, so the
       integration notes gave 1.1's arrivals and feeds.
     - lesser
     - ``make clock-report`` and ``make ir-feeds`` on the 1.3 build, each
       table of the notes naming its run.
     - run r15, integration notes
   * - Z5
     - 955 ``sg13g2_buf_16`` in the clock trees drew 12.84 mW of 36.03 mW,
       because the tree builder had no buffer list.
     - serious
     - Buffers for their load: ``buf_4`` leaves, ``buf_8`` trunks and roots,
       no dummy loads, repeaters every 300 um and on clock wires over 400 um.
     - run r14 (settings judged at the tree), run r15 (sign-off power by
       group and cell kind against 1.2)
   * - Z6
     - The 3,185 flops drew 9.66 mW, most of it clock-pin power of registers
       that hold, the result FIFO and line sequencer highest per flop.
     - lesser
     - 18 clock gates on register groups open on under 11% of their edges
       (specification, Clock gates), each register keeping its own enable.
     - bench, coverage, mutants and ``equiv`` at sign-off; sequential power
       by unit in run r15



Review of release 1.3
=====================

The review read the landed release 1.3 and asked what a faster clock needs.
S1 to S5 below are the findings of this review, not the plan's second reading
in the first table. S1 is serious for a faster clock, because the spread of
the gated branches comes straight out of every setup and hold margin. The
others are lesser. Release 1.4 takes up all five. On the 1.4 release build
(run r21) the spread at slow is 0.451 ns (S1), sign-off's ``equiv``,
``slack`` (with ``output_setup``), ``ir`` and ``electrical`` passed (S2, S4,
S3), and the integration notes carry tables from that build (S5). The layout
holds 376 hold buffers against 1.3's 404; the release candidate of run r20,
with the same balance but the dead branches and buffer chains still in its
trees, held 440. Release 1.4.2 (run r23) adds a clock ECO on the routed
database that moves every leaf more than 0.15 ns from the registers' median
at slow; its spread at slow is 0.295 ns, and its layout holds 333 hold
buffers.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The gated branches were not balanced. At slow, ``core_clk`` reached
       the registers between 2.064 and 3.069 ns, and the layout needed 404
       hold buffers, 279 of them at the clock tree stage (``make
       clock-report`` on the 1.3 layout). Registers behind one or two gates
       carry the gates' delay, and the clock nets over eight loads are split
       after the tree builder, which adds a level to some branches.
     - serious for a faster clock
     - The fanout limit stays, and the branches are balanced to one mean
       after the split, and leaves that the routed wires move out of the
       band are moved back on the routed database.
     - ``make clock-report``, which fails on a spread over 0.5 ns at slow
       (it failed on the 1.4.1 layout at 0.678 ns), and sign-off ``slack``
       (setup) on the 1.4.2 layout
   * - S2
     - Registers behind a clock gate repeated the gate's enable as their own
       load condition. The kit has no enable flip-flop, so synthesis put a
       hold ``mux2`` in front of each, 245 in the 1.3 synthesized netlist,
       which could never be selected. Their hold arms held branch coverage
       at 91.0%.
     - lesser
     - The condition goes where it equals the gate's enable and stays where
       a gate is shared under a finer enable (result FIFO slots, the
       divider's step 0 test), as in the specification (Clock gates).
     - sign-off ``equiv``; the locked testbench and coverage (on the RTL of
       commit b2d9e48: branch coverage 98.8%, line coverage 100%, the same
       three surviving mutants as 1.3)
   * - S3
     - Static IR was judged at the workload's average power, 22.2 mW, which
       gave 0.033%, while the line stream draws 52.3 mW (run r15).
     - lesser
     - IR is also taken with the operating window's power, and the
       integration notes give both figures.
     - sign-off ``ir`` with the workload's and with the operating window's
       power on the 1.4 layout
   * - S4
     - The result outputs' budget meets the tree's insertion delay. In the
       1.3 Liberty model at slow, ``res_tvalid`` takes 3.47 ns of the
       3.64 ns that 130 MHz leaves, about 2.6 ns of it the clock tree.
     - lesser
     - A shallower tree, or the output registers on a short branch within
       sign-off's ``clocks`` bound (specification, Budgets).
     - sign-off ``output_setup`` at slow on the 1.4 layout
   * - S5
     - The integration notes still carry release 1.1's scan chain table and
       model figures table.
     - lesser
     - Every table of the notes is taken from the release build.
     - the integration notes, each table naming its run on the 1.4 release
       build


Review of the 130 MHz plan
==========================

Release 1.4 is a 130 MHz grade of the block with the function, register map,
outline and pins of 1.3 (specification, Speed grade). Its plan was reviewed
in the same way, case by case, and G1 to G5 are the findings. G1 to G3 are
serious, because each would have failed sign-off or a goal of the release.
The plan was fixed for every one. The RTL results below are those of commit
b2d9e48. On the release build (run r21) setup at slow is +0.121 ns, the
``electrical`` check and ``make clock-report`` passed (G1, G3, G4), and
``make throughput`` gave 520 cycles on the RTL and the routed netlist (G5).
The power goal of G2 is met at 24.895 mW: the candidate of run r20 missed it
at 25.585 mW, and the clock tree stage of run r21 removed the tree buffers
that the branch balance had left without a load and put delay cells in place
of the tree builder's buffer chains. On the layout of release 1.4.2 (run r23)
setup at slow is +0.105 ns and the workload draws 24.806 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan added its register in the wrong stage. Release 1.3's worst
       path runs from ``u_reconstruction.residual_odd[9]`` to
       ``u_basis_update.product[1][23]``, +0.309 ns at 8.547 ns (run r15),
       so -0.546 ns at 7.692 ns, and the plan's register did not cut it.
     - serious
     - The residual pair is registered again in each component-lane slice
       of the update array (edge 6), the products at edge 7, the new basis
       at edge 8 and the port B write at edge 9 (specification, Pipeline).
     - sign-off setup at slow on the residual-to-product paths and
       ``equiv`` on the 1.4 layout; the locked testbench, coverage and
       mutants (pass on the RTL of commit b2d9e48)
   * - G2
     - The first plan raised the power goal to 26.0 mW.
     - serious
     - The goal stays at most 25.0 mW on the workload, and the new flops
       and any sizing are paid for by savings that the release names.
     - sign-off ``power`` and ``goals``, and ``make operating-power``
       against 1.3, on the 1.4 layout
   * - G3
     - "No fan-out split after the tree builder" would bring back 1.3's
       trial failure, in which the tree builder drove all 16 leaves of
       ``u_peak_fit.divider_clk`` from one buffer and sign-off's
       ``electrical`` failed (run r15).
     - serious
     - A fanout limit of 8 on every clock net, in the tree builder or by the
       split, and then the branches balanced.
     - sign-off ``electrical`` and ``make clock-report`` on the 1.4 layout
   * - G4
     - The SRAM read budget took the Liberty table's best entry, 6.56 ns at
       8 ps of clock slew and 0.8 fF. At 62 ps and 5 to 10 fF the access is
       6.59 to 6.60 ns and at 192 ps and 34 fF 6.69 ns (basis SRAM, slow
       view), and the unshared SRAM and capture clock branches add 0.15 to
       0.2 ns of OCV.
     - lesser
     - The budget is taken at the real slew and load (specification,
       Budgets).
     - sign-off setup at slow on the ``DOUT`` paths on the 1.4 layout
   * - G5
     - The plan put the last write on the wrong edge and changed the
       sequencer for it. The write of word 511 falls on S + 520, one edge
       before the next pass's first read at S + 521, and passes spaced 521
       cycles apart would fail throughput.
     - lesser
     - The text is corrected and the sequencer is unchanged.
     - ``make throughput`` at 520 cycles; ``+test=workload`` and
       ``+test=vectors +case=sustained`` (lines back to back) and
       ``+test=flush`` (all pass on the RTL of commit b2d9e48)


Antenna rules at the SRAM pins
==============================

The GDS of release 1.4.2 (run r23) was measured again (run r24) with the
kit's antenna rules changed so that a driver or a diode counts for a layer only where that
layer or a lower one joins it to the gate, and with the gates and wire inside
the SRAMs' layouts counted (``make antenna-strict``). A1 is the finding. It
is serious, because the SRAMs' inputs are thin gates on a long internal wire:
the SRAMs' LEF gives their own Metal2 at a ratio of up to 178 against the
limit of 200 on ``B_BIST_EN`` of the two-port SRAM, and up to 82 on the
0.20 um2 address gates. Sign-off's antenna check and the router's both passed
the 1.4.2 layout; the router's takes each SRAM input from the SRAMs' LEF.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Four inputs of basis SRAMs 1 and 2 broke the rule at ratios of
       241 to 275 against 200 (three in basis 1, one in basis 2; the
       markers sit on the gates inside the SRAMs). The SRAM pins had no
       diode of their own, and their tied BIST address inputs are driven by
       tie cells that stand 464 to 600 um away, so a piece of route at such
       a pin can join its tie cell only through a higher metal.
     - serious
     - An ``sg13g2_antennanp`` beside every SRAM signal input and beside
       every cell input that an SRAM output drives, put in before the first
       global route and again after each ECO's edits
       (``flow/macro_diodes.tcl``).
     - ``make antenna-strict`` on the GDS (fails on the 1.4.2 GDS with
       these four inputs; on the 1.4.3 GDS no SRAM gate is marked) and
       ``make diode-check`` on the routed database (fails on the 1.4.2
       database: 1,216 of its 1,248 SRAM inputs and all 240 gates without
       a diode in reach), both passing on the 1.4.3 layout (run r24)
