====================================================
r20: the 1.4 release candidate, and the power attempts
====================================================

The release candidate was built in a clean clone of the project with an
empty ``build/`` and 8 threads (``make final views``), first at commit d54763c
(the branch balance run again after the SRAM taps). That layout met setup
(+0.249 ns at slow) and hold (+0.077 ns at fast) on sign-off's timing groups,
but sign-off's ``clocks`` check failed on clock slew at typical::

    fail slew/func/typ_1p20V_25C: 197.55 ps (at most 150), u_line_sequencer.record_coefficients[29]$_DFF_P_/CLK; 11 of 3422 pins over

The pin sat under a ``sg13g2_buf_2`` pad that the tree stage had put at the
centre of a leaf whose registers spread over 473 um. The ECO stage now upsizes
a pad whose net spans over 150 um (buf_4) or 400 um (buf_8), commit c3ca36c, and
the clone was moved to that commit and ``make final views`` run again, which
redid only the ECO, final and GDS stages (10 pads upsized). The views of that
layout were committed (75c9553), sign-off's ``--record`` wrote
``runs/signoff.csv`` (4d1bc14), and the chip-level SDC translation learned to
drop path exceptions inside the block (551e4d6), since the two-cycle rounding
path had stopped the chip-level trial. None of these three commits changes an
input of the flow. The GDS sha256 is
``310bdd682da504b00c7ff41c2ba049906d2eac07a3a2bae0e7412c8b2bfb8e0a``.

Flow figures of the candidate::

    balanced core_clk slow: 3280 registers, latency mean 2.771, min 2.647, max 2.945 ns
    cts slow: setup WNS -0.013 TNS -0.049, hold WNS 0.149 TNS 0.000 ns
    global route slow: setup WNS -0.438 TNS -10.174, hold WNS 0.103 TNS 0.000 ns
    eco slow: setup WNS 0.25 TNS 0.000, hold WNS 0.171 TNS 0.000 ns
    eco fast: setup WNS 2.484 TNS 0.000, hold WNS 0.076 TNS 0.000 ns

``make clock-report`` on the routed candidate: ``core_clk`` at the registers
from 2.390 to 2.868 ns at slow (0.477 ns, 1.3: 1.005 ns), SRAM clock pins
1.240 to 1.501 ns, ``ctrl_clk`` mean 0.014 ns behind ``core_clk``'s, and 440
hold buffers (282 at the tree, 39 at global route, 119 at the ECO; 1.3: 404).

.. list-table:: Release candidate against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (run r15)
     - 1.4 candidate
   * - clock period
     - 8.547 ns
     - 7.692 ns
   * - setup at slow (sign-off)
     - +0.309 ns
     - +0.250 ns
   * - hold at fast (sign-off)
     - +0.078 ns
     - +0.076 ns
   * - ``core_clk`` spread at slow
     - 1.005 ns
     - 0.477 ns
   * - power on the workload
     - 22.25 mW
     - 25.585 mW (goal 25.0)
   * - cell area
     - 650,970 um2
     - 659,631 um2

Sign-off on the candidate (``signoff run signoff/ttp.toml``, 1,579 s)::

    SIGNOFF OPEN ttp (not signed off): 31 passed; open: goals; not applicable: frozen, levels
    fail power_mw: 25.585 (at most 25) [open: ...]

By group: clock 5.043, sequential 6.453, combinational 3.307, SRAMs 10.782 mW.
Static IR drop 0.046% (0.554 mV) on VSS and 0.043% on VDD at the 200 um feed.
The operating window (``signoff/ttp_operating.toml``, ``--only power,ir``) gave 59.714 mW (1.3: 52.342 mW) and 0.062% of IR drop, and ``make ir-feeds`` 0.043 to 0.071% over the three feeds. All 15 planted faults were caught, ``late_pass_rate`` by the workload run's
assertion.

Power attempts
--------------

Run r19 found the tree builder's chains of ``sg13g2_buf_8`` delay buffers at
1.09 mW, so three ways of making them smaller were tried, each judged where it
acts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - buf_2 for each chain buffer that drives only the next one, at the tree
       stage (trial on r19's placement)
     - the chains slowed, and the balance fed cells from far taps: registers
       from 1.499 to 3.442 ns at slow; stopped at the tree
   * - the same with buf_4
     - registers from 2.118 to 3.297 ns, 145 pads; stopped at the tree
   * - buf_4 at the ECO stage on r19's routed layout (45 buffers)
     - 25.603 to 25.390 mW, but setup +0.160 to -0.010 ns in the flow's
       final report, since the free-running registers moved against the
       gated ones
   * - release candidate, no change to the chains
     - 25.585 mW

The power goal is listed open in ``signoff/pending`` with these figures. The
rest of the gap to 1.3's scaled 24.72 mW is in the flip-flops of the update
array (870 against 671) and in the trees' buffers for the branch balance.

Not run: the kit's extra DRC rules on the 1.4 GDS (about 3.5 hours on one
core in run r16, longer than the time left), ``make revision-trial``, and a
second clean build of the final commit.
