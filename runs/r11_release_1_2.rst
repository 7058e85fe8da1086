================================================================
r11: release 1.2, a metal-only change on the release 1.1 layout
================================================================

Release 1.2 adds ``STATUS.BASIS_REFUSED`` and ``INFO.REVISION`` to the 1.1
layout with 13 of its spares, in metal and via layers only (specification,
Change 1.2). The flow builds the 1.1 layout again from the RTL of commit
fcf8f77 in ``build/base``, and the stage ``6_change`` rewires its routed
database by the patch ``flow/metal_change.txt`` and routes only the nets that
the patch touches. No timing repair runs on the base.

The base
========

The base build on a new machine took about 30 minutes, and its GDS has the
sha256 of release 1.1 (``make gds-same``)::

    5924a1c6d85af3a50ca69d10e0508d155995aa3cd4e24e11f38580fd2fdbfe99  build/base/final.gds

Mapping
=======

The nets that the change joins were found on the 1.1 netlist by their logic
function. Every register output and input port was given random values (4,096
vectors, with the address bits above 4 biased so that register hits are
common), the combinational logic was evaluated cell by cell from the kit's
Liberty functions, and the nets whose values equal a wanted term or its
inverse were listed. The search tool was a scratch script and is not part of
the project. What proves the result is sign-off's ``equiv``, which compares
the patched layout with the resynthesized RTL and passed. The old next-state
nets of ``axil_rdata[3]`` and ``axil_rdata[4]`` were also seen to be 0 on every
vector of a ``STATUS`` or ``INFO`` read, which is why the MUX2 and the OR can
take their place.

Rounds
======

1. The first patch stopped in the stage: the tie nets and the spares are
   dont_touch (``[ERROR ODB-0372] Attempt to disconnect iterm
   spare_c05_dff_0/RESET_B of dont_touch net spare_c05_lo_flop0``). The stage
   now lifts the flag for each edit and puts it back afterwards.
2. The change routed with no router violation and no antenna violation, but
   the new hold path from ``basis_err`` (``core_clk``) to the new register
   (``ctrl_clk``) had +0.030 ns at fast, because the hold check between the
   clocks carries 0.25 ns of uncertainty. Two spare buffers of cluster 05 now
   delay it, and it has +0.107 ns.
3. Sign-off found ``spare_c05_nand2_0.B`` undriven (``structure``). The patch
   named ``basis_wdata[3]``, and the database spells it
   ``basis_wdata\[3\]``, so the stage had made a new net. The patch now uses
   the database name, and the stage fails when a changed net does not have
   exactly one driver and a load.
4. That sign-off run also failed ``lvs`` and ``drc`` on a GDS older than the
   database (``148 shapes of the database are missing from the GDS``). Make
   takes the DEF, which the stage writes beside the database and which has no
   rule of its own, as unchanged, so the GDS was not streamed again. The GDS
   of the changed layout now depends on the database directly.

Result
======

The stage changes 36 nets, 13 of them new, and reroutes them with 0 router
violations and 0 antenna violations. Sign-off's ``frozen`` check passed on
``base_layers``, ``placement``, ``pins``, ``pin_order`` and ``outline``, and on
TopVia1 and TopMetal1, which the change did not touch.

.. list-table:: Working build, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup at slow, functional
     - +0.67285 ns
     - +0.67285 ns
   * - hold at fast
     - +0.080303 ns
     - +0.080303 ns
   * - power on the workload
     - 36.034 mW
     - 36.032 mW
   * - cell area
     - 677,296 um2
     - 677,296 um2
   * - worst setup through a changed net
     - none
     - +3.397 ns (``u_basis_memory.b_capture[3]`` to ``axil_rdata[3]``)
   * - worst hold through a changed net
     - none
     - +0.107 ns (``basis_ack`` to ``spare_c05_dff_0``)

The slacks of the block are those of 1.1 because its worst paths are in the
core datapath, which the change does not touch. The figures of the new paths
are the flow's, on the same extraction as sign-off.

Masks
=====

``make mask-diff`` compares the 1.2 GDS with the 1.1 GDS layer by layer. Every
base layer is equal, and so is every cell instance (362,551 in both). Nine
masks changed::

    Metal1.drawing (8/0): 8 only in new, 3 only in base
    Via1.drawing (19/0): 24 only in new, 12 only in base
    Metal2.drawing (10/0): 145 only in new, 121 only in base
    Via2.drawing (29/0): 103 only in new, 69 only in base
    Metal3.drawing (30/0): 67 only in new, 30 only in base
    Via3.drawing (49/0): 21 only in new, 2 only in base
    Metal4.drawing (50/0): 12 only in new, 2 only in base
    Via4.drawing (66/0): 6 only in new, 2 only in base
    Metal5.drawing (67/0): 3 only in new, 1 only in base

Fewer masks would have served. Each changed net loses its whole wire and is
routed again, so a net that gains one load (``_054286_``, the inverted core
reset, runs to x = 760 um) comes back on other tracks and layers far from the
change. Keeping the old wires of the existing nets and routing only the new
branches on Metal1 to Metal3 would probably have left Via3 to Metal5 alone,
which would save four masks. That was not tried.

The check was seen to fail on the 1.0.1 GDS against the 1.1 GDS: seven base
layers differ there (Activ, GatPoly, Cont, pSD, NWell, TEXT, Recog.diode), and
the cell instances differ (2,028 added, 5,630 removed, 26,051 moved). Planted
copies of the 1.1 GDS gave PASS with three Metal2 boxes added and FAIL with one
Activ box added.

Release build
=============

``make signoff`` from a clean clone of b136cda with an empty ``build/`` took
5,021 s and ended in SIGNOFF PASS, with 32 checks passed and lock and levels
not applicable in the clone::

    build/base/final.gds: 6502764 records, sha256 5924a1c6d85af3a50ca69d10e0508d155995aa3cd4e24e11f38580fd2fdbfe99
    GDS SAME
    metal change: 36 nets changed, 13 of them new
    metal change: 0 router violations
    MASKS PASS
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       15 of 15 items passed
    figures: ... power_mw=36.032 ... setup_slack_ns=0.67285 hold_slack_ns=0.080303
    SIGNOFF PASS ttp: 32 passed; not applicable: lock, levels

The 1.2 GDS of that build and of the working build both have the sha256
``534f07e3b13c50bec9b58a50cb0e82b1190b4b92e06e5fb5b90d55298ad9ccd8``. The
views check passed 158 of 158, the chip-level trial passed in all three
modes, and ``make scan-shift`` traced chain 7 with 142 flops and shifted all
eight chains clean.

Picture
=======

``runs/r11_change.png`` (``make change-image``) shows the region from
(1160, 20) to (1480, 190) um with the wires of the changed nets in black over
the cell boundaries and Metal3. Cluster 05 is at the centre of the lower half
and cluster 47 to its right. The long wires to the west belong to
``_054286_``, the inverted core reset, which was routed again whole.

Not checked
===========

The kit's extra DRC rules are in run r12. The density rules were not checked.
