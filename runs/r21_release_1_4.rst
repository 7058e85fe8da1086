===================================================
r21: release 1.4, the clock trees' power recovered
===================================================

Run r20 left the power goal open at 25.585 mW against 25.0 mW. Its power
table put 1.09 mW in the tree builder's delay-buffer chains, and the views
check of that layout counted 17 clock-tree buffers that drove nothing. This
run found where those came from, changed the clock tree stage once, and built
the release from a clean clone.

Where the clock power went
--------------------------

A first look used OpenROAD on the routed database of run r20
(``5_2_route.odb`` with its extracted parasitics), with OpenSTA's
``report_power`` at slow and the clocks' own activity, before and after a
trial edit in that session only:

* The branch balance of the clock tree stage feeds gates and late leaves from
  other points of the tree. The buffers that had fed them stay in place
  without a load, and so do the buffers above them once their last load
  moves: 35 buffers in all, 33 of them ``sg13g2_buf_8``, among them the root
  and the upper levels of the register tree of ``core_clk``
  (``clkbuf_0_core_clk_regs`` and its children). Their inputs still switch
  with the clock. The views check had seen only the 21 at the bottom of those
  branches (17 tree buffers and 4 wire buffers), as drivers with no load.
* The tree builder delays the free-running branches with chains of
  ``sg13g2_buf_8`` (``delaybuf_*``), 70 in all; 31 of them drive only the
  next buffer of their chain. A buf_8 gives about 0.09 ns at slow for about
  16 uW on the workload; ``sg13g2_dlygate4sd3_1`` gives about 0.55 ns, and
  ``sg13g2_buf_1`` about 0.1 ns, for a fraction of that.
* With both edits the clock group of ``report_power`` fell from 6.09 to
  5.42 mW at slow. The chains also stretch along the tree's path
  (the first chain runs 480 um from the ``core_clk`` port), so a delay cell
  cannot simply take the place of the whole chain: its weak output would drive
  the wire.

The change (commit 5d3c0de)
---------------------------

The clock tree stage (``flow/cts.tcl``), after the second branch balance and
before timing repair:

1. removes every clock-tree buffer without a load, again until none is left
   (35 on this build);
2. in each chain of ``delaybuf_*`` buffers that drive only the next, keeps
   the first (it drives the wire along the chain's path) and the last (it
   drives the branch), takes out those between, and puts delay cells beside
   the last buffer one at a time until the last buffer's output arrives
   within 0.03 ns of where it did at slow. Each step tries
   ``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and ``sg13g2_buf_1`` and keeps
   the nearest that does not overshoot by more than 0.03 ns. The wanted
   arrivals are read before any chain changes, and the chains go from the
   earliest end on, so that a chain below another makes up the other's miss;
3. runs the branch balance a third time, since the removed loads and the
   chains' small misses move some leaves, and removes the buffers that it
   leaves without a load (7).

The clock tree stage on the release build::

    taps leaves balanced core_clk slow: 3280 registers, latency mean 2.771, min 2.647, max 2.945 ns
    cts: 35 clock buffers without a load removed (tree)
    cts: chain delaybuf_51_core_clk, 7 buffers to delaybuf_59_core_clk became sg13g2_dlygate4sd3_1; delaybuf_59_core_clk/X at slow 1.135 for 1.145, at fast 0.475 for 0.472 ns
    cts: chain delaybuf_4_core_clk, 1 buffers to delaybuf_6_core_clk became sg13g2_buf_1; delaybuf_6_core_clk/X at slow 1.984 for 1.924, at fast 0.870 for 0.849 ns
    cts: 31 chain buffers became 15 delay cells
    cts: 7 clock buffers without a load removed (chains)
    chains balanced core_clk slow: 3280 registers, latency mean 2.754, min 2.621, max 2.966 ns
    cts slow: setup WNS -0.197 TNS -13.955, hold WNS 0.137 TNS 0.000 ns

