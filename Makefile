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
include ci.mk
include handoff.mk
include checks.mk
include power.mk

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
	@echo "make scan              placement with the scan chains stitched, and the chains traced and checked"
	@echo "make scan-chains       the scan chains of a saved stage (SCAN_ODB), traced and checked"
	@echo "make cts               clock trees, SRAM sub-trees, timing repair against the built tree"
	@echo "make route             global route, antenna repair, detailed route, fill cells"
	@echo "make final             final database, DEF, netlist, parasitics and GDS with metal fill in build/tdi_core/final"
	@echo "make eco               repairs on the routed database, written as the final one"
	@echo "make views             abstract, GDS, Liberty per corner, netlist, SPEF and SDC for the chip top"
	@echo "make density           the kit's density deck on the final GDS, with its metal fill"
	@echo "make drc-extra         the kit's extra rule deck on the final GDS"
	@echo "make extra-deck        the kit's extra rule deck on the final GDS of both levels"
	@echo "make stage-timing      worst and total slack of every mode and corner on a saved stage (TIMING_STAGE)"
	@echo "make placed-timing     worst and total slack of every mode and corner at placement"
	@echo "make sram-paths        SRAM clock leads, and functional SRAM paths against their 0.4 ns margin"
	@echo "make check-placed      unconstrained endpoints, unmatched names, macros and supplies, every mode"
	@echo "make check-floorplan   floorplan and flow settings of the placed partition"
	@echo "make equiv             equivalence of the placed netlist with the RTL"
	@echo "make early             signoff --early on the placed DEF"
	@echo "make abstract          the same as make views"
	@echo "make clock-report      insertion, skew and levels of the core clock tree on the routed partition, against its targets"
	@echo "make clock-report-cts  the same on the clock tree stage, with the placement estimate"
	@echo "make picture           layout picture of the placed partition in runs/"
	@echo "make picture-routed    layout pictures of the routed partition and of its clock trees in runs/"
	@echo "make ci-flow           what CI runs for the partition"
	@echo "check-placed-bad, check-floorplan-bad, scan-chains-bad, sram-paths-bad, density-bad, drc-extra-bad,"
	@echo "clock-report-bad and clock-report-tight run the checks on spoiled inputs"
	@echo "and pass when they fail"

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

# scan chains: stitched by the flow after the first global placement, traced here on a saved stage
SCAN_ODB ?= $(CORE_RESULTS)/3_place.odb
scan_chains = SCAN_ODB=$(1) SCAN_LIST=$(2).txt SCAN_CASE=$(3) $(PIN) $(PNR_SCRIPT) scripts/scan_chains.tcl > $(2).log 2>&1; \
    status=$$?; grep -E '^(FAIL|chains|SCAN)' $(2).log; exit $$status

.PHONY: scan scan-chains scan-chains-bad
scan: place
	@$(MAKE) --no-print-directory scan-chains

scan-chains:
	@mkdir -p $(CORE_BUILD)/scan
	@$(call scan_chains,$(SCAN_ODB),$(CORE_BUILD)/scan/chains,)

scan-chains-bad:
	@mkdir -p $(CORE_BUILD)/scan
	@! ( $(call scan_chains,$(SCAN_ODB),$(CORE_BUILD)/scan/chains_bad,tests/cases/scan_bad.tcl) )

