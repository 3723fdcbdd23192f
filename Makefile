SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# runs stay on eight pinned cores
NUM_CORES ?= 8
CPUS ?= 0-7
export NUM_CORES
PIN = taskset -c $(CPUS)

BUILD ?= build
CORE_BUILD = $(BUILD)/tdi_core
CORE_BUILD_ABS = $(abspath $(CORE_BUILD))

include tools/tools.mk
include flow/tignish.mk

# partition sources, as the design description lists them
CORE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tdi_core.json"))["files"]))')
CORE_SDC = constraints/tdi_core.func.sdc
CORE_MODES = func bist shift
STAGE = python3 scripts/flow_stage.py $(CORE_BUILD)/keys

# flow: OpenROAD-flow-scripts on this project's settings and hooks
CORE_CONFIG = $(CURDIR)/flow/tdi_core/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORE_CONFIG) \
       WORK_HOME=$(CORE_BUILD_ABS)/orfs SYNTH_NETLIST_FILES=$(CORE_BUILD_ABS)/synth/tdi_core.v \
       NUM_CORES=$(NUM_CORES) $(ORFS_TOOL_VARS)
CORE_RESULTS = $(CORE_BUILD)/orfs/results/ihp-sg13g2/tdi_core/base
CORE_VARS = $(CORE_BUILD)/orfs/objects/ihp-sg13g2/tdi_core/base/vars.sh
CORE_PLACED = $(CORE_BUILD)/placed

.PHONY: help
help:
	@echo "make synth             synthesis of tdi_core, cells by module"
	@echo "make place             floorplan, grid, pins, global and detailed placement, restarted where inputs changed"
	@echo "make placed-timing     worst and total slack of every mode and corner at placement"
	@echo "make sram-paths        functional SRAM paths against their 0.4 ns margin"
	@echo "make check-placed      unconstrained endpoints, unmatched names, macros and supplies, every mode"
	@echo "make check-floorplan   floorplan and flow settings of the placed partition"
	@echo "make equiv             equivalence of the placed netlist with the RTL"
	@echo "make early             signoff --early on the placed DEF"
	@echo "make abstract          LEF and timing views for the chip top"
	@echo "make picture           layout picture in runs/"
	@echo "make ci-flow           what CI runs for the partition"
	@echo "check-placed-bad and check-floorplan-bad run the checks on spoiled inputs and pass when they fail"

# synthesis
.PHONY: synth
synth:
	@mkdir -p $(CORE_BUILD)/synth
	@$(STAGE) synth --files $(CORE_RTL) $(SYNTH_TDI_CORE_SCRIPT) $(CORE_SDC) /opt/signoff/sdc.tcl \
	    --outputs $(CORE_BUILD)/synth/tdi_core.v -- \
	    bash -c 'PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PIN) $(SYNTH_TDI_CORE) \
	        $(CORE_BUILD)/synth $(CORE_SDC) $(CORE_RTL) > $(CORE_BUILD)/synth/synth.log 2>&1'
	@grep -E 'FLOW-040|ERROR' $(CORE_BUILD)/synth/synth.log || true
	@python3 scripts/cells_by_module.py $(CORE_BUILD)/synth/tdi_core.v | tee $(CORE_BUILD)/synth/modules.txt

