=====================================================================
r24: release 1.4.3, antenna diodes at the SRAM pins
=====================================================================

The GDS of release 1.4.2 (run r23) breaks the kit's antenna rule at four
inputs of basis SRAMs 1 and 2 once the gates and wire inside the SRAMs'
layouts count and a driver counts for a layer only where that layer or a
lower one joins it to the gate. Sign-off's ``antenna`` check and the
router's both passed that layout; the router's takes an SRAM input's gate and
wire from the SRAM's LEF. This
run adds a check that measures it on the GDS, a check that every SRAM pin
has a diode beside it, and the diodes. The RTL, synthesis, floorplan,
placement and clock trees are those of release 1.4.1 and 1.4.2; the layout is
new from the global route on.

The checks
----------

``make antenna-strict`` (``scripts/antenna_strict.py``) writes a copy of the
kit's antenna deck at run time, outside the repository, in which each metal
and via layer's share of a gate's ratio counts as zero only where a
diffusion joins the gate through that layer and those below it, and runs it
with KLayout on the GDS (the edits are those of the sign-off command's notes
for the kit, help closing, ihp-sg13g2; the generated deck was compared with
the output of their ``sed`` line and is the same text). It lists each
marker with the cell that holds it and its cumulative ratio. Those notes say
that in this reading a ratio up to 220 against the limit of 200 may stand;
the check lists such a marker as standing and fails on any other.

On the 1.4.2 GDS it fails. That GDS was built again on this machine: the
stages up to the clock trees in the working build, whose inputs are the same
at 1132e95 and 3d82a00, and the rest in a clone of 1132e95 from those
databases; its sha256 is 1.4.2's, ``9e66e6e2...``. The run (KLayout
1,336 s on one core) ends::

    FAULT Ant.b_Metal3 at (175.54, 786.30) in u_basis_memory.g_component[1].u_sram.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist): ratio 274.94 against 200
    ...
    markers: 104, faults: 38, standing (ratio 200 to 220): 66
    FAIL

The 38 faults are eight gate shapes inside the two-port SRAMs, two for each
of four inputs, each reported on Metal3 or Metal4 and every layer above:
three inputs of basis 1 (252.56, 262.05 and 274.94 at their
highest) and one of basis 2 (240.69). The 66 standing markers are gates
inside the same two SRAMs at 200.2 to 220 and one flop input,
``u_basis_memory.b_capture[91]``, at 200.27.

``make diode-check`` (``scripts/check_macro_diodes.tcl``) reads the routed
database and requires an ``sg13g2_antennanp`` on the net of every SRAM
signal input within 45 um of the pin and of every cell input that an SRAM
output drives within 20 um of that pin. On the 1.4.2 database it fails::

    macro diodes: 1248 SRAM input pins, 240 gates driven by SRAMs, 1456 without a diode in reach
    FAIL

Of the 1,248 SRAM inputs, 32 had a diode in reach there, put in by the
router's antenna repair; none of the 240 gates had one.

What the router did not see
---------------------------

The SRAMs' LEF gives each input its own Metal2 and its gate area: the
address inputs of the two-port SRAM have 0.20 um2 of gate and their own
wire comes to a ratio of up to 82, and ``B_BIST_EN`` has 178 of the limit of
200 before any route. The BIST address inputs ``A_BIST_ADDR`` of basis 1
and 2 are tied low, each by a tie cell of its own, and in the 1.4.2 layout
those of bits 4, 6 and 7 stand 464 to 600 um from their pins (read from its
database). The markers sit on gates inside the SRAMs and were not traced to
pins. Where a route from a tie cell climbs to Metal3 or
Metal5 and comes down to the pin, the piece at the pin is not joined to the tie cell's diffusion until that higher metal
is made, and its Metal2 and Metal3 count against the small gate alone. How
the router's check counts the driver on these nets was not traced; it
reported no fault on them.

The diodes
----------

