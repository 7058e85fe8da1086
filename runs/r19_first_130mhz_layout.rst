=========================================
r19: first 1.4 layout, judged at sign-off
=========================================

The first layout of the 130 MHz RTL (commit 0d359d9: the residual copies, the
``running`` flag, the registered rounding half and the kept lane copies) ran
in ``build/flow`` with 8 threads. Its tree stage was the first version of the
branch balance (commit 2cc1d27, one pass before the SRAM taps), its global
route stage stopped once on GRT-0229 and was run again with the fix of commit
6e7d9a3, and its ECO stage read the functional constraints with the two-cycle
rounding path of the same commit. The final stage and the GDS were run by hand
(``flow/finish.tcl`` and ``flow/stream_gds.py``), because the stamps of the
earlier stages no longer matched the committed RTL, whose only change was the
assertion. So this run judged the approach and is no release candidate.

Flow figures at slow (placement or global-route estimates until the route,
then extracted)::

    balanced core_clk slow: 3280 registers, latency mean 2.803, min 2.412, max 3.296 ns
    cts slow: setup WNS -0.255 TNS -13.518, hold WNS 0.171 TNS 0.000 ns
    global route setup slow: setup WNS -0.55 TNS -31.896, hold WNS 0.064 TNS 0.000 ns
    eco before slow: setup WNS 0.012 TNS 0.000, hold WNS 0.151 TNS 0.000 ns
    eco slow: setup WNS 0.16 TNS 0.000, hold WNS 0.186 TNS 0.000 ns
    eco fast: setup WNS 2.495 TNS 0.000, hold WNS 0.08 TNS 0.000 ns

At global route the worst paths ran from ``u_basis_update.product`` and the
``RATE`` copies to ``u_basis_update.updated_basis`` (-0.458 and -0.550 ns).
The product path lost 0.40 ns to the clock alone, launched at 3.177 ns and
captured at 2.773 ns, because the update array's leaves still spread over
0.4 ns after one balance pass. The SRAM taps and the ctrl_clk delay, which
come after that pass, had moved the leaves again.

Sign-off on this layout, for the timing and power groups only (``signoff run
signoff/ttp.toml --only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,power,goals,size``): slack, clocks, electrical,
sdc, constrained, exceptions, corners and parasitics passed, with setup
+0.160 ns at slow and hold +0.080 ns at fast, but the power goal failed::

    fail power_mw: 25.603 (at most 25)

.. list-table:: Power by group on the workload, mW
   :header-rows: 1

   * - Group
     - 1.3 (run r18)
     - 1.3 times 130/117
     - r19
   * - clock
     - 3.895
     - 4.33
     - 5.058
   * - sequential
     - 5.351
     - 5.95
     - 6.442
   * - combinational
     - 3.301
     - 3.67
     - 3.322
   * - SRAMs
     - 9.700
     - 10.78
     - 10.782
   * - total
     - 22.247
     - 24.72
     - 25.603

By cell, the tree builder's 69 delay buffers (``delaybuf_*``, all
``sg13g2_buf_8``) drew 1.09 mW, 15.8 uW each, against 4.4 uW for a trunk
``buf_8`` and 3.2 uW for a leaf ``buf_4``. They form chains that balance the
gated trees, and all but the last of a chain drive only the next one. The
logic drew less than 1.3's scaled figure, since the hold multiplexers are
gone, and the flip-flops more, from about 230 added registers.

``make clock-report`` on this layout gave ``core_clk`` at the registers from
2.023 to 2.847 ns at slow (0.824 ns), and 416 hold buffers (303 at the tree,
43 at global route, 70 at the ECO).

What followed: the balance runs a second time after the SRAM taps (commit
d54763c), and run r20 tried three ways of cutting the delay buffers' power.
DRC, LVS, routing, the power grid and the function checks were not run on this
layout.
