include = ["signoff/block.toml", "signoff/power_sources.toml"]

# Each tool gets three times its usual time-out, for equivalence and gate simulation at this size.
patience = 3

# The kit's extra DRC rules are left out, as a release of this size leaves them out.
# At 2.5 mm2 one of their groups (the latch-up tie extension rules LU.c and LU.c1,
# which grow every merged tie strip of a row in 0.21 um steps on one core) ran for
# over 77 minutes. They run to completion once on the released layout, with
# signoff/ttp_extra_rules.toml.
[decks]
extra_rules = false

# Release 1.2 is a metal-only change on the routed release 1.1 layout, which the flow
# rebuilds from the RTL of its own commit. The change routes on Metal1 to Metal5, so
# TopVia1 and TopMetal1 are held as well.
[frozen]
start = "build/base/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "STATUS.BASIS_REFUSED and INFO.REVISION are wired from the spares of release 1.1 in metal and via layers only"
