include = "signoff/ttp.limits.toml"
design = "design.json"

# Each tool gets three times its usual time-out, for equivalence and gate simulation at this size.
patience = 3

related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the eight chains after synthesis, and the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-flop synchronizer on its own clock, which resets its domain synchronously"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pins as a timed input of each clock"

# Power
[power]
workload = "test=workload"