# clock trees and the repair behind them. Shift mode pads hold with a smaller margin than the flow's 0.1
# ns: the sort outputs' hold against core_clk in shift and their setup against out_clk in func share
# one path, and the full margin took the functional slack to 0.01 ns.
SHIFT_HOLD_MARGIN = 0.05
.PHONY: cts
cts: scan
	@$(STAGE) 4_1_cts --after 3_5_place_dp --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/4_1_cts.odb $(CORE_RESULTS)/4_cts.sdc -- $(PIN) $(ORFS) do-4_1_cts
	@$(STAGE) 4_2_shift_repair --after 4_1_cts --files scripts/shift_repair.tcl constraints/tdi_core.shift.sdc Makefile \
	    --outputs $(CORE_RESULTS)/4_cts.odb -- bash -c '. $(CORE_VARS) && HOLD_SLACK_MARGIN=$(SHIFT_HOLD_MARGIN) SHIFT_ODB=$(CORE_RESULTS)/4_1_cts.odb \
	        SHIFT_SDC=constraints/tdi_core.shift.sdc SHIFT_OUT=$(CORE_RESULTS)/4_2_shift_repair.odb \
	        $(PIN) $(PNR_SCRIPT) scripts/shift_repair.tcl > $(CORE_BUILD)/logs/4_2_shift_repair.log 2>&1 && \
	        cp $(CORE_RESULTS)/4_2_shift_repair.odb $(CORE_RESULTS)/4_cts.odb'
	@grep -E '^worst slack' $(CORE_BUILD)/logs/4_2_shift_repair.log

# global route with antenna repair, detailed route, fill
.PHONY: route
route: cts
	@$(STAGE) 5_1_grt --after 4_2_shift_repair --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/5_1_grt.odb -- $(PIN) $(ORFS) do-5_1_grt
	@$(STAGE) 5_2_route --after 5_1_grt --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/5_2_route.odb -- $(PIN) $(ORFS) do-5_2_route
	@$(STAGE) 5_3_fillcell --after 5_2_route --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/5_route.odb $(CORE_RESULTS)/5_route.sdc -- \
	    $(PIN) $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and GDS; the sign-off reads build/tdi_core/final
CORE_FINAL = $(CORE_BUILD)/final
.PHONY: final
final: route
	@$(STAGE) 6_1_fill --after 5_3_fillcell --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/6_1_fill.odb $(CORE_RESULTS)/6_1_fill.sdc -- $(PIN) $(ORFS) do-6_1_fill do-6_1_fill.sdc
	@$(STAGE) 6_report --after 6_1_fill --orfs $(CORE_VARS) $(CORE_CONFIG) \
	    --outputs $(CORE_RESULTS)/6_final.odb $(CORE_RESULTS)/6_final.def $(CORE_RESULTS)/6_final.v -- \
	    $(PIN) $(ORFS) do-6_final.sdc do-6_report
	@$(STAGE) 6_gds --after 6_report --outputs $(CORE_RESULTS)/6_final.gds -- $(PIN) $(ORFS) do-gds
	@$(call metal_fill,6_metal_fill,6_gds,$(CORE_RESULTS))
	@$(MAKE) --no-print-directory final-copy

# Metal fill in the GDS alone, from its own shapes: the chip's density rules count the partition's
# half of the die, where the top's fill does not reach. The database and the DEF carry no fill.
metal_fill = $(STAGE) $(1) --after $(2) --files scripts/tdi_core_fill.py --outputs $(3)/6_filled.gds -- \
    bash -c '$(PIN) python3 scripts/tdi_core_fill.py $(3)/6_final.gds $(3)/6_final.def $(3)/6_filled.gds \
        > $(3)/6_metal_fill.log 2>&1'; grep -hE '^(Metal|TopMetal)' $(3)/6_metal_fill.log

# the final files under fixed names, from the ECO's variant while it is newer than the flow's
FINAL_RESULTS ?= $(if $(shell test $(ECO_RESULTS)/6_filled.gds -nt $(CORE_RESULTS)/6_filled.gds && echo eco),$(ECO_RESULTS),$(CORE_RESULTS))
.PHONY: final-copy
final-copy:
	@mkdir -p $(CORE_FINAL)
	cp $(FINAL_RESULTS)/6_final.def $(CORE_FINAL)/tdi_core.def
	cp $(FINAL_RESULTS)/6_filled.gds $(CORE_FINAL)/tdi_core.gds
	cp $(FINAL_RESULTS)/6_final.v $(CORE_FINAL)/tdi_core.v
	cp $(FINAL_RESULTS)/6_final.odb $(CORE_FINAL)/tdi_core.odb
	@echo "final: $(FINAL_RESULTS)"