``flow/macro_diodes.tcl`` gives every SRAM signal input (1,248, the clock
pins among them) and every cell input that an SRAM output drives (240, the
SRAM output buffers) an ``sg13g2_antennanp`` on its net, beside the pin: an
SRAM input's diode is put just outside the 10 um keep-out straight out from
the pin, a gate's on the gate's pin, and the legalizer places them. The
global route stage calls it before its first route, after the tree (the
tree builder cannot pass a diode on the SRAM clocks); the ECO stage and each
round and the repair session of the clock ECO call it again after their
edits, since a buffer put on such a net leaves the diode on the other side.
In this run the global route stage added 1,488 diodes, the ECO two (its
electrical repair put a wire buffer, ``sg13g2_buf_4``, straight at
``A_DOUT[3]`` and ``A_DOUT[4]`` of basis 2), the clock ECO none. On the placed database the SRAM inputs' diodes landed 12 to 42 um
from their pins (median 20) and the gates' 2 to 17 um (median 7); the
reach of the check (45 and 20 um) was set from that.

The router's own antenna repair put 59 diodes in (104 in 1.4.2), and the
block's 107 input pins keep theirs; the layout holds 1,656 antenna diodes
(211 in 1.4.2).

Results
-------

The strict antenna run on this layout's GDS (KLayout 1,379 s on one core)::

    STANDS Ant.b_Metal4 at (585.36, 511.52) in u_basis_update.lane_residual[15]$_DFF_P_ (sg13g2_sdfrbpq_2): ratio 200.07 against 200, at most 220 may stand
    ...
    markers: 8, faults: 0, standing (ratio 200 to 220): 8
    PASS

No gate inside an SRAM is marked. The eight markers are the two gate shapes
of one flop input, ``u_basis_update.lane_residual[15]`` (D, net
``net13832``), on Metal4 and every layer above: 197.83 of its ratio is one
piece of Metal4 that joins the driver only through Metal5. The router's
``check_antennas -verbose`` reads that net at 199.12 on Metal4 (its sum
starts at Metal2, without the pin's own Metal1 of 0.95), so no repair put a
diode on it, and ``repair_antennas`` with a ratio margin of 10 or 20 on the
clock ECO's database found no net to repair either (a scratch session, not
committed). It stands under the 220 that the notes allow.

``make diode-check`` on the final database::

    macro diodes: 1248 SRAM input pins, 240 gates driven by SRAMs, 0 without a diode in reach
    PASS

Layout
------

