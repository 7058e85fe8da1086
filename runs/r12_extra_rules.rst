===================================================
r12: the kit's extra DRC rules on the 1.2 layout
===================================================

The base layers of release 1.1 are now a mask set, and a rule missed there
cannot be mended in metal. The kit's extra rules had run once, on the 1.0
layout (run r07). They ran here to completion on the 1.2 layout, whose base
layers are 1.1's (``make mask-diff``, run r11), with the sign-off command and
``signoff/ttp_extra_rules.toml``::

    signoff run signoff/ttp_extra_rules.toml --only drc -D flow=FOLDER

FOLDER held a copy of ``final.gds``, ``final.odb``, ``final.def`` and
``final.v`` of the working build of commit b136cda, whose GDS has the sha256
of the release build (``534f07e3...``). The run took 6,053 s. It ran 862
KLayout rules with no marker::

    PASS  drc          3 of 3 items passed, 6053 s
    deck pass ran 862 KLayout rules
    gds/wires pass 0 shapes of the database are missing from the GDS
    gds/cells pass 0 cells differ between the GDS and the database

An earlier run of the same configuration on a first version of the change
(GDS sha256 ``9e0fa986...``), with the same base layers and one Metal2 to
Metal3 branch fewer, also passed, in 6,203 s.

Not checked: the density rules (``decks.density`` is not set) and the inside
of the SRAM macros, which sign-off takes as the kit's black boxes.