# repairs on the routed database, each timed on an extraction of its own: electrical limits, setup and hold in
# func, setup and hold in shift, setup alone in func with the hold cells kept, then shift timed once more;
# written as a flow variant, whose final report and GDS follow
ECO_RESULTS = $(CORE_BUILD)/orfs/results/ihp-sg13g2/tdi_core/eco
eco_round = bash -c '. $(CORE_VARS) && $(if $(4),HOLD_SLACK_MARGIN=$(4)) $(if $(6),ECO_SETUP_MARGIN=$(6)) \
    ECO_ODB=$(1) ECO_SDC=constraints/tdi_core.$(2).sdc ECO_REPAIR="$(3)" ECO_OUT=$(CORE_BUILD)/eco/$(or $(5),$(2)) \
    $(PIN) $(PNR_SCRIPT) scripts/eco.tcl > $(CORE_BUILD)/eco/$(or $(5),$(2)).log 2>&1'

# The sign-off read spi_mosi into u_spi.cmd_addr[0] 0.11 ns later at the slow corner than this extraction
# did, so the last func round aims 0.15 ns past zero. A larger margin speeds up the shared path and costs
# shift hold on the same pins.
ECO_LAST_SETUP_MARGIN = 0.15
.PHONY: eco
eco: final
	@mkdir -p $(ECO_RESULTS) $(CORE_BUILD)/eco
	@$(STAGE) eco_func --after 6_gds --files scripts/eco.tcl constraints/tdi_core.func.sdc Makefile \
	    --outputs $(CORE_BUILD)/eco/func.odb -- $(call eco_round,$(CORE_RESULTS)/6_final.odb,func,design setup hold)
	@$(STAGE) eco_shift --after eco_func --files scripts/eco.tcl constraints/tdi_core.shift.sdc $(CORE_BUILD)/eco/func.odb \
	    --outputs $(CORE_BUILD)/eco/shift.odb -- $(call eco_round,$(CORE_BUILD)/eco/func.odb,shift,setup hold,$(SHIFT_HOLD_MARGIN))
	@$(STAGE) eco_func_last --after eco_shift --files scripts/eco.tcl constraints/tdi_core.func.sdc $(CORE_BUILD)/eco/shift.odb \
	    --outputs $(CORE_BUILD)/eco/func_last.odb -- \
	    $(call eco_round,$(CORE_BUILD)/eco/shift.odb,func,setup keep_hold,,func_last,$(ECO_LAST_SETUP_MARGIN))
	@$(STAGE) eco_shift_check --after eco_func_last --files scripts/eco.tcl constraints/tdi_core.shift.sdc \
	    $(CORE_BUILD)/eco/func_last.odb --outputs $(CORE_BUILD)/eco/shift_check.hold.rpt -- \
	    $(call eco_round,$(CORE_BUILD)/eco/func_last.odb,shift,,,shift_check)
	@grep -hE '^(before|after):' $(addprefix $(CORE_BUILD)/eco/,func.log shift.log func_last.log shift_check.log)
	cp $(CORE_BUILD)/eco/func_last.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(CORE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(CORE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@$(STAGE) eco_report --after eco_shift_check --outputs $(ECO_RESULTS)/6_final.gds -- \
	    $(PIN) $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@$(call metal_fill,eco_metal_fill,eco_report,$(ECO_RESULTS))
	@$(MAKE) --no-print-directory final-copy FINAL_RESULTS=$(ECO_RESULTS)

# the kit's density deck on the final GDS: every layer's global and 800 um window density. Activ lies
# under the cells, where no fill may go, and TopMetal2 is the chip's layer; the chip's sign-off DRC
# judges both over the whole die.
# The kit's runner exits 1 on any marker, the chip's rules included, so the summary judges instead.
CHIP_DENSITY_RULES = AFil.g TM2.c
.PHONY: density
density:
	rm -rf $(CORE_BUILD)/density
	@mkdir -p $(CORE_BUILD)/density
	$(PIN) python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(CORE_FINAL)/tdi_core.gds \
	    --topcell=tdi_core --density_only --density_thr=$(NUM_CORES) --run_dir=$(abspath $(CORE_BUILD)/density) \
	    > $(CORE_BUILD)/density.log 2>&1 || true
	@grep -h 'Density %' $(CORE_BUILD)/density/*.log | sed 's/.*: //'
	$(call deck_verdict,density table completed,$(CORE_BUILD)/density.log,$$(ls $(CORE_BUILD)/density/*.lyrdb) --left-to-chip $(CHIP_DENSITY_RULES))

# a deck's log must show its last line, since an interrupted run still leaves a report
deck_verdict = grep -q '$(1)' $(2) || { echo "DECK ERROR: $(2) does not show the end of the deck"; exit 2; }; \
    python3 scripts/lyrdb_summary.py $(3)

# the deck's report of a partition without fill, and a run cut off before the end of the deck
.PHONY: density-bad
density-bad:
	! ( $(call deck_verdict,density table completed,tests/cases/density_completed.txt,tests/cases/density_bad.lyrdb --left-to-chip $(CHIP_DENSITY_RULES)) )
	! ( $(call deck_verdict,density table completed,tests/cases/drc_extra_interrupted.txt,tests/cases/drc_extra_clean.lyrdb) )

# the kit's extra rule deck on the final GDS, which sign-off leaves out
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# the latch-up rules run for hours on a whole layout; false leaves them out, and the run's record must say so
DRC_EXTRA_LATCHUP ?= true
# arguments: GDS, top cell, run folder, threads; scripts/deck_progress.rb writes each rule's
# result line to run.log as it comes, with its time
extra_rules = klayout -b -rm $(abspath scripts/deck_progress.rb) -r $(KIT_DECKS)/sg13g2_maximal.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd report=$(abspath $(3))/maximal.lyrdb -rd log=$(abspath $(3))/maximal.log -rd threads=$(4) -rd run_mode=deep \
    -rd latchUpRules=$(DRC_EXTRA_LATCHUP) > $(3)/run.log 2>&1
.PHONY: drc-extra
drc-extra:
	@mkdir -p $(CORE_BUILD)/drc_extra
	rm -f $(CORE_BUILD)/drc_extra/maximal.lyrdb $(CORE_BUILD)/drc_extra/maximal.log
	$(PIN) $(call extra_rules,$(CORE_FINAL)/tdi_core.gds,tdi_core,$(CORE_BUILD)/drc_extra,$(NUM_CORES))
	$(call deck_verdict,completed in,$(CORE_BUILD)/drc_extra/maximal.log,$(CORE_BUILD)/drc_extra/maximal.lyrdb)

# the kit's whole extra deck on the final GDS of both levels, side by side (make -j 2 extra-deck)
.PHONY: extra-deck
extra-deck: drc-extra tignish-drc-extra

# an interrupted run's log with a report that holds no marker
.PHONY: drc-extra-bad
drc-extra-bad:
	! ( $(call deck_verdict,completed in,tests/cases/drc_extra_interrupted.txt,tests/cases/drc_extra_clean.lyrdb) )

# timing of a saved stage in every mode and corner, each in a session of its own
TIMING_STAGE ?= 4_cts
.PHONY: stage-timing
stage-timing:
	@mkdir -p $(CORE_BUILD)/timing/$(TIMING_STAGE)
	@for mode in $(CORE_MODES); do for corner in slow fast; do \
	    TIMING_ODB=$(CORE_RESULTS)/$(TIMING_STAGE).odb TIMING_SDC=constraints/tdi_core.$$mode.sdc TIMING_CORNER=$$corner \
	    TIMING_REPAIR=0 TIMING_TREE=1 TIMING_OUT=$(CORE_BUILD)/timing/$(TIMING_STAGE)/$$mode.$$corner \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PIN) $(PNR_SCRIPT) scripts/placed_timing.tcl \
	    > $(CORE_BUILD)/timing/$(TIMING_STAGE)/$$mode.$$corner.log 2>&1 & \
	done; wait; done
	python3 scripts/timing_table.py $(CORE_BUILD)/timing/$(TIMING_STAGE) $(CORE_MODES) | tee $(CORE_BUILD)/timing/$(TIMING_STAGE)/summary.txt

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
check_floorplan = export MIN_ROUTING_LAYER=$(call orfs_var,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_var,MAX_ROUTING_LAYER) $(1) \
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

# functional SRAM paths against their 0.4 ns setup margin, and each macro's clock lead on its capture
# flops, func mode, slow corner, on the latest stage saved; SRAM_SPEF may give the sign-off's parasitics
SRAM_ODB ?= $(lastword $(wildcard $(CORE_RESULTS)/3_place.odb $(CORE_RESULTS)/4_cts.odb $(CORE_FINAL)/tdi_core.odb))
SRAM_SPEF ?=
sram_paths = SRAM_ODB=$(SRAM_ODB) SRAM_SDC=constraints/tdi_core.func.sdc SRAM_CASE=$(1) SRAM_SPEF=$(SRAM_SPEF) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PIN) $(PNR_SCRIPT) scripts/sram_paths.tcl > $(2) 2>&1; status=$$?; \
    grep -E '^(macro|g_bank|u_history|SRAM|  )' $(2); exit $$status

.PHONY: sram-paths sram-paths-bad
sram-paths:
	@$(call sram_paths,,$(CORE_BUILD)/sram_paths.log)

sram-paths-bad:
	@! ( $(call sram_paths,tests/cases/sram_late.tcl,$(CORE_BUILD)/sram_paths_bad.log) )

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

# layout picture of the routed partition
.PHONY: picture-routed
picture-routed:
	mkdir -p $(CORE_BUILD)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(CORE_FINAL)/tdi_core.def \
	    PICTURE_PNG=$(CORE_BUILD_ABS)/picture/routed.png QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit scripts/layout_picture.tcl > $(CORE_BUILD)/picture/routed.log 2>&1
	convert $(CORE_BUILD)/picture/routed.png -resize 1000x1000 -colors 32 runs/tdi_core_routed.png
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(CORE_FINAL)/tdi_core.def PICTURE_CLOCKS=1 \
	    PICTURE_PNG=$(CORE_BUILD_ABS)/picture/clocks.png QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -no_init -exit scripts/layout_picture.tcl > $(CORE_BUILD)/picture/clocks.log 2>&1
	convert $(CORE_BUILD)/picture/clocks.png -resize 1000x1000 -colors 32 runs/tdi_core_clocks.png

# what CI runs for the partition
.PHONY: ci-flow
ci-flow: place
	$(MAKE) --no-print-directory check-placed check-placed-bad check-floorplan check-floorplan-bad scan-chains scan-chains-bad \
	    sram-paths-bad equiv

# partition views for the chip top, one session a corner, from the final layout: LEF abstract, GDS,
# Liberty per corner, netlist, SPEF and SDC. The timing views are written from constraints without the
# input drivers, which the top's own pads replace. VIEWS_SPEF_DIR may name the sign-off run's
# parasitics folder, whose SPEF of each corner then replaces the own extraction.
VIEWS_DIR = $(CORE_BUILD)/abstract
VIEWS_SPEF_DIR ?=
views_spef = $(if $(VIEWS_SPEF_DIR),$(VIEWS_SPEF_DIR)/$(word $(1),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C).spef)
.PHONY: views abstract
views: eco
	@test -f $(CORE_FINAL)/tdi_core.odb
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/tdi_core.func.sdc > $(VIEWS_DIR)/tdi_core.views.sdc
	@index=0; for corner in slow typ fast; do index=$$((index + 1)); \
	    spef=$$(echo "$(call views_spef,1) $(call views_spef,2) $(call views_spef,3)" | cut -d' ' -f$$index); \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(VIEWS_DIR) ABSTRACT_ODB=$(CORE_FINAL)/tdi_core.odb ABSTRACT_TREE=1 \
	    ABSTRACT_ROUTED=1 ABSTRACT_SPEF=$$spef ABSTRACT_SDC=$(VIEWS_DIR)/tdi_core.views.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PIN) $(PNR_SCRIPT) scripts/write_abstract.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	    if [ -n "$$spef" ]; then cp $$spef $(VIEWS_DIR)/tdi_core_$$corner.spef; fi; \
	done
	cp $(CORE_FINAL)/tdi_core.gds $(VIEWS_DIR)/tdi_core.gds
	cp $(CORE_FINAL)/tdi_core.v $(VIEWS_DIR)/tdi_core.v
	( echo "Written from $(CORE_FINAL)/tdi_core.odb, the routed partition with its clock trees."; \
	  echo "Parasitics: $(if $(VIEWS_SPEF_DIR),the sign-off run's SPEF of each corner in $(VIEWS_SPEF_DIR),one extraction with the kit's rules at nominal RC for every corner)."; \
	  echo "Liberty views: one session a corner, constraints without set_driving_cell."; \
	  echo "RTL digest: $$(cat $(CORE_RTL) | sha256sum | cut -c1-16)"; \
	  grep SIZE $(VIEWS_DIR)/tdi_core.lef ) > $(VIEWS_DIR)/README.txt
	ls -l $(VIEWS_DIR)

# the earlier name of the views
abstract: views

# insertion delay, skew and depth of the core clock tree, at one corner a run, against the targets at the slow corner
CLOCK_ODB ?= $(CORE_BUILD)/final/tdi_core.odb
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/tdi_core/parasitics
CLOCK_STAGE_ODB ?= $(CORE_RESULTS)/4_cts.odb
CLOCK_MEAN_MAX = 1.6
CLOCK_SKEW_MAX = 0.5
CLOCK_LEVELS_MAX = 10
CLOCK_STATUS_MAX = 1.55
clock_report = CLOCK_ODB=$(or $(4),$(CLOCK_ODB)) CLOCK_SPEF=$(2) CLOCK_CORNER=$(1) CLOCK_SDC=constraints/tdi_core.func.sdc \
    CLOCK_MEAN_MAX=$(CLOCK_MEAN_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) CLOCK_LEVELS_MAX=$(CLOCK_LEVELS_MAX) CLOCK_STATUS_MAX=$(CLOCK_STATUS_MAX) CLOCK_CASE=$(5) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PIN) $(PNR_SCRIPT) scripts/clock_report.tcl > $(3) 2>&1; status=$$?; \
    grep -E '^CLOCK|Error|ERROR' $(3); exit $$status

.PHONY: clock-report clock-report-cts clock-report-bad clock-report-tight
clock-report:
	@mkdir -p $(CORE_BUILD)
	@$(call clock_report,slow,$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef,$(CORE_BUILD)/clock_slow.log)
	@$(call clock_report,typ,$(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef,$(CORE_BUILD)/clock_typ.log)

# the tree at the clock tree stage, on the placement estimate
clock-report-cts:
	@mkdir -p $(CORE_BUILD)
	@$(call clock_report,slow,placement,$(CORE_BUILD)/clock_cts_slow.log,$(CLOCK_STAGE_ODB))
	@$(call clock_report,typ,placement,$(CORE_BUILD)/clock_cts_typ.log,$(CLOCK_STAGE_ODB))

clock-report-bad:
	@mkdir -p $(CORE_BUILD)
	@! ( $(call clock_report,slow,tests/cases/missing.spef,$(CORE_BUILD)/clock_bad.log) )

# the routed tree against targets that no tree reaches: each of the four must fail
clock-report-tight:
	@mkdir -p $(CORE_BUILD)
	@! ( $(call clock_report,slow,$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef,$(CORE_BUILD)/clock_tight.log,,tests/cases/clock_targets_tight.tcl) )
	@test $$(grep -c '^CLOCK FAIL' $(CORE_BUILD)/clock_tight.log) -eq 4
