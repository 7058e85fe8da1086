===============================================================
r22: release 1.4.1, STATUS clears and withdrawn requests mended
===============================================================

Two faults were reported against the RTL of release 1.4, both at the edge
where a request from the control side meets something else.

* A W1C clear of ``FRAMING_ERROR`` or ``RESULT_OVERFLOW`` is registered on
  ``ctrl_clk`` and so is high for two core edges. ``line_sequencer`` cleared
  the bit at both. A refused ``px_sol`` registered at the edge that raised
  the clear's ``axil_bvalid`` set the bit at the first core edge, where set
  wins, and the second edge cleared it again. ``LINES_DROPPED`` still
  counted the event. The same held for a group dropped in the cycle that
  ends at that edge.
* ``register_file`` took a transfer at the edge after its ready rose
  (``execute <= write_ready || axil_arready``) without looking at the
  valids. Outside reset a master must hold them, but a master reset by
  ``ctrl_rst_n`` drops them at once, while the slave's own reset acts two
  edges after the pin. Such a request was carried out and answered.

The fix (commit af171f7)
------------------------

``line_sequencer`` keeps one flop per clear that holds its value from the
previous core edge, and clears only where the clear is high and that flop is
low, which is the first edge of the pulse. ``register_file`` takes a write
with ``write_ready && axil_awvalid && axil_wvalid`` and a read with
``axil_arready && axil_arvalid``, for both the transaction phase and the
enable of the access registers. The core gains two flops.

``tb/ttp_meet_tb.sv`` is a pin-level testbench with three runs. Each clear
aims at a stated edge and the bench fails if ``axil_bvalid`` rises at
another one. FRAMING_ERROR after a refused ``px_sol`` at S + 514 or S + 515
and a clear answered at S + 512, 514 or 516, RESULT_OVERFLOW after a dropped
group (ready cycle ending at S + 528) and a clear answered two edges before,
at and two edges after that edge, and four requests withdrawn in a
``ctrl_rst_n`` reset::

    1.4 RTL:   FRAMING_ERROR reads 0 after a refused px_sol at S + 514 and a clear answered at S + 514, expected 1
               RESULT_OVERFLOW reads 0 after a group dropped at edge X and a clear answered at X + 0, expected 1
               basis word reads 0xcafef00d after a withdrawn write, expected 0x12345678
               response to a withdrawn request at edge 117 (bvalid 0, rvalid 1)
               FRAMING_ERROR reads 0 after a withdrawn W1C write, expected 1
    1.4.1 RTL: BENCH PASS in all three runs

