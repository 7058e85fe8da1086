# Sign-off settings of the block, shared by ttp.toml (working and release runs)
# and ttp_extra_rules.toml (the kit's extra DRC rules, run once on the released layout)
include = "signoff/ttp.limits.toml"
design = "design.json"

related_clocks = [["core_clk", "ctrl_clk"]]

# The flow's outputs; -D flow=FOLDER judges a saved copy of them
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
modes = ["capture"]
reason = "in scan capture the test mode bypasses both synchronizers, so each reset pin is data from the tester on its own clock, reaching every flop's synchronous reset directly; capture.sdc times it with the tester's 10 ns budget"

# Structure
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers and basis words are 32 bits wide and word-aligned, so the byte offset in the two low address bits is ignored, as the interface specification states"

# Synthesis drops the result FIFO's constant bits (word 0 bits 18 to 23, the absent fourth
# coefficient) and keeps one copy of each repeated sign bit, then renumbers the bits above
# them, so only these slot bits and the queue have no register of the same name. The
# random runs move every word through them.
[[retimed]]
registers = [
  # word 0: bits 18 to 23 are zero, and 24 to 31 are held under the names 18 to 25
  "u_result_fifo.slot*[18]", "u_result_fifo.slot*[19]", "u_result_fifo.slot*[20]", "u_result_fifo.slot*[21]", "u_result_fifo.slot*[22]", "u_result_fifo.slot*[23]",
  "u_result_fifo.slot*[24]", "u_result_fifo.slot*[25]", "u_result_fifo.slot*[26]", "u_result_fifo.slot*[27]", "u_result_fifo.slot*[28]", "u_result_fifo.slot*[29]",
  "u_result_fifo.slot*[30]", "u_result_fifo.slot*[31]",
  # word 1: the peak value's sign (55) is stored once, under the name 57
  "u_result_fifo.slot*[32]", "u_result_fifo.slot*[33]", "u_result_fifo.slot*[34]", "u_result_fifo.slot*[35]", "u_result_fifo.slot*[36]", "u_result_fifo.slot*[37]",
  "u_result_fifo.slot*[38]", "u_result_fifo.slot*[39]", "u_result_fifo.slot*[40]", "u_result_fifo.slot*[41]", "u_result_fifo.slot*[42]", "u_result_fifo.slot*[43]",
  "u_result_fifo.slot*[44]", "u_result_fifo.slot*[45]", "u_result_fifo.slot*[46]", "u_result_fifo.slot*[47]", "u_result_fifo.slot*[48]", "u_result_fifo.slot*[49]",
  "u_result_fifo.slot*[50]", "u_result_fifo.slot*[51]", "u_result_fifo.slot*[52]", "u_result_fifo.slot*[53]", "u_result_fifo.slot*[54]", "u_result_fifo.slot*[55]",
  "u_result_fifo.slot*[56]", "u_result_fifo.slot*[58]", "u_result_fifo.slot*[59]", "u_result_fifo.slot*[60]", "u_result_fifo.slot*[61]", "u_result_fifo.slot*[62]",
  "u_result_fifo.slot*[63]",
  # words 2 and 3: one sign bit per coefficient, and the absent fourth coefficient is zero
  "u_result_fifo.slot*[64]", "u_result_fifo.slot*[65]", "u_result_fifo.slot*[66]", "u_result_fifo.slot*[67]", "u_result_fifo.slot*[68]", "u_result_fifo.slot*[69]",
  "u_result_fifo.slot*[70]", "u_result_fifo.slot*[71]", "u_result_fifo.slot*[72]", "u_result_fifo.slot*[73]", "u_result_fifo.slot*[74]", "u_result_fifo.slot*[75]",
  "u_result_fifo.slot*[76]", "u_result_fifo.slot*[77]", "u_result_fifo.slot*[78]", "u_result_fifo.slot*[79]", "u_result_fifo.slot*[80]", "u_result_fifo.slot*[81]",
  "u_result_fifo.slot*[82]", "u_result_fifo.slot*[83]", "u_result_fifo.slot*[84]", "u_result_fifo.slot*[85]", "u_result_fifo.slot*[86]", "u_result_fifo.slot*[87]",
  "u_result_fifo.slot*[88]", "u_result_fifo.slot*[89]", "u_result_fifo.slot*[90]", "u_result_fifo.slot*[91]", "u_result_fifo.slot*[92]", "u_result_fifo.slot*[93]",
  "u_result_fifo.slot*[94]", "u_result_fifo.slot*[95]", "u_result_fifo.slot*[96]", "u_result_fifo.slot*[97]", "u_result_fifo.slot*[98]", "u_result_fifo.slot*[99]",
  "u_result_fifo.slot*[100]", "u_result_fifo.slot*[101]", "u_result_fifo.slot*[102]", "u_result_fifo.slot*[103]", "u_result_fifo.slot*[104]", "u_result_fifo.slot*[105]",
  "u_result_fifo.slot*[106]", "u_result_fifo.slot*[107]", "u_result_fifo.slot*[108]", "u_result_fifo.slot*[109]", "u_result_fifo.slot*[110]", "u_result_fifo.slot*[111]",
  "u_result_fifo.slot*[112]", "u_result_fifo.slot*[113]", "u_result_fifo.slot*[114]", "u_result_fifo.slot*[115]", "u_result_fifo.slot*[116]", "u_result_fifo.slot*[117]",
  "u_result_fifo.slot*[118]", "u_result_fifo.slot*[119]", "u_result_fifo.slot*[120]", "u_result_fifo.slot*[121]", "u_result_fifo.slot*[122]", "u_result_fifo.slot*[123]",
  "u_result_fifo.slot*[124]", "u_result_fifo.slot*[125]", "u_result_fifo.slot*[126]", "u_result_fifo.slot*[127]",
  # renamed queued[0][32 * word + bit] in the netlist, 16 bits zero and 16 sign copies
  "u_result_fifo.queued*",
]
reason = "synthesis drops the result FIFO's constant and repeated bits of the result words and renumbers the bits above them, so these have no register of the same name and value in the netlist"

