# Synthesis of ttp through OpenROAD-flow-scripts, up to the mapped netlist
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ttp
export DESIGN_NICKNAME = ttp

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
FLOW_SDC ?= $(PROJECT_ROOT)/constraints/func.sdc

export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# SRAM views from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Map against the slow corner, where the block is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# The stock ABC script gives slow logic on this kit; the area script maps for delay.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7692
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
