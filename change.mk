# Release 1.2, a metal-only change on the base layers of release 1.1. The base is
# built by the flow from the RTL of BASE_COMMIT in its own folder, and the change
# stage rewires its routed database into the changed layout.

BASE_COMMIT := fcf8f77
BASE_OUT ?= build/base
BASE_RTL := $(addprefix $(abspath $(BASE_OUT))/,$(filter %.sv,$(shell git ls-tree -r --name-only $(BASE_COMMIT) rtl 2>/dev/null)))
BASE_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(BASE_OUT) FLOW_RTL="$(BASE_RTL)"
BASE_DIGEST := runs/layout_digest.txt

.PHONY: base base-rtl gds-same mask-diff

ifneq ($(FLOW_OUT),$(BASE_OUT))

# The base's RTL, read from its commit
base-rtl:
	@test -n "$(BASE_RTL)" || { echo "base: no RTL at commit $(BASE_COMMIT)"; exit 1; }
	@mkdir -p $(BASE_OUT)
	git archive $(BASE_COMMIT) rtl | tar -x -C $(BASE_OUT)

# Every base target is made by the flow in the base's folder
$(BASE_OUT)/%.odb $(BASE_OUT)/%.def $(BASE_OUT)/%.gds $(BASE_OUT)/%.v: base-rtl
	$(BASE_MAKE) $@

base: $(BASE_OUT)/final.odb $(BASE_OUT)/final.gds

# The base GDS must be release 1.1's, byte for byte, before it is changed
gds-same: $(BASE_OUT)/final.gds
	$(PYTHON) scripts/gds_digest.py $(BASE_OUT)/final.gds --expect "$$(grep -v '^#' $(BASE_DIGEST))"

# The metal-only change on the routed base
$(eval $(call flow_stamp,6_change,$(FLOW_DIR)/metal_change.tcl $(FLOW_DIR)/metal_change.txt $(FLOW_LOAD) \
  $(FLOW_REPORT) $(BASE_OUT)/final.odb))
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/6_change.stamp
	@echo "stage 6_change: metal_change.tcl"
	@BASE_BUILD=$(abspath $(BASE_OUT)) /usr/bin/time -f "stage 6_change: %e s, %M kB" \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/metal_change.tcl > $(FLOW_BUILD)/6_change.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/6_change.log; exit 1; }
	@grep "^metal change" $(FLOW_BUILD)/6_change.log

# The stage writes the DEF and netlist beside its database, and make takes a file
# without a recipe of its own as unchanged, so the GDS follows the database itself.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb

# Layer by layer against the base: every base layer equal, the changed masks listed
mask-diff: $(FLOW_OUT)/final.gds $(BASE_OUT)/final.gds
	$(PYTHON) scripts/compare_masks.py --new $(FLOW_OUT)/final.gds --base $(BASE_OUT)/final.gds --out build/checks/masks

endif