The working build ran every stage from the global route on with the flow of
commit 3d82a00 (8 threads), from the clock tree database of the 1.4.2 flow,
which it had built again from synthesis on this machine. GDS sha256
``adcab81a2d787cfb7439012704e69559fecccab5116702621dd0fc98d9daebaf``.
A clean clone of commit 3d82a00 with an empty ``build/`` built the same GDS
from synthesis (``make final views``, 8 threads; its ``5_2_route.odb``,
``5_3_eco.odb`` and views equal the working build's). Commit 0fe11e7
changes only the header comment of ``flow/macro_diodes.tcl``, an input of
the stages from the global route on; the clone, brought to that commit, ran
them again from its clock tree database, and that run had not finished when
this record was written.

Setup at global route read -0.657 ns (1.4.2's flow: -0.681 ns) and +0.055 ns
after the ECO; the clock ECO took the spread at the registers at slow from
0.644 ns to 0.303 ns in three rounds, and its repair session found no setup
or hold path to mend.

Clocks
------

``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (1.4.2)
     - r24 (1.4.3)
   * - ``core_clk`` at the registers, slow
     - 2.304 to 2.598 ns (0.295)
     - 2.304 to 2.607 ns (0.303)
   * - ``core_clk`` at the registers, typical
     - 1.403 to 1.604 ns (0.201)
     - 1.412 to 1.607 ns (0.195)
   * - ``core_clk`` at the registers, fast
     - 0.913 to 1.053 ns (0.140)
     - 0.913 to 1.054 ns (0.141)
   * - SRAM clock pins, slow
     - 0.989 to 1.435 ns
     - 0.949 to 1.408 ns
   * - ``core_clk`` mean minus ``ctrl_clk`` mean, slow
     - 0.003 ns
     - 0.002 ns
   * - hold buffers (tree, global route, ECO, clock ECO)
     - 333 (178, 102, 53, 0)
     - 349 (178, 104, 67, 0)

The clock ECO fed the line gate and 14 late leaves from earlier points of
their trees (up to 500 um of new clock wire), put four
``sg13g2_dlygate4sd1_1`` and five ``sg13g2_buf_1`` in front of early
leaves, and removed ``clkbuf_4_15_0_core_clk_regs`` and
``clkbuf_regs_0_core_clk``; it rerouted 25, 11 and 2 nets in its three
rounds and stopped with leaves up to 0.153 ns after the median, 3 ps
outside its band.

Power and IR
------------

Sign-off's power on the workload is 24.808 mW against the goal of at most
25.0 mW (1.4.2: 24.806 mW); the line stream's window draws 58.899 mW
(58.883 mW). By group (``make power-table``, ``make operating-table``):
clock 4.256 and 8.145 mW, flip-flops 6.465 and 14.119 mW, logic 3.304 and
7.866 mW, SRAMs 10.782 and 28.769 mW. Static IR
drop with the sign-off workload (``make ir-feeds``): 0.052% (VSS) and
0.035% (VDD) at the 200 um feed, 0.049% and 0.034% fed along the straps,
0.075% and 0.063% at the 600 um feed. With the line stream's power
(``signoff run signoff/ttp_operating.toml --only power,ir``): 0.063% and
0.046%. ``make revision-trial``: PASS, one Via2 shape changed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/ttp.toml --record`` (working build)
     - wrote ``runs/signoff.csv`` (power 24.808 mW, setup +0.1133 ns, hold
       +0.0387 ns); SIGNOFF FAIL on ``faults`` only, whose clean run of the
       views check compared against the record of the layout before
       (``spef_unit_multiplier``: "the command fails without the fault");
       30 passed
   * - own scripts on the working build (after the record)
     - views check 158 of 158, chip-level trial (0.788 ns setup at slow,
       0.125 ns hold at fast), latency 7 cycles on the RTL and the netlist,
       throughput 520, four-state, scan shift, floorplan, spares, clock
       report (spread 0.303 ns), diode check, strict antenna run (no fault,
       8 markers standing), revision trial (one Via2 shape): all PASS
   * - ``signoff run signoff/ttp.toml --release`` (clean clone at e586b43)
     - SIGNOFF PASS, 32 passed, ``lock`` 3 of 3, ``frozen`` and
       ``levels`` not applicable, faults 17 of 17, record 16 of 16
   * - own scripts on the clean clone, beside the ``--release`` run
     - views check 158 of 158, chip-level trial, latency, throughput,
       four-state, scan shift, floorplan, spares, clock report, diode
       check, strict antenna run (the same 8 standing markers, KLayout
       1,404 s): all PASS; ``make signoff`` as one command was not run
   * - ``bash .ci/run`` (clean clone of e586b43, ``CI=true``, empty
       ``HOME``, four cores)
     - exit 0 in 16 min 27 s
   * - ``bash .ci/run`` (clean clone of 2e1ed23, ``CI=true``, empty
       ``HOME``, five cores)
     - exit 0 in 12 min 24 s
   * - the kit's extra DRC rules (``signoff run
       signoff/ttp_extra_rules.toml --only drc -j 2`` on a copy of this
       layout's ``final.odb``, ``final.gds`` and ``1_synth.v``)
     - started at 11:43 UTC on the release GDS and still running (over 3 hours) when this was written; no result

