# Bonito-HCF build

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_MODELS := tb/cells/sg13g2_slgcp_1.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_DIR := build/sim
TEST ?= workload
PLUSARGS ?= +test=$(TEST)

.PHONY: sim sim-build lint model cases

# build the testbench
sim-build: $(SIM_DIR)/Vbonito_hcf_tb

$(SIM_DIR)/Vbonito_hcf_tb: $(RTL) $(BENCH) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j 4 +define+FUNCTIONAL --timescale 1ns/1ps \
		--top-module bonito_hcf_tb -Mdir $(SIM_DIR) -o Vbonito_hcf_tb \
		$(RTL) $(SIM_MODELS) $(BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# run one bench run
sim: sim-build
	$(SIM_DIR)/Vbonito_hcf_tb $(PLUSARGS) +period_ns=7.14

# lint the RTL alone
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module bonito_hcf \
		$(RTL) $(SIM_MODELS) +define+FUNCTIONAL

# rerun the model on every committed case and compare with the committed expected records
CASE_NAMES := reference random limits dense directed config
LANES_RTL := $(shell sed -n 's/.*int LANES = \([0-9]*\);.*/\1/p' rtl/bonito_pkg.sv)

.PHONY: cases-check
cases-check:
	$(MAKE) -C model model
	mkdir -p build/model/check
	for name in $(CASE_NAMES); do \
		echo "checking case $$name"; \
		build/model/bonito_model --lanes $(LANES_RTL) --trk tests/cases/$$name.trk --cfg tests/cases/$$name.cfg \
			--exp build/model/check/$$name.exp > /dev/null || exit 1; \
		cmp tests/cases/$$name.exp build/model/check/$$name.exp || exit 1; \
	done
