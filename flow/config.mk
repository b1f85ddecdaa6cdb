# Bonito-HCF synthesis settings

export DESIGN_NAME = bonito_hcf
export PLATFORM = ihp-sg13g2

# sources
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/bonito_hcf.flow.sdc
export SYNTH_HDL_FRONTEND = slang

# results, reports and logs
export WORK_HOME = $(PROJECT_DIR)/build/orfs
export FLOW_VARIANT = base

# SRAM views
# Take them from the kit. The flow's platform copies of the Liberty files give the read data pins a maximum
# capacitance of 6.4e-14 pF, which stops repair_design.
PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Map for delay with the area script, which met the period here where the speed script missed by over 1 ns.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140

# Keep every module as its own block through mapping. Equal pipeline registers of the two lanes then stay apart, and
# each cell keeps its unit's name, which the floorplan's region guidance queries.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# threads
export NUM_CORES = 8
