=========================================
r09: hand-off views of release 1.0.1
=========================================

Release 1.0 was signed off, but its views had faults that an integrator would
refuse (findings V1 to V7 of the design review). Release 1.0.1 rewrites the
views from the same routed database and adds the checks that hold them. This
record gives what the views check, the chip-level trial, the planted faults,
the IR feeds and the GDS comparison showed on the 1.0.1 build. The flow is
unchanged, so every stage up to ``final.gds`` rebuilt the run r06 layout.

Cause and fix
=============

The abstract came straight from ``write_abstract_lef -bloat_occupied_layers``,
which covers each layer with one rectangle, pins included. The views check
passed it because it only counted layers and rectangles. It now lays the LEF
over ``final.gds``, and on the 1.0 LEF it fails four checks::

    FAIL lef pin use: ... core_clk USE SIGNAL, expected CLOCK; ctrl_clk USE SIGNAL, expected CLOCK
    FAIL lef covers final.gds on Metal2: ... 194 obstruction pieces within 0.21 um of a pin
    FAIL lef covers final.gds on TopMetal1: ... 147 obstruction pieces within 1.64 um of a pin
    FAIL lef via room above the signal pins: 194 pins ... 194 blocked

``scripts/abstract_lef.py`` rewrites the obstructions from the layout. The
first version merged the GDS shapes with the net names that the stream puts
on wires, so a wire and its via pad stayed apart, the via pads fell outside
the pins and 383 Metal2 pieces were left uncovered. Reading the shapes without
their properties fixed that. Two pieces then remained (0.05 x 0.035 um each),
where the sized corridor's corner reached past a supply via array that stands
0.237 um from a pin wire, more than the spacing as a Euclidean distance. The
script obstructs such metal again, and the check measures the spacing as a
Euclidean distance::

    abstract_lef: 196 pins, 190 with their own metal added, obstructions Metal1 1, Metal2 863, Metal3 196, Metal4 1, Metal5 1, TopMetal1 50

The SPEF of the fast corner gave a hold slack 3.5 ps better than sign-off's
(0.06541 against 0.06189 ns), while slow setup, slow hold and typical hold
matched to the ps. The worst register path inside the block is the same in
both (0.0654 ns). The difference is at ``axil_araddr[6]``, whose budget the
SDC view refers to ``u_register_file.axil_rdata[26]``'s clock pin for both
corners, where sign-off takes ``u_register_file.axil_bresp[0]`` at fast. The
check allows 5 ps, and the integration notes list the single reference
register.

Results
=======

.. list-table:: Views of the working build of commit bf1c852
   :header-rows: 1

   * - Check
     - Release 1.0 views
     - Release 1.0.1 views
   * - abstract against ``final.gds``
     - 4 of 14 LEF checks fail (above)
     - pass: every shape of 6 layers under an obstruction or a pin, no
       obstruction within spacing, 194 via rooms clear
   * - SPEF unit
     - ``*C_UNIT 1.12 PF``, ``0.88 PF``
     - ``*C_UNIT 1 PF``, 898,176 capacitances scaled (largest relative
       rounding 5.0e-06)
   * - Liberty supply pins
     - ``VDD``, ``VSS`` as inputs
     - ``pg_pin`` at 1.08, 1.20 and 1.32 V, 194 signal pins related
   * - ``ttp.v`` instances
     - 366,153
     - 47,579 (``ttp_pg.v`` 366,153)
   * - views check
     - 23 failed, 42 passed (the model comparisons stop on the area line
       that lacks a semicolon, and the GDS copy is that of the 1.0 build)
     - 152 of 152 passed
   * - ``make chip-trial``
     - CHIP TRIAL FAIL (194 nets within spacing of an obstruction)
     - CHIP TRIAL PASS (run r08)

The nine planted faults of sign-off, four of them new (``lef_pin_metal_dropped``,
``spef_unit_multiplier``, ``liberty_plain_supplies``, ``one_obstruction_lef``),
were all caught in a ``faults`` run on the working build (431 s).

The Liberty models' timing values moved by at most 0.01 ps against release
1.0's, from the rounding of the scaled capacitances. ``make gds-same`` gave the
same digest without the stream's dates for the 1.0 release build (clean
checkout of 1543f80) and for this build, ``043889e9...``. The two files differ
in 2,112 bytes, all of them in the dates of ``BGNLIB`` and ``BGNSTR``.

``make ir-feeds`` ran sign-off's ``ir`` check alone with each feed:

.. list-table:: Static IR drop, VDD and VSS
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Run time (s)
   * - 200 um TopMetal2 grid (sign-off's)
     - 0.0546%
     - 0.0487%
     - 363
   * - every strap along its length
     - 0.0520%
     - 0.0479%
     - 400
   * - 600 um TopMetal2 grid
     - 0.0717%
     - 0.1156%
     - 466

The extra bench with the coefficient latency probe checked 411 lines over its
twelve runs on the RTL (sign-off ``coverage``), and the mutant run still leaves
the inverted coefficient load as a survivor, for the reason given under V7 of
the design review.

The clean checkout of bf1c852 then ran ``make signoff`` (69 minutes, SIGNOFF
PASS) and ``signoff run signoff/ttp.toml --release`` on the same build. The
release run's last lines::

    PASS  faults       9 of 9 items passed, 312 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=34.754 period_ns=8.547 setup_slack_ns=0.66391 hold_slack_ns=0.061893 ...
    SIGNOFF PASS ttp: 31 passed; not applicable: lock, frozen, levels

Its views check gave the same 152 results as the working build, and its
chip-level trial the same summary.

Not checked
===========

* The views check on the release 1.0 views ran against this build's
  database, so its GDS comparison fails on the stream's dates alone.
* The chip-level trial has no DRC or LVS with the kit's decks.
* The mutant of V7 is still not caught by any run that sign-off makes.
