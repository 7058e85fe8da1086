# Own checks for the targets that sign-off doesn't measure

PYTHON ?= python3

.PHONY: latency fourstate scan-shift

latency:
	$(PYTHON) scripts/coef_latency.py --out build/checks/latency

# Four-state reset run on the synthesized netlist
fourstate: build/flow/1_synth.v
	$(PYTHON) scripts/fourstate.py --netlist build/flow/1_synth.v --out build/checks/fourstate

# Shift through all eight chains of the routed database
scan-shift: build/flow/final.odb
	$(PYTHON) scripts/scan_shift.py --netlist build/flow/final.odb --out build/checks/scan