# floorplan, power grid, pins and global placement, one database a stage
.PHONY: place
place: synth
	@mkdir -p $(CORE_RESULTS) $(CORE_BUILD)/logs
	@$(ORFS) vars > /dev/null
	@$(STAGE) 1_synth --after synth --files $(CORE_BUILD)/synth/tdi_core.v $(CORE_SDC) --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/1_synth.odb -- bash -c 'cp $(CORE_BUILD)/synth/tdi_core.v $(CORE_RESULTS)/1_2_yosys.v && \
	    cp $(CORE_SDC) $(CORE_RESULTS)/1_2_yosys.sdc && $(PIN) $(ORFS) do-1_synth'
	@$(STAGE) 2_1_floorplan --after 1_synth --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/2_1_floorplan.odb -- $(PIN) $(ORFS) do-2_1_floorplan
	@$(STAGE) 2_2_floorplan_macro --after 2_1_floorplan --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/2_2_floorplan_macro.odb -- $(PIN) $(ORFS) do-2_2_floorplan_macro
	@$(STAGE) 2_3_floorplan_tapcell --after 2_2_floorplan_macro --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/2_3_floorplan_tapcell.odb -- $(PIN) $(ORFS) do-2_3_floorplan_tapcell
	@$(STAGE) 2_4_floorplan_pdn --after 2_3_floorplan_tapcell --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/2_floorplan.odb $(CORE_RESULTS)/2_floorplan.sdc -- \
	    $(PIN) $(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(STAGE) 3_1_place_gp_skip_io --after 2_4_floorplan_pdn --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/3_1_place_gp_skip_io.odb -- $(PIN) $(ORFS) do-3_1_place_gp_skip_io
	@$(STAGE) 3_2_place_iop --after 3_1_place_gp_skip_io --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/3_2_place_iop.odb -- $(PIN) $(ORFS) do-3_2_place_iop
	@$(STAGE) 3_3_place_gp --after 3_2_place_iop --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/3_3_place_gp.odb -- $(PIN) $(ORFS) do-3_3_place_gp
	@$(STAGE) 3_4_place_resized --after 3_3_place_gp --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/3_4_place_resized.odb -- $(PIN) $(ORFS) do-3_4_place_resized
	@$(STAGE) 3_5_place_dp --after 3_4_place_resized --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/3_place.odb $(CORE_RESULTS)/3_place.sdc -- \
	    $(PIN) $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) placed --after 3_5_place_dp --files scripts/write_placed.tcl \
	    --outputs $(CORE_PLACED)/tdi_core.def $(CORE_PLACED)/tdi_core.v -- \
	    bash -c 'mkdir -p $(CORE_PLACED) && PLACED_ODB=$(CORE_RESULTS)/3_place.odb PLACED_DIR=$(CORE_PLACED) \
	        $(PIN) $(PNR_SCRIPT) scripts/write_placed.tcl > $(CORE_PLACED)/write.log 2>&1'

# timing of the placed partition in every mode and corner, each in a session of its own
.PHONY: placed-timing
placed-timing:
	@mkdir -p $(CORE_BUILD)/timing
	@for mode in $(CORE_MODES); do for corner in slow fast; do \
	    TIMING_ODB=$(CORE_RESULTS)/3_place.odb TIMING_SDC=constraints/tdi_core.$$mode.sdc TIMING_CORNER=$$corner \
	    TIMING_REPAIR=0 TIMING_OUT=$(CORE_BUILD)/timing/$$mode.$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PIN) $(PNR_SCRIPT) scripts/placed_timing.tcl > $(CORE_BUILD)/timing/$$mode.$$corner.log 2>&1 & \
	done; wait; done
	python3 scripts/timing_table.py $(CORE_BUILD)/timing $(CORE_MODES) | tee $(CORE_BUILD)/timing/summary.txt

# own floorplan checks on the placed partition and the flow's settings
orfs_var = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
check_floorplan = export CORE_UTILIZATION=$(call orfs_var,CORE_UTILIZATION) \
    MIN_ROUTING_LAYER=$(call orfs_var,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_var,MAX_ROUTING_LAYER) $(1) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 && CHECK_ODB=$(CORE_RESULTS)/3_place.odb SYNTH_AREA=$$(awk '/^area/ {print $$2}' $(CORE_BUILD)/synth/results.txt) \
    $(PIN) $(PNR_SCRIPT) scripts/check_floorplan.tcl > $(2) 2>&1; status=$$?; \
    grep -E '^(pass|FAIL|  |FLOORPLAN)' $(2); exit $$status

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	@$(call check_floorplan,,$(CORE_BUILD)/check_floorplan.log)

# the same checks on a spoiled copy of the layout and settings, which they must reject
check-floorplan-bad:
	@! ( $(call check_floorplan,CHECK_CASE=tests/cases/floorplan_bad.tcl MAX_ROUTING_LAYER=TopMetal1,$(CORE_BUILD)/check_floorplan_bad.log) )
	@grep -q 'FLOORPLAN CHECK FAILED' $(CORE_BUILD)/check_floorplan_bad.log

# functional SRAM paths against their 0.4 ns setup margin, func mode, slow corner
.PHONY: sram-paths
sram-paths:
	@SRAM_ODB=$(CORE_RESULTS)/3_place.odb SRAM_SDC=constraints/tdi_core.func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PIN) $(PNR_SCRIPT) scripts/sram_paths.tcl > $(CORE_BUILD)/sram_paths.log 2>&1; status=$$?; \
	    grep -E '^(macro|g_bank|u_history|SRAM)' $(CORE_BUILD)/sram_paths.log; exit $$status