Ten chains changed. The third balance then left two of the new
``sg13g2_buf_1`` without a load, and they were among the 7 buffers removed
after it, since ``4_cts.odb`` holds 13 delay cells (five
``sg13g2_dlygate4sd*``, eight ``sg13g2_buf_1``). The largest miss at slow is the chain above the update
array's gate (+0.060 ns, one buf_8 for one buf_1). The stage took 1,204 s
against about 540 s before, most of it in the parasitic estimates of the
delay-cell trials. A first version of step 2, which took the first delay cell
that came nearer, overshot by up to 0.24 ns on a trial of this stage and was
stopped there; a second stopped on EST-0104 when a trial cell was removed and
another inserted without a parasitic estimate between them.

Setup at the tree stage is worse than in run r20 (-0.197 against -0.013 ns
after repair, 149 failing endpoints in the datapaths against 5, counted with
OpenSTA on both ``4_cts.odb``). The third balance moved 26 gates and leaves
and padded 9 more ahead of the repair, which we take to be the cause; it was
not traced further. Global route repaired to -0.507 ns (r20:
-0.438), and the routed, extracted layout met setup by 0.121 ns before the
ECO (r20: 0.244). The ECO met both::

    global route slow: setup WNS -0.507 TNS -14.727, hold WNS 0.168 TNS 0.000 ns
    eco before slow: setup WNS 0.121 TNS 0.000, hold WNS 0.16 TNS 0.000 ns
    eco before fast: setup WNS 2.483 TNS 0.000, hold WNS -0.03 TNS -0.075 ns
    eco slow: setup WNS 0.121 TNS 0.000, hold WNS 0.184 TNS 0.000 ns
    eco fast: setup WNS 2.485 TNS 0.000, hold WNS 0.078 TNS 0.000 ns

The release build
-----------------

A clean clone of commit 5d3c0de with an empty ``build/`` ran ``make final
views`` with 8 threads in 65 minutes. A trial of the same
commit's flow from the placed database of run r20, started a few minutes
earlier, printed the same clock tree and global route figures line for line
and was stopped at detailed routing. The GDS has the sha256
``b59c3aebb838a55aa42d59ca54f720c955af7707a31804e5c66f6536d008c8b8``.
The clone then took the commits that add its views (fedae8f), the power
table's fix (below) and its ``runs/signoff.csv``, none of which is an input
of the flow.

Power
-----

Sign-off's power on the workload fell from 25.585 to 24.895 mW, all of it in
the clock group (``scripts/power_table.py`` on the power of each instance,
against run r20)::

    group                r20 count  r20 mW   r20 %  r21 count  r21 mW   r21 %  change mW
    clock                     1032   5.043   19.71        983   4.339   17.43     -0.704
    sequential                3477   6.453   25.22       3477   6.452   25.92     -0.002
    combinational           363715   3.307   12.92     364057   3.322   13.35     +0.016
    macro                        5  10.782   42.14          5  10.782   43.31     +0.000
    total                   368229  25.585  100.00     368522  24.895  100.00     -0.690

    clock sg13g2_buf_8          531   3.339   13.05   6.29     464   2.572   10.33   5.54     -0.768
    clock sg13g2_buf_1            0   0.000    0.00              8   0.020    0.08   2.48     +0.020
    clock sg13g2_dlygate4sd*      0   0.000    0.00              5   0.027    0.11             +0.027

The operating window (``signoff/ttp_operating.toml --only power,ir``) fell
from 59.714 to 59.017 mW, the clock group from 8.944 to 8.206 mW.

The power table itself failed on this build at first::

    POWER TABLE FAIL: r21: clock is 3.172 mW here and 4.339 mW in .../report.json (-4.69% of the total)

It followed a clock tree through buffers, inverters and gates only, so it
lost the free-running tree below the delay cells and counted it as logic.
Commit 1ff301d lets it pass delay cells, and it then agrees with sign-off's
groups to 0.001 mW. The spare check failed the same way (16 spare flip-flops
on the result FIFO's slot leaves taken as clocked by no tree, ``SPARES
FAIL``); commit ba3c582 mends it, and it passed.

Clocks
------

