# Timing-tool processor: the specification's limits for the flat block ttp, 130 MHz grade.
# Functional mode at 130 MHz (core, a 250 kHz line rate at 520 cycles a line) and
# 65 MHz (control, the core clock divided by two); scan shift and scan capture at
# 25 MHz from the tester.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 32,000 cells placed. The size check allows 1.5 times this
# setting in synthesized cells, which still hold the synthesis buffers, so the
# setting is twice the plan.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
# Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the chip grid.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.5]

# Clocks, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Clocks, scan capture (scan_mode = 1, scan_en = 0): both clocks in phase from the tester
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Pixel stream from the front-end ADCs beside the block
[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

# Result stream to the serializer at the far end of the backbone
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# AXI4-Lite from the slow-control block across the chip
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "core_rst_n", "ctrl_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift and scan capture, from the tester
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads on the backbone
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: one line per 520 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 520

# Outline frozen at RTL freeze: die 1870.56 x 1338.12 um (core 1851.36 x 1323.00 um
# at 46% starting utilization, about 1.4 wide by 1 tall)
[[goal]]
figure = "die_area_um2"
max = 2503034

[[goal]]
figure = "die_width_um"
max = 1870.57

[[goal]]
figure = "die_height_um"
max = 1338.13