A withdrawn basis read gave no response on the 1.4 RTL either, because the
core's reply comes after the slave's reset; the withdrawn ``STATUS`` read
is the case that shows the fault. Sign-off takes the bench as an extra bench
(``signoff/block.toml``). The first commit named it at an anchor that lies
in the other file, so the configuration did not change; d46d1f2 put it in.
Sign-off's faults check then counted the two planted faults that restore
each cause as errors of ``coverage``, not as caught, and commit e13c5f8 adds
``make meet-rtl``, which runs the same three runs with Verilator and prints
``MEET FAIL`` with the failing runs. On the RTL, sign-off's ``bench``,
``coverage`` (lines 100%, branches 98.8% by the design's bench alone) and
``mutants`` (the same three survivors as 1.4) passed.

The layout
----------

The flow ran from synthesis on the working copy with an empty ``build/`` (8
threads, 44 minutes). The tree stage removed 56 unloaded tree buffers and
turned 27 chain buffers into 10 delay cells. Timing by stage::

    cts slow: setup WNS -0.243 TNS -16.890, hold WNS 0.106 TNS 0.000 ns
    global route slow: setup WNS -0.681 TNS -13.663, hold WNS 0.097 TNS 0.000 ns
    detailed route slow: setup WNS -0.024 TNS -0.024, hold WNS 0.017 TNS 0.000 ns
    detailed route fast: setup WNS 2.473 TNS 0.000, hold WNS -0.023 TNS -0.079 ns
    eco slow: setup WNS 0.007 TNS 0.000, hold WNS 0.141 TNS 0.000 ns
    eco fast: setup WNS 2.472 TNS 0.000, hold WNS 0.079 TNS 0.000 ns

The GDS has the sha256
``9b111ce4282303c5c44f25ef5a7fdd249d2d4742a89d5bca13ce87e9cf75ffd4``. A clean
clone of commit 245aab1 with an empty ``build/`` (6 threads, 53 minutes) gave
the same sha256. Release 1.4 (commit 5d3c0de) rebuilt on the same machine
gave its own ``b59c3aeb...`` and 24.895 mW again.

The worst setup path runs from ``u_line_sequencer.stage_valid[3]`` to
``u_projection.sum[0][68]`` through 40 ``sg13g2_buf_1`` in a chain
(``rebuffer*``, from the global route's repair), 4.0 ns of the path, and
meets by 0.007 ns. The ECO's setup repair sizes cells only and did not
shorten it.

The latency check on the routed netlist
---------------------------------------

The first ``make signoff`` pass failed on ``make latency`` for the netlist::

    LATENCY FAIL: coefficients 06bfa427e never loaded within 40 cycles (lanes hold 06cfa427e and 06cfa427e)

The RTL, ``1_synth.v`` and a netlist written from ``3_place.odb`` gave the
expected coefficients, those from ``4_cts.odb`` on did not, and the
throughput run on the same netlist (Verilator) checked every result word.
Icarus runs the kit's cells with zero delays, so a register whose clock
passes more tree buffers than its driver's takes the driver's new value at
the same edge. With a copy of the kit's cell models whose 21 flip-flop
outputs switch 10 ps after the clock, ``4_cts.v`` and ``final.v`` gave 7
cycles. ``scripts/coef_latency.py`` now uses such a copy (commit e13c5f8),
and with ``--limit 6`` it fails as it should. The same commit makes the
latency and four-state testbenches hold their valids through the handshake
edge, which they had dropped one edge early on a netlist. The 1.4 slave hid
this, and all 1,538 writes of the latency run were answered either way.

Clocks
------

``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (1.4)
     - r22 (1.4.1)
   * - ``core_clk`` at the registers, slow
     - 2.339 to 2.790 ns (0.451)
     - 2.194 to 2.872 ns (0.678)
   * - ``core_clk`` at the registers, fast
     - 0.902 to 1.111 ns (0.209)
     - 0.865 to 1.110 ns (0.245)
   * - SRAM clock pins, slow
     - 1.281 to 1.599 ns
     - 0.993 to 1.439 ns
   * - ``ctrl_clk`` mean behind ``core_clk``'s, slow
     - -0.027 ns
     - 0.010 ns
   * - hold buffers (tree, global route, ECO)
     - 376 (195, 61, 120)
     - 333 (178, 102, 53)

The spread misses the 0.5 ns target of release 1.4. The tree stage's own
estimate put every register between 2.528 and 2.903 ns, and on the routed,
extracted layout the mean fell by 0.2 ns while three leaves did not follow::

    2.870 ns   7 registers on clock_pad_net_4116469, driven by clock_pad_4116482 (sg13g2_buf_2)
    2.764 ns   5 registers on net16406, driven by max_length16419 (sg13g2_buf_8)
    2.194 ns   6 registers on clock_pad_net_6116503, driven by clock_pad_6116516 (sg13g2_buf_8)

The third pad was a ``sg13g2_buf_2`` that the ECO upsized for its 719 um
span; before the ECO its leaf was at 2.266 ns. Every other register lies
between 2.26 and 2.70 ns. No clock ECO was tried, and setup and hold are met
at every corner with these arrivals.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/ttp.toml --record`` (working build)
     - wrote ``runs/signoff.csv``; SIGNOFF FAIL on ``rebuilt`` (the views
       were not yet committed) and ``faults`` (the two new faults through
       ``coverage``, and the views check's clean run against the old
       record); 29 passed
   * - ``make -k`` of the own scripts (working build)
     - views check failed on the old record only, latency failed on the
       netlist (above); the rest passed
   * - ``make signoff`` (working build, after commits e13c5f8 and 5fdb394)
     - every own script passed (views check 0 failed, chip-level trial,
       latency 7 cycles on the RTL and the netlist, throughput 520,
       four-state, scan shift, floorplan, spares); SIGNOFF PASS, 32 passed,
       faults 17 of 17, record 16 of 16
   * - ``signoff run signoff/ttp.toml --release`` (clean clone)
     - SIGNOFF PASS, 32 passed, ``frozen`` and ``levels`` not applicable,
       faults 17 of 17, record 16 of 16
   * - ``make signoff`` (clean clone)
     - built the layout again first, because its default of 8 threads
       differs from the clone's 6 (GDS ``9b111ce4...`` again); every own
       script passed; SIGNOFF PASS, 32 passed, faults 17 of 17
   * - ``make ir-feeds`` (working build)
     - 0.051% / 0.038% at the 200 um feed, 0.048% / 0.035% fed along the
       straps, 0.074% / 0.063% at the 600 um feed (VSS / VDD)
   * - ``signoff run signoff/ttp_operating.toml --only power,ir``
     - 58.879 mW, IR 0.062% (VSS) and 0.049% (VDD)
   * - ``make revision-trial``
     - PASS, one Via2 shape changed, every other mask equal

A ``--release`` run started beside ``make signoff`` on the working build
failed ``rebuilt`` with no ``build/flow/views/ttp.lef``, because ``make
signoff`` was writing the views at that moment. It was stopped and run
again on the clean clone.

Power
-----

Sign-off's power on the workload is 24.821 mW against the goal of at most
25.0 mW, 0.074 mW under release 1.4 rebuilt on the same machine
(``scripts/power_table.py`` with that run as its comparison)::

    group                1.4 count  1.4 mW   1.4 %  1.4.1 count  1.4.1 mW  1.4.1 %  change mW
    clock                      983   4.339   17.43          969     4.277    17.23     -0.062
    sequential                3477   6.452   25.92         3479     6.458    26.02     +0.006
    combinational           364057   3.322   13.35       364217     3.306    13.32     -0.016
    macro                        5  10.782   43.31            5    10.780    43.43     -0.001
    total                   368522  24.895  100.00       368670    24.821   100.00     -0.074

    u_line_sequencer           556   0.213    0.86          560     0.220     0.89     +0.007
    hold buffers               376   0.037    0.15          333     0.023     0.09     -0.014

The line stream's window (``make operating-window``, 142.09 to 242.22 us,
unchanged) draws 58.879 mW (1.4: 59.017).

The kit's extra DRC rules (``signoff run signoff/ttp_extra_rules.toml --only
drc`` on a copy of this layout's ``final.odb``, ``final.gds`` and
``1_synth.v``, GDS ``9b111ce4...``), started as soon as the GDS was written::

    PASS  drc          3 of 3 items passed, 11317 s
    pass deck ran 862 KLayout rules

The density rules were not run.
