# Release 1.3 rebuilt from its own commit, its GDS held to the recorded sha256

RELEASE13_COMMIT := ada0e958bd8fdbae281f73cbd5f57d6c0436817c
RELEASE13_OUT := build/release_1_3
RELEASE13_DIGEST := runs/layout_digest_1_3.txt
RELEASE13_THREADS := 8

# The working tree's flow variables must not reach the 1.3 make, which would take them
# over its own defaults (FLOW_SDC, FLOW_RTL and FLOW_FLOORPLAN among them).
RELEASE13_UNSET = $(addprefix -u ,$(filter-out FLOW_HOME,$(filter FLOW_%,$(.VARIABLES))) MAKEFLAGS MFLAGS)

.PHONY: release-1.3 release-1.3-power release-1.3-operating

release-1.3:
	rm -rf $(RELEASE13_OUT)
	mkdir -p $(RELEASE13_OUT)
	git archive $(RELEASE13_COMMIT) | tar -x -C $(RELEASE13_OUT)
	env $(RELEASE13_UNSET) $(MAKE) --no-print-directory -C $(RELEASE13_OUT) FLOW_THREADS=$(RELEASE13_THREADS) final
	$(PYTHON) scripts/gds_digest.py $(RELEASE13_OUT)/build/flow/final.gds --expect "$$(grep -v '^#' $(RELEASE13_DIGEST))"

# Sign-off workload
release-1.3-power:
	cd $(RELEASE13_OUT) && signoff run signoff/ttp.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/power

# Operating window. The commit's own window is used, because the working tree's
# is written again for the 1.4 workload.
release-1.3-operating:
	cd $(RELEASE13_OUT) && signoff run signoff/ttp_operating.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/operating
