# Bonito-HCF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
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
CASE_NAMES := reference random limits dense directed config vertex crowd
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

# physical flow through placement
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD_DIR ?= build/bonito_hcf
export BUILD_DIR
ORFS_WORK ?= build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bonito_hcf/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ORFS_WORK))
OPENROAD := openroad -exit -no_init
SDC := constraints/bonito_hcf.func.sdc constraints/bonito_hcf.shift.sdc constraints/bonito_hcf.flow.sdc

.PHONY: synth floorplan pdn place check-place check-floorplan ci-flow FORCE

# Rewrite a stage's list of input checksums only when it changes, so that a stage reruns on new content and not
# on a new timestamp.
define inputs
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/synth.inputs: $(RTL) design.json flow/config.mk FORCE
	$(inputs)

$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/synth.inputs
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/1_synth.odb flow/floorplan.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_floorplan.log

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/setup.tcl FORCE
	$(inputs)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/3_pdn.log

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/fences.tcl flow/rc.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/4_place.log

# physical flow from placement to GDS
.PHONY: scan cts route droute eco final gds

scan: $(BUILD_DIR)/4_2_scan.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_1_grt.odb
droute: $(BUILD_DIR)/6_2_route.odb
eco: $(BUILD_DIR)/6_3_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/4_place.odb flow/scan.tcl flow/ports.tcl flow/fences.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/4_2_scan.odb: $(BUILD_DIR)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/4_2_scan.log

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/4_2_scan.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_trunk.tcl flow/corners.tcl flow/fences.tcl flow/rc.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/5_cts.log

$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/5_cts.odb flow/route.tcl flow/corners.tcl flow/rc.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/6_1_grt.odb: $(BUILD_DIR)/route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/6_1_grt.log

$(BUILD_DIR)/droute.inputs: $(BUILD_DIR)/6_1_grt.odb flow/droute.tcl flow/names.tcl flow/parasitics.tcl flow/setup.tcl FORCE
	$(inputs)

$(BUILD_DIR)/6_2_route.odb: $(BUILD_DIR)/droute.inputs
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(BUILD_DIR)/6_2_route.log

# The detailed-route recipe writes the extraction of each corner after its database.
$(BUILD_DIR)/6_2_route.slow.spef $(BUILD_DIR)/6_2_route.fast.spef: $(BUILD_DIR)/6_2_route.odb
	@test -f $@

$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/6_2_route.odb $(BUILD_DIR)/6_2_route.slow.spef $(BUILD_DIR)/6_2_route.fast.spef flow/eco.tcl flow/channels.tcl flow/extraction_check.tcl \
		flow/corners.tcl flow/rc.tcl flow/parasitics.tcl flow/setup.tcl $(SDC) FORCE
	$(inputs)

$(BUILD_DIR)/6_3_eco.odb: $(BUILD_DIR)/eco.inputs
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/6_3_eco.log

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/6_3_eco.odb flow/final.tcl flow/names.tcl flow/setup.tcl FORCE
	$(inputs)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.inputs
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/6_final.log

# GDS from the final DEF, merged with the kit's cell and SRAM layouts
# KLayout reads the LEF files named in the technology file relative to the DEF's folder, and a DEF streamed with
# paths that resolve elsewhere loses its vias with a warning only. The technology file is therefore written
# beside the DEF, with paths counted from there.
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
# The SRAM layouts hold a few placeholder cells that are empty by design.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/6_final.odb $(KIT_GDS) $(KIT_LEF) FORCE
	$(inputs)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/gds.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $(KIT_LEF) --reference-dir $(BUILD_DIR) \
		--map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	klayout -zz -rd design_name=bonito_hcf -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(KIT_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/6_final_gds.log

# size of the three-lane alternative, for the sizing rule of the specification
LANES3_DIR := build/lanes3
.PHONY: synth-lanes3
synth-lanes3:
	rm -rf $(LANES3_DIR)/rtl
	mkdir -p $(LANES3_DIR)/rtl
	cp $(RTL) $(LANES3_DIR)/rtl/
	sed -i 's/int LANES = [0-9]*;/int LANES = 3;/' $(LANES3_DIR)/rtl/bonito_pkg.sv
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(abspath $(LANES3_DIR)/orfs) FLOW_VARIANT=lanes3 NUM_CORES=4 \
		VERILOG_FILES="$(addprefix $(abspath $(LANES3_DIR))/rtl/,$(notdir $(RTL)))" synth
	grep -A3 "=== design hierarchy ===" $(LANES3_DIR)/orfs/reports/ihp-sg13g2/bonito_hcf/lanes3/synth_stat.txt

# constraint, placement and grid checks on the placed database, one session a mode
check-place: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/reports
	for mode in flow func shift; do \
		MODE=$$mode $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(BUILD_DIR)/reports/4_place.$$mode.log | grep -E "^(sdc|layout|checks):" \
			|| exit 1; \
	done
	tclsh flow/ci_verdict.tcl $(BUILD_DIR)/reports

# floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/reports
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/reports/check_floorplan.log | grep "^check:"

# CI: the flow through global placement, its checks, and signoff's early run where the configuration exists
ci-flow: check-place check-floorplan
	if [ -f signoff/bonito_hcf.toml ]; then \
		signoff run signoff/bonito_hcf.toml --early $(BUILD_DIR)/4_place.odb; \
	else \
		echo "signoff/bonito_hcf.toml is missing, so the early sign-off run cannot start"; exit 1; \
	fi

# picture of the placed layout
.PHONY: picture
picture: $(BUILD_DIR)/4_place.png

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $@ -resize 640x -colors 256 PNG8:$@

# own checks, views and the two-copy test top
include flow/checks.mk
include flow/pair.mk
include flow/grid.mk
include flow/area.mk

# Rebuild both levels to GDS, then run sign-off on each and the own checks on the final databases. This takes
# hours, so it stays out of CI. The own checks run after both sign-off runs, and every failure is reported.
.PHONY: signoff
signoff: gds views pair
	status=0; \
	signoff run signoff/bonito_hcf.toml || status=1; \
	signoff run signoff/bonito_pair.toml || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(BUILD_DIR)/6_3_eco.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-wells || status=1; \
	$(MAKE) --no-print-directory check-supply-sources || status=1; \
	$(MAKE) --no-print-directory area-classes || status=1; \
	$(MAKE) --no-print-directory correlate || status=1; \
	exit $$status

# picture of the routed layout, reduced to a palette of 256 colours and 640 pixels across for the documents
$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/picture.tcl > $(BUILD_DIR)/picture_final.log 2>&1
	convert $@ -resize 640x -colors 256 PNG8:$@
