# Timing-tool processor: build, test and sign-off entry points

SIGNOFF_CONFIG = signoff/ttp.toml
SIGNOFF_JOBS ?= 6

include model.mk
include flow.mk
include checks.mk
include views.mk
include images.mk
include chip.mk
include release12.mk
include release13.mk
include identification.mk
include power.mk

.PHONY: ci function early signoff clean

# Landing checks, as CI runs them
ci: model-test cases function latency-rtl fourstate check-floorplan early

# Testbench on the RTL, with coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed design
early: $(FLOW_OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_OUT)/3_place.odb --out build/signoff/early

# Every stage to GDS from a clean checkout, then the sign-off command and the own scripts
signoff: final views views-check chip-trial latency throughput fourstate scan-shift check-floorplan spare-check clock-report diode-check antenna-strict
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
