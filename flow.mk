# Implementation flow: ORFS synthesis, then the project's own OpenROAD stages.
# A stage reruns when the content of its inputs changes: each stage depends on a
# stamp that holds a hash of its inputs and is rewritten only when that hash changes.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
FLOW_DIR := $(abspath flow)
FLOW_OUT ?= build/flow
FLOW_BUILD := $(abspath $(FLOW_OUT))
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_ORFS)/results/ihp-sg13g2/ttp/base
FLOW_RTL ?= $(sort $(wildcard $(abspath rtl)/*.sv))
FLOW_SDC ?= $(abspath constraints/func.sdc)
FLOW_THREADS ?= 8
FLOW_FLOORPLAN ?= periphery
OPENROAD ?= openroad

export FLOW_HOME PDK_ROOT FLOW_DIR FLOW_BUILD FLOW_SDC FLOW_THREADS FLOW_FLOORPLAN

FLOW_LOAD := $(FLOW_DIR)/load.tcl

.PHONY: synth floorplan place groute cts route eco clock-eco final ci-flow check-floorplan flow-clean flow-always

$(FLOW_OUT):
	mkdir -p $@

# flow_stamp(stamp, inputs): rewrite the stamp only when the inputs' content changed
define flow_stamp
$(FLOW_OUT)/$(1).stamp: $(2) flow-always | $(FLOW_OUT)
	@{ sha256sum $(2); echo "$(notdir $(FLOW_SDC)) $(FLOW_THREADS) $(FLOW_FLOORPLAN)"; } | sed 's| .*/| |' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# flow_stage(odb, script, previous odb, extra inputs)
define flow_stage
$(eval $(call flow_stamp,$(basename $(1)),$(FLOW_DIR)/$(2) $(FLOW_LOAD) $(FLOW_SDC) $(FLOW_OUT)/$(3) $(4)))
$(FLOW_OUT)/$(1): $(FLOW_OUT)/$(basename $(1)).stamp
	@echo "stage $(basename $(1)): $(2)"
	@/usr/bin/time -f "stage $(basename $(1)): %e s, %M kB" \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/$(2) > $(FLOW_BUILD)/$(basename $(1)).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(basename $(1)).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/$(basename $(1)).log
endef

# Synthesis
FLOW_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_ORFS) FLOW_RTL="$(FLOW_RTL)" FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(FLOW_THREADS)

$(eval $(call flow_stamp,1_synth,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_DIR)/config.mk))
$(FLOW_OUT)/1_synth.odb: $(FLOW_OUT)/1_synth.stamp
	@test -n "$(FLOW_RTL)" || { echo "no RTL found"; exit 1; }
	$(FLOW_ORFS_MAKE) clean_synth > /dev/null
	/usr/bin/time -f "stage 1_synth: %e s, %M kB" $(FLOW_ORFS_MAKE) synth > $(FLOW_BUILD)/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/1_synth.log; exit 1; }
	cp $(FLOW_RESULTS)/1_synth.odb $@
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v
	cp $(FLOW_ORFS)/reports/ihp-sg13g2/ttp/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	@tail -1 $(FLOW_BUILD)/1_synth.log

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.odb

# Floorplan, pins, scan flops and power grid
$(eval $(call flow_stage,2_1_floorplan.odb,floorplan.tcl,1_synth.odb,$(FLOW_DIR)/identification.tcl))
$(eval $(call flow_stage,2_2_pins.odb,pins.tcl,2_1_floorplan.odb,$(FLOW_DIR)/pin_order.txt $(FLOW_DIR)/pin_order.tcl))
$(eval $(call flow_stage,2_3_scan_swap.odb,scan_swap.tcl,2_2_pins.odb))
$(eval $(call flow_stage,2_4_pdn.odb,pdn.tcl,2_3_scan_swap.odb))

# Placement, scan chains, spare cells, repair and a trial global route
$(eval $(call flow_stage,3_1_global_place.odb,global_place.tcl,2_4_pdn.odb,$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/identification.tcl $(FLOW_DIR)/spares.txt))
$(eval $(call flow_stage,3_2_spares.odb,spares.tcl,3_1_global_place.odb,$(FLOW_DIR)/spares.txt))
$(eval $(call flow_stage,3_3_resize.odb,resize.tcl,3_2_spares.odb))
$(eval $(call flow_stage,3_place.odb,detail_place.tcl,3_3_resize.odb))
$(eval $(call flow_stage,3_4_trial_route.odb,trial_route.tcl,3_place.odb))

# Clock trees, routing and the final database
# The clock tree, ECO and final stages also time scan shift and capture.
FLOW_REPORT := $(FLOW_DIR)/report.tcl $(abspath constraints/shift.sdc constraints/capture.sdc)
$(eval $(call flow_stage,4_cts.odb,cts.tcl,3_place.odb,$(FLOW_REPORT)))
$(eval $(call flow_stage,5_1_grt.odb,global_route.tcl,4_cts.odb,$(FLOW_REPORT) $(FLOW_DIR)/macro_diodes.tcl))
$(eval $(call flow_stage,5_2_route.odb,detail_route.tcl,5_1_grt.odb,$(FLOW_REPORT)))
$(eval $(call flow_stage,5_3_eco.odb,eco.tcl,5_2_route.odb,$(FLOW_REPORT) $(FLOW_DIR)/macro_diodes.tcl))
$(eval $(call flow_stage,5_4_clock.odb,clock_eco.tcl,5_3_eco.odb,$(FLOW_REPORT) $(FLOW_DIR)/macro_diodes.tcl))
$(eval $(call flow_stage,final.odb,finish.tcl,5_4_clock.odb,$(FLOW_REPORT) $(FLOW_DIR)/identification.tcl))

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb

# GDS from the final DEF, with the kit's cell and SRAM layouts
FLOW_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def $(FLOW_DIR)/stream_gds.py
	/usr/bin/time -f "stage final.gds: %e s, %M kB" klayout -zz -r $(FLOW_DIR)/stream_gds.py \
	  -rd flow_home=$(FLOW_HOME) -rd def_file=$(FLOW_OUT)/final.def -rd lefs="$(FLOW_LEFS)" \
	  -rd gds_files="$(FLOW_GDS)" -rd gds=$@ > $(FLOW_BUILD)/final_gds.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/final_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/final_gds.log

synth: $(FLOW_OUT)/1_synth.odb $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_4_pdn.odb
place: $(FLOW_OUT)/3_place.odb
groute: $(FLOW_OUT)/3_4_trial_route.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
clock-eco: $(FLOW_OUT)/5_4_clock.odb
final: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds

# LEF files of the GDS stream
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)



# CI runs the flow through global placement and scan stitching, which stops on an
# unconstrained endpoint or a constraint that names nothing.
ci-flow: $(FLOW_OUT)/3_1_global_place.odb

# Floorplan and scan targets, held on the placed database
check-floorplan: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/2_1_floorplan.odb
	FLOW_CHECK_DB=$(FLOW_OUT)/3_place.odb FLOW_CHECK_FLOORPLAN=$(FLOW_OUT)/2_1_floorplan.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.stamp $(FLOW_OUT)/*.log $(FLOW_OUT)/final.* $(FLOW_ORFS)
