# Release 1.2, rebuilt from its own commit: its RTL and flow are taken from git into
# a folder of their own and built there, so the working tree holds one flow only.
# The 1.1 base is built and checked on the way, then the 1.2 GDS against its sha256.

RELEASE12_COMMIT := 870e0c98f773aa2ac4606140b4925512f4cdc3f7
RELEASE12_OUT := build/release_1_2
RELEASE12_DIGEST := runs/layout_digest_1_2.txt
RELEASE12_THREADS := 8

.PHONY: release-1.2 release-1.2-power release-1.2-operating

release-1.2:
	rm -rf $(RELEASE12_OUT)
	mkdir -p $(RELEASE12_OUT)
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_OUT)
	env -u FLOW_SDC -u FLOW_DIR -u FLOW_BUILD -u FLOW_RTL -u FLOW_OUT -u MAKEFLAGS -u MFLAGS GIT_DIR=$(abspath .git) \
	  $(MAKE) --no-print-directory -C $(RELEASE12_OUT) FLOW_THREADS=$(RELEASE12_THREADS) gds-same final
	$(PYTHON) scripts/gds_digest.py $(RELEASE12_OUT)/build/flow/final.gds --expect "$$(grep -v '^#' $(RELEASE12_DIGEST))"

# Sign-off's power on the rebuilt 1.2 layout, with the workload and settings of 1.2
release-1.2-power:
	cd $(RELEASE12_OUT) && signoff run signoff/ttp.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/power

# Release 1.3's operating window (117 MHz workload) on the rebuilt 1.2 layout, since
# 1.2 has none of its own and the working tree's is written for the 130 MHz workload
release-1.2-operating:
	git show ada0e958bd8fdbae281f73cbd5f57d6c0436817c:signoff/ttp_operating.toml > $(RELEASE12_OUT)/signoff/ttp_operating.toml
	cd $(RELEASE12_OUT) && signoff run signoff/ttp_operating.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/operating