``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - ``core_clk`` at the registers, slow
     - 2.390 to 2.868 ns (0.477)
     - 2.339 to 2.790 ns (0.451)
   * - ``core_clk`` at the registers, fast
     - see run r20
     - 0.902 to 1.111 ns (0.209)
   * - SRAM clock pins, slow
     - 1.240 to 1.501 ns
     - 1.281 to 1.599 ns
   * - ``ctrl_clk`` mean behind ``core_clk``'s, slow
     - 0.014 ns
     - -0.027 ns
   * - hold buffers (tree, global route, ECO)
     - 440 (282, 39, 119)
     - 376 (195, 61, 120)
   * - clock-tree cells of ``core_clk``
     - see run r20
     - 427 buf_8, 423 buf_4, 47 buf_2, 7 buf_1, 3 buf_16, 5 delay cells,
       17 gates

The views check now counts no clock-tree buffer without a load (845 drivers
without a load, all spare outputs, unused SRAM outputs and the four unused
address bits, against 866 in run r20).

Sign-off
--------

The runs on the release build, in order:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/ttp.toml --only power`` (a first look)
     - 24.895 mW
   * - ``signoff run signoff/ttp.toml --record``
     - wrote ``runs/signoff.csv``; SIGNOFF FAIL on ``faults``, because the
       clean runs of six planted faults failed without them: the spare
       check (not yet mended) and the views check, which still held the
       setup slack against run r20's record (0.121 against 0.250 ns)
   * - ``make -k`` of the own scripts
     - all passed but the spare check (not yet mended) and the views check
       (the record, as above); passed after the record and commit ba3c582
   * - ``signoff run signoff/ttp.toml --release``
     - SIGNOFF PASS, 32 passed, ``frozen`` and ``levels`` not applicable
   * - ``make signoff``
     - views, views check (0 failed), chip-level trial, latency (7 cycles),
       throughput (520), four-state, scan shift, floorplan and spare checks
       passed; SIGNOFF PASS, 32 passed
   * - ``signoff run signoff/ttp_operating.toml --only power,ir``
     - 59.017 mW, IR 0.061% (VSS) and 0.051% (VDD)
   * - ``make ir-feeds``
     - 0.048% / 0.040% at the 200 um feed, 0.045% / 0.040% fed along the
       straps, 0.071% / 0.062% at the 600 um feed (VSS / VDD)
   * - ``make revision-trial``
     - PASS, one Via2 shape moved, every other mask equal

From the release run::

    PASS  slack        45 of 45 items passed, 366 s
    PASS  clocks       24 of 24 items passed, 502 s
    PASS  power        4 of 4 items passed, 370 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       15 of 15 items passed, 550 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=24.895 period_ns=7.692 setup_slack_ns=0.12134 hold_slack_ns=0.077635 ...
    SIGNOFF PASS ttp: 32 passed; not applicable: frozen, levels

.. list-table:: Release candidate and release
   :header-rows: 1

   * - Figure
     - r20 candidate
     - r21 release
   * - setup at slow (sign-off)
     - +0.250 ns
     - +0.121 ns
   * - hold at fast (sign-off)
     - +0.076 ns
     - +0.078 ns
   * - power on the workload (goal at most 25.0)
     - 25.585 mW
     - 24.895 mW
   * - operating power
     - 59.714 mW
     - 59.017 mW
   * - ``core_clk`` spread at slow
     - 0.477 ns
     - 0.451 ns
   * - hold buffers
     - 440
     - 376
   * - cell area
     - 659,631 um2
     - 658,243 um2
   * - clock slew at typical, worst register pin
     - under 150 ps after the ECO's pad upsizing
     - 116 ps

The kit's extra DRC rules (``signoff run signoff/ttp_extra_rules.toml --only
drc`` on a copy of the layout's ``final.odb``, ``final.gds`` and
``1_synth.v``) ran on the candidate's GDS of run r20 (``310bdd68...``)::

    PASS  drc          3 of 3 items passed, 13828 s
    pass deck ran 862 KLayout rules

Not finished: the same run on the release GDS, started beside the sign-off
runs, had not ended when this record was written. Setup
margin halved against the candidate, and the delay cells were matched at slow
only.