# placed partition, every mode: unconstrained endpoints, names that match nothing, macros, supplies
check_placed = CHECK_ODB=$(CORE_RESULTS)/3_place.odb CHECK_SDC=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
    $(PIN) $(PNR_SCRIPT) scripts/check_placed.tcl > $(2) 2>&1; status=$$?; \
    grep -E '^(pass|FAIL|  |PLACED)|STA-036[3-6]|STA-047[1-3]' $(2); \
    ! grep -qE 'STA-036[3-6]|STA-047[1-3]' $(2) && exit $$status

.PHONY: check-placed check-placed-bad
check-placed:
	@for mode in $(CORE_MODES); do echo "== $$mode"; ( $(call check_placed,constraints/tdi_core.$$mode.sdc,$(CORE_BUILD)/check_placed.$$mode.log) ) || exit 1; done

check-placed-bad:
	@! ( $(call check_placed,tests/cases/tdi_core_bad.sdc,$(CORE_BUILD)/check_placed.bad.log) )

# equivalence of the placed netlist with the RTL, in a real folder with its inputs one folder below
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
.PHONY: equiv
equiv:
	mkdir -p $(CORE_BUILD)/equiv
	@folder=$$(realpath $(CORE_BUILD)/equiv) && rm -rf $$folder/in && mkdir -p $$folder/in && \
	cp $(CORE_PLACED)/tdi_core.v $$folder/in/net.v && \
	cp -r $(CORE_BUILD)/synth/stages $$folder/in/stages && \
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$folder/in/stdcell_slow.lib && \
	cp $(SRAM_LIB_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $$folder/in/bank_slow.lib && \
	cp $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $$folder/in/history_slow.lib && \
	$(EQUIV_REFERENCE) --top tdi_core --lib $$folder/in/stdcell_slow.lib --lib $$folder/in/bank_slow.lib \
	    --lib $$folder/in/history_slow.lib --ignore-assertions --findings $$folder/in/ref.findings \
	    -o $$folder/in/ref.v $(CORE_RTL) > $$folder/ref.log 2>&1 && \
	cp $(EQUIV_JOB) $$folder/job.yaml && \
	cd $$folder && $(PIN) $(EQUIV_CHECK) job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict' run.log; exit $$status

# early sign-off on the placed DEF
.PHONY: early
early:
	signoff run signoff/tdi_core.toml --early $(CORE_PLACED)/tdi_core.def --out $(CORE_BUILD)/early -j $(NUM_CORES)

# layout picture of the placed partition
.PHONY: picture
picture:
	mkdir -p $(CORE_BUILD)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(CORE_PLACED)/tdi_core.def \
	    PICTURE_PNG=$(CORE_BUILD_ABS)/picture/placed.png QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit scripts/layout_picture.tcl > $(CORE_BUILD)/picture/log 2>&1
	convert $(CORE_BUILD)/picture/placed.png -colors 32 runs/tdi_core_placed.png

# what CI runs for the partition
.PHONY: ci-flow
ci-flow: place
	$(MAKE) --no-print-directory check-placed check-placed-bad check-floorplan check-floorplan-bad equiv

# partition views for the chip top, one session a corner
.PHONY: abstract
abstract:
	mkdir -p $(CORE_BUILD)/abstract
	for corner in slow typ fast; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CORE_BUILD)/abstract ABSTRACT_ODB=$(CORE_RESULTS)/3_place.odb \
	    ABSTRACT_SDC=constraints/tdi_core.func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PIN) $(PNR_SCRIPT) scripts/write_abstract.tcl > $(CORE_BUILD)/abstract/$$corner.log 2>&1 || exit 1; \
	done
	( echo "Written from $(CORE_RESULTS)/3_place.odb, the placed partition before its clock tree."; \
	  echo "The timing models assume ideal clocks and placement parasitics: estimates only."; \
	  echo "RTL digest: $$(cat $(CORE_RTL) | sha256sum | cut -c1-16)"; \
	  grep SIZE $(CORE_BUILD)/abstract/tdi_core.lef ) > $(CORE_BUILD)/abstract/README.txt
	ls -l $(CORE_BUILD)/abstract
