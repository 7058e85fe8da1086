==================================================
r17: release 1.3's RTL and flow at 130 MHz, to the tree
==================================================

Before changing anything for the 130 MHz grade we ran release 1.3's RTL and
flow (commit de207bc: 1.3's RTL with the new periods in the limits, the SDC,
``design.json`` and synthesis) from synthesis through the clock tree stage, in
``build/trial130`` with 6 threads (``make FLOW_OUT=build/trial130
FLOW_THREADS=6 cts``). The figures are the flow's own, with placement
parasitics, and ``scripts/path_groups.tcl`` sorted the failing endpoints by the
groups that the specification budgets.

The tree stage ended with setup WNS -0.469 ns and TNS -56.5 ns at slow, over
223 register endpoints, and hold met at both corners (+0.050 ns at fast, 395
hold buffers in func at the tree). Before repair it had been -1.417 ns::

    cts before repair slow: setup WNS -1.417 TNS -38.529, hold WNS -0.462 TNS -25.953 ns
    cts slow: setup WNS -0.469 TNS -56.536, hold WNS 0.137 TNS 0.000 ns
    cts fast: setup WNS 2.346 TNS 0.000, hold WNS 0.05 TNS 0.000 ns
    cts core_clk slow: 3042 registers, latency mean 2.803, min 2.346, max 3.540 ns

Failing groups at slow after repair, worst first (start and end registers by
name, number of failing endpoints):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
     - Cause read from the path
   * - ``u_line_sequencer.line_proj_shift``
     - ``u_projection.sum``
     - 17
     - -0.469
     - the rounding half decoded from the shift leads the accumulator's
       carry chain (2.7 ns before the chain starts)
   * - ``u_basis_update.lane_rate``
     - ``u_basis_update.updated_basis``
     - 89
     - -0.457
     - synthesis merged the two lane copies into one, whose five bits drive
       every slice's shifter through five ``buf_16`` (0.9 ns); the path also
       starts 0.3 ns late on the clock
   * - ``u_reconstruction.residual_*``, ``u_basis_update.update_coefficient``
     - ``u_basis_update.product``
     - 22
     - -0.456
     - the residual crosses the band and enters the multiplier in one cycle
       (review G1)
   * - ``u_peak_fit.peak``
     - ``u_peak_fit.edge_whole``, ``remainder``
     - 27
     - -0.440
     - fit setup adder
   * - ``u_basis_memory.basis``
     - ``u_reconstruction.product``, ``u_projection.product``
     - 21
     - -0.438
     - multipliers at the SRAM capture
   * - ``u_line_sequencer.count``
     - four clock-gate enables, a spectrum ``A_MEN``
     - 5
     - -0.391
     - a 10-bit compare of the counter (``count != 0``) feeds ``busy`` and
       ``start``, and the gates see a clock 1.8 ns earlier than the
       registers
   * - ``px_valid``
     - ``u_basis_memory.b_address``, ``b_enable``
     - 12
     - -0.368
     - the grant's px_sol test runs from the south pins to the north SRAMs
   * - ``u_reconstruction.lane_shift``
     - ``u_reconstruction.residual_*``
     - 20
     - -0.296
     - merged lane copies, as for ``lane_rate``

The clock arrivals at slow fell into two groups, 2,121 registers between 2.5
and 2.8 ns and 803 between 3.0 and 3.3 ns, with a few early leaves of the
update array at 2.35 ns and a few repeated free-running leaves at 3.5 ns. The
late group is the registers behind gates whose nets were split or whose gate
the tree builder fed late (``line_clk``, ``capture_clk``), so every path from a
late to an early branch lost up to 1.2 ns. The tree builder had put 17 delay
buffers (2.0 ns) in front of the free-running registers to match the gated
trees.

What followed, each from this report: the residual copy in each slice (review
G1); a ``running`` flag in place of the counter compare; the rounding half
registered; the lane copies of ``RATE`` and ``RECON_SHIFT`` kept apart; the
access address loaded without the px_sol test; and at the tree, the gates fed
from tree points that bring their registers to the median arrival and early
leaves given a buffer (review S1), with the SRAM clock advance at about 1.2 ns.

Not run on this trial: global route, detailed route and sign-off. The failing
groups above are from the placement estimate after the tree, not from
extracted parasitics.