# Power
[power]
workload = "test=workload"

# Planted faults of the own checks

# A flop of a core chain loads its D input while shifting, so the pattern is lost after it.
[[fault]]
name = "scan_flop_not_shifting"
build = "python3 tests/faults/damage_netlist.py build/flow/final.v build/flow/final.v --no-shift 'u_result_fifo.res_tdata[3]'"
command = "python3 scripts/scan_shift.py --netlist build/flow/final.v --out build/checks/scan"
says = "SCAN MISMATCH"
needs = ["build/flow/final.v"]

# res_tvalid's register keeps its start value, so the output stays unknown after reset.
[[fault]]
name = "fourstate_valid_unreset"
build = "python3 tests/faults/damage_netlist.py build/flow/1_synth.v build/flow/1_synth.v --hold u_result_fifo.res_tvalid"
command = "python3 scripts/fourstate.py --netlist build/flow/1_synth.v --out build/checks/fourstate"
says = "FOURSTATE FAIL: control outputs unknown after reset"
needs = ["build/flow/1_synth.v"]

[[fault]]
name = "coefficient_load_late"
patch = "tests/faults/late_coefficient_load.patch"
command = "make latency-rtl"
says = "COEF LATENCY FAIL: 8 cycles from the pins, over the limit of 7"

# RATE reaches the update array one edge late, which the assertion behind the update
# array's two-cycle rounding path must catch though results are unchanged
[[fault]]
name = "late_pass_rate"
patch = "tests/faults/late_pass_rate.patch"
fails = "bench"

# The core clears a sticky bit at both core edges of a STATUS clear pulse, so an event at the
# first edge is lost; ttp_meet_tb, run by make meet-rtl, must fail
[[fault]]
name = "clear_on_both_edges"
patch = "tests/faults/clear_on_both_edges.patch"
command = "make meet-rtl"
says = "MEET FAIL: clear_framing"

# The AXI4-Lite slave takes a transfer without its valids, so a request withdrawn in the
# master's reset is carried out and answered; ttp_meet_tb, run by make meet-rtl, must fail
[[fault]]
name = "withdrawn_transfer_taken"
patch = "tests/faults/withdrawn_transfer_taken.patch"
command = "make meet-rtl"
says = "MEET FAIL: withdrawn"

[[fault]]
name = "pass_spacing_521"
patch = "tests/faults/pass_spacing_521.patch"
command = "make throughput-rtl"
says = "THROUGHPUT FAIL: rtl workload"

# TopMetal1 tracks at the LEF's stated pitch, under width plus spacing
[[fault]]
name = "topmetal1_tracks"
build = "openroad -no_init -no_splash -exit tests/faults/topmetal1_tracks.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  tracks"
needs = ["build/flow/3_place.odb", "build/flow/2_1_floorplan.odb"]

# The abstract LEF's pins without their own metal, so the wire that leaves each pin lies
# in its corridor, uncovered
[[fault]]
name = "lef_pin_metal_dropped"
build = "python3 tests/faults/damage_views.py build/flow/views/ttp.lef --strip-pin-metal"
command = "python3 scripts/check_views.py --views build/flow/views --build build/flow --only lef"
says = "FAIL lef covers final.gds on Metal2"
needs = ["build/flow/views/ttp.lef", "build/flow/final.gds", "build/flow/final.def"]

# The slow SPEF with its scale as a *C_UNIT multiplier over nominal values
[[fault]]
name = "spef_unit_multiplier"
build = "python3 tests/faults/damage_views.py build/flow/views/ttp_slow.spef --spef-multiplier 1.12"
command = "python3 scripts/check_views.py --views build/flow/views --build build/flow --only spef --corners slow,typ"
says = "FAIL spef slow unit"
needs = ["build/flow/views/ttp_slow.spef", "build/flow/views/ttp_typ.spef", "build/flow/views/ttp.v", "build/flow/views/ttp_func.sdc", "build/flow/final.def"]

# The fast model's supply pins as plain inputs
[[fault]]
name = "liberty_plain_supplies"
build = "python3 tests/faults/damage_views.py build/flow/views/ttp_fast.lib --plain-supplies"
command = "python3 scripts/check_views.py --views build/flow/views --build build/flow --only liberty --corners fast"
says = "FAIL liberty fast supply pins"
needs = ["build/flow/views/ttp_fast.lib", "build/flow/views/ttp_fast.spef", "build/flow/views/ttp.v", "build/flow/views/ttp.lef", "build/flow/views/ttp_func.sdc", "build/flow/final.odb"]

# The release 1.0 abstract, one obstruction on each layer over the block and its pins
[[fault]]
name = "one_obstruction_lef"
build = "openroad -no_init -no_splash -exit tests/faults/one_obstruction_lef.tcl"
command = "make chip-trial"
says = "CHIP TRIAL FAIL: 194 nets route within spacing of a block obstruction"
needs = ["build/flow/final.odb", "build/flow/views/ttp.lef", "build/flow/views/ttp_pins.txt", "build/flow/views/ttp.v", "build/flow/views/ttp_slow.lib", "build/flow/views/ttp_fast.lib", "build/flow/views/ttp_slow.spef", "build/flow/views/ttp_fast.spef", "build/flow/views/ttp_func.sdc", "build/flow/views/ttp_shift.sdc", "build/flow/views/ttp_capture.sdc"]

# A spare NAND2 input moved from its tie onto a signal of the logic
[[fault]]
name = "spare_input_on_signal"
build = "python3 tests/faults/damage_spares.py build/flow/final.def build/flow/final.def --tie-to-signal"
command = "python3 scripts/check_spares.py --def build/flow/final.def --out build/checks/spares"
says = "FAIL inputs tied: on a functional net"
needs = ["build/flow/final.def"]

# A spare MUX2 select left on no net
[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/damage_spares.py build/flow/final.def build/flow/final.def --floating"
command = "python3 scripts/check_spares.py --def build/flow/final.def --out build/checks/spares"
says = "FAIL inputs tied: S floating"
needs = ["build/flow/final.def"]

# Cluster 30 missing
[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/faults/damage_spares.py build/flow/final.def build/flow/final.def --drop-cluster"
command = "python3 scripts/check_spares.py --def build/flow/final.def --out build/checks/spares"
says = "FAIL clusters: cluster 30 has no cells"
needs = ["build/flow/final.def"]

# A spare flip-flop's CLK moved onto a clock buffer of its own that drives only it
[[fault]]
name = "spare_flop_clock_alone"
build = "python3 tests/faults/damage_spares.py build/flow/final.def build/flow/final.def --clock-alone"
command = "python3 scripts/check_spares.py --def build/flow/final.def --out build/checks/spares"
says = "FAIL clock and scan: CLK on a leaf without a register of the logic"
needs = ["build/flow/final.def"]

# The spare clock gate's CLK taken off its tie and put on a clock leaf
[[fault]]
name = "spare_gate_clocked"
build = "python3 tests/faults/damage_spares.py build/flow/final.def build/flow/final.def --gate-clocked"
command = "python3 scripts/check_spares.py --def build/flow/final.def --out build/checks/spares"
says = "FAIL clock gates: CLK on core_clk's clock tree"
needs = ["build/flow/final.def"]

# The design's bench with two probes, which reach inside the design where the design's own
# bench may not, and bind only where the RTL's module names exist. One in the reconstruction
# checks the 7-cycle coefficient latency of every line. One in the register file forces a
# refusal into the cycle of a BASIS_REFUSED clear, which the pins can never bring together.
[[extra_bench]]
top = "ttp_tb"
files = ["tb/ttp_tb_pkg.sv", "tb/ttp_coefficient_probe.sv", "tb/ttp_refusal_probe.sv", "tb/ttp_scoreboard.sv", "tb/ttp_tb.sv"]
plusargs = ["+test=workload", "+test=vectors +case=sustained", "+test=vectors +case=spaced", "+test=vectors +case=rounding", "+test=framing", "+test=backpressure", "+test=registers", "+test=flush", "+test=settings", "+test=resets", "+test=random +seed=1", "+test=random +seed=2"]

# Pin-level cases that turn on the exact edge where two requests meet: a W1C clear of
# FRAMING_ERROR or RESULT_OVERFLOW answered at the edge of its event and at the edges beside
# it, and AXI4-Lite requests that the master withdraws in its own reset before the slave's
# reset acts, which get no response and change nothing.
[[extra_bench]]
top = "ttp_meet_tb"
files = ["tb/ttp_tb_pkg.sv", "tb/ttp_meet_tb.sv"]
plusargs = ["+test=clear_framing", "+test=clear_overflow", "+test=withdrawn"]

# Committed hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/ttp.lef"
built = "build/flow/views/ttp.lef"

[[rebuilt]]
committed = "views/ttp_*.lib"
built = "build/flow/views/ttp_*.lib"
