# Release 2.1: restart counts by cause, an ECO on release 2.0's routed partition. Release 2.0's RTL,
# testbench and flow stay as they are; the change is the patches in eco/restart_counts, applied to a
# copy of the sources in $(ECO1_SRC), and the ECO's own stages below. The ECO's build folder has the
# layout of $(BUILD), so that the own checks and the hand-off run on it with BUILD=$(ECO1).
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/restart_counts/*.patch))

# the patched copy of rtl/, tb/ and tests/cases/, written anew each time; a patch that does not apply
# stops the build
.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/tests
	@cp -r rtl tb $(ECO1_SRC).new/ && cp -r tests/cases $(ECO1_SRC).new/tests/cases
	@for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC).new -p1 --no-backup-if-mismatch < $$patch || \
	    { echo "ECO PATCH FAIL: $$patch"; exit 1; }; done
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)
	@echo "eco1-src: $(ECO1_PATCHES) applied in $(ECO1_SRC)"

# synthesis of the patched RTL with the partition's own script and settings
ECO1_CORE = $(ECO1)/tdi_core
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(CORE_RTL))
synth_count = $$(awk '/^cells/ {print $$2}' $(1)/synth/results.txt)
.PHONY: eco1-synth
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) CORE_RTL="$(ECO1_RTL)" > $(ECO1)/synth.out
	@echo "eco1-synth: $(call synth_count,$(ECO1_CORE)) cells, release 2.0 $(call synth_count,$(CORE_BUILD))"

# The patch on release 2.0's final partition: the changed registers' cones copied from the new
# netlist, the dead gates of the old cones swept, the new cells placed in free rows beside their
# logic and their clock leaves, the new flops stitched into the chains, and the changed nets routed.
# The repair rounds follow those of make eco, with the base's cells held in place and size.
ECO1_REGISTERS = u_regs.rd_hold* u_regs.restarts_*
ECO1_STAGE = python3 scripts/flow_stage.py $(ECO1_CORE)/keys
ECO1_ROUNDS = $(ECO1_CORE)/rounds
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORE_CONFIG) \
    WORK_HOME=$(abspath $(ECO1_CORE))/orfs SYNTH_NETLIST_FILES=$(abspath $(ECO1_CORE))/synth/tdi_core.v \
    NUM_CORES=$(NUM_CORES) $(ORFS_TOOL_VARS)
ECO1_RESULTS = $(ECO1_CORE)/orfs/results/ihp-sg13g2/tdi_core/base
eco1_round = bash -c '. $(CORE_VARS) && $(if $(4),HOLD_SLACK_MARGIN=$(4)) $(if $(6),ECO_SETUP_MARGIN=$(6)) \
    ECO_ODB=$(1) ECO_SDC=constraints/tdi_core.$(2).sdc ECO_REPAIR="$(3)" ECO_OUT=$(ECO1_ROUNDS)/$(5) \
    ECO_BASE_CELLS=$(ECO1_CORE)/patch/patch.base_cells.txt \
    $(PIN) $(PNR_SCRIPT) scripts/eco1_round.tcl > $(ECO1_ROUNDS)/$(5).log 2>&1'

.PHONY: eco1-partition eco1-views
eco1-partition: eco1-synth eco
	@mkdir -p $(ECO1_CORE)/patch $(ECO1_ROUNDS) $(ECO1_RESULTS)
	@$(ECO1_STAGE) eco1_cones --files scripts/eco1_cones.py $(ECO1_CORE)/synth/tdi_core.v \
	    --outputs $(ECO1_CORE)/patch/cones.txt -- python3 scripts/eco1_cones.py $(ECO1_CORE)/synth/tdi_core.v \
	    $(ECO1_LIBERTY) $(ECO1_CORE)/patch/cones.txt --registers $(ECO1_REGISTERS)
	@$(ECO1_STAGE) eco1_patch --after eco1_cones --files scripts/eco1_patch.tcl $(CORE_FINAL)/tdi_core.odb \
	    --outputs $(ECO1_CORE)/patch/patch.odb -- bash -c '. $(CORE_VARS) && ECO_BASE=$(CORE_FINAL)/tdi_core.odb \
	    ECO_CONES=$(ECO1_CORE)/patch/cones.txt ECO_OUT=$(ECO1_CORE)/patch/patch \
	    $(PIN) $(PNR_SCRIPT) scripts/eco1_patch.tcl > $(ECO1_CORE)/patch/patch.log 2>&1'
	@grep -hE '^(created|removed|room|nets to route):' $(ECO1_CORE)/patch/patch.log
	@$(ECO1_STAGE) eco1_func --after eco1_patch --files scripts/eco1_round.tcl constraints/tdi_core.func.sdc \
	    --outputs $(ECO1_ROUNDS)/func.odb -- $(call eco1_round,$(ECO1_CORE)/patch/patch.odb,func,design setup hold,,func)
	@$(ECO1_STAGE) eco1_shift --after eco1_func --files scripts/eco1_round.tcl constraints/tdi_core.shift.sdc \
	    --outputs $(ECO1_ROUNDS)/shift.odb -- \
	    $(call eco1_round,$(ECO1_ROUNDS)/func.odb,shift,setup hold,$(SHIFT_HOLD_MARGIN),shift)
	@$(ECO1_STAGE) eco1_func_last --after eco1_shift --files scripts/eco1_round.tcl constraints/tdi_core.func.sdc \
	    --outputs $(ECO1_ROUNDS)/func_last.odb -- \
	    $(call eco1_round,$(ECO1_ROUNDS)/shift.odb,func,setup keep_hold,,func_last,$(ECO_LAST_SETUP_MARGIN))
	@$(ECO1_STAGE) eco1_shift_check --after eco1_func_last --files scripts/eco1_round.tcl constraints/tdi_core.shift.sdc \
	    --outputs $(ECO1_ROUNDS)/shift_check.hold.rpt -- \
	    $(call eco1_round,$(ECO1_ROUNDS)/func_last.odb,shift,,,shift_check)
	@grep -hE '^(before|after|held):' $(addprefix $(ECO1_ROUNDS)/,func.log shift.log func_last.log shift_check.log)
	@cp $(ECO1_ROUNDS)/func_last.odb $(ECO1_RESULTS)/6_1_fill.odb
	@cp $(CORE_RESULTS)/6_1_fill.sdc $(CORE_RESULTS)/5_route.sdc $(ECO1_RESULTS)/
	@$(ECO1_STAGE) eco1_report --after eco1_shift_check --outputs $(ECO1_RESULTS)/6_final.gds -- \
	    bash -c '$(PIN) $(ECO1_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO1_CORE)/report.log 2>&1'
	@$(ECO1_STAGE) eco1_metal_fill --after eco1_report --files scripts/tdi_core_fill.py \
	    --outputs $(ECO1_RESULTS)/6_filled.gds -- bash -c '$(PIN) python3 scripts/tdi_core_fill.py $(ECO1_RESULTS)/6_final.gds \
	    $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_filled.gds > $(ECO1_RESULTS)/6_metal_fill.log 2>&1'
	@mkdir -p $(ECO1_CORE)/final
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_CORE)/final/tdi_core.def
	cp $(ECO1_RESULTS)/6_filled.gds $(ECO1_CORE)/final/tdi_core.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_CORE)/final/tdi_core.v
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_CORE)/final/tdi_core.odb

# the partition's views from the ECO's final layout, as make views writes them
eco1-views: eco1-partition
	@$(MAKE) --no-print-directory views -o final BUILD=$(ECO1) CORE_RTL="$(ECO1_RTL)"

# The chip top keeps its own database: release 2.0's final files are copied in a stage that stands
# for its flow up to the final report, keyed like its synthesis on the partition's views, and the
# flow's GDS merge, seal ring and fill run on them with the ECO's views.
ECO1_TOP = $(abspath $(ECO1))/tignish
ECO1_TOP_RESULTS = $(ECO1_TOP)/flow/results/ihp-sg13g2/tignish/base
ECO1_TOP_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 1_2_yosys.v
ECO1_TOP_MAKE = $(MAKE) --no-print-directory TIGNISH_BUILD=$(ECO1_TOP) TDI_CORE_VIEWS=$(abspath $(ECO1_CORE))/abstract
.PHONY: eco1-top
eco1-top: eco1-views tignish-final
	@mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP)/logs $(subst /results/,/logs/,$(ECO1_TOP_RESULTS)) \
	    $(subst /results/,/reports/,$(ECO1_TOP_RESULTS))
	@$(ECO1_TOP_MAKE) tignish-vars
	@python3 scripts/tignish_stage.py $(ECO1_TOP)/keys 1_synth --files $(addprefix $(TIGNISH_RESULTS)/,$(ECO1_TOP_FILES)) \
	    --orfs $(ECO1_TOP)/flow/objects/ihp-sg13g2/tignish/base/vars.sh $(TIGNISH_CONFIG) \
	    --outputs $(addprefix $(ECO1_TOP_RESULTS)/,$(ECO1_TOP_FILES)) -- \
	    cp $(addprefix $(TIGNISH_RESULTS)/,$(ECO1_TOP_FILES)) $(ECO1_TOP_RESULTS)/
	@python3 scripts/tignish_stage.py $(ECO1_TOP)/keys 6_report --after 1_synth \
	    --outputs $(addprefix $(ECO1_TOP_RESULTS)/,$(ECO1_TOP_FILES)) -- true
	@$(ECO1_TOP_MAKE) tignish-gds -o tignish-final

# four-state run of the chip from reset on the final netlists of both levels; the bad case takes the
# reset off the held overflow flag of the output port in a copy of the partition's netlist
XSTATE_NETLIST = $(CHECK_BUILD)/xstate_netlist
xstate_netlist_run = mkdir -p $(1) && printf '%s\n' $(TIGNISH_RESULTS)/6_final.v $(2) $(KIT_MODELS) tests/xstate/xstate_tb.sv \
    > $(1)/xstate.f && ( $(PIN) $(call sim_netlist,$(1)/xstate.f,xstate_tb,,,xstate_tb.dut,tests/scan/flop_delay.sdf) \
    > $(1)/xstate.log 2>&1 || true ) && grep -E '^XSTATE' $(1)/xstate.log

.PHONY: xstate-netlist xstate-netlist-bad
xstate-netlist:
	@test -f $(CORE_FINAL)/tdi_core.v -a -f $(TIGNISH_RESULTS)/6_final.v || { echo "XSTATE FAIL: no final netlist"; exit 1; }
	@$(call xstate_netlist_run,$(XSTATE_NETLIST),$(CORE_FINAL)/tdi_core.v)
	@grep -q '^XSTATE PASS' $(XSTATE_NETLIST)/xstate.log

xstate-netlist-bad:
	@mkdir -p $(XSTATE_NETLIST)_bad
	@perl -0pe 's/(u_out\.overflow_held\S*\s+\((?:(?!\);).)*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/s' $(CORE_FINAL)/tdi_core.v \
	    > $(XSTATE_NETLIST)_bad/tdi_core.v
	@! cmp -s $(CORE_FINAL)/tdi_core.v $(XSTATE_NETLIST)_bad/tdi_core.v
	@$(call xstate_netlist_run,$(XSTATE_NETLIST)_bad,$(XSTATE_NETLIST)_bad/tdi_core.v)
	@grep -q '^XSTATE FAIL' $(XSTATE_NETLIST)_bad/xstate.log

# the frozen check's exceptions against the cells that the patch removed; the bad case adds a cell
# to a copy of the patch's list
ECO1_REMOVED = $(ECO1_CORE)/patch/patch.removed.txt
eco1_except = python3 scripts/eco1_except.py signoff/tdi_core_eco1.toml $(1) --keep 'u_regs.restarts_*'
.PHONY: eco1-except eco1-except-check eco1-except-check-bad
eco1-except:
	@$(call eco1_except,$(ECO1_REMOVED))

eco1-except-check:
	@$(call eco1_except,$(ECO1_REMOVED)) --check

eco1-except-check-bad:
	@mkdir -p $(ECO1)/checks
	@cp $(ECO1_REMOVED) $(ECO1)/checks/removed_extra.txt && echo "u_regs.extra sg13g2_inv_1" >> $(ECO1)/checks/removed_extra.txt
	@! $(call eco1_except,$(ECO1)/checks/removed_extra.txt) --check

# Release 2.1's sign-off: both levels of the ECO, then the own checks on its build, which has the
# layout of $(BUILD). The floorplan and utilization checks stay with release 2.0, whose placement
# the ECO keeps.
ECO1_CHECK_VARS = BUILD=$(ECO1) TIGNISH_BUILD=$(ECO1_TOP) TDI_CORE_VIEWS=$(abspath $(ECO1_CORE))/abstract \
    TDI_CORE_REPORT=$(abspath $(ECO1))/signoff/tdi_core/report.json
ECO1_OWN_CHECKS = sram-paths xstate-netlist scan-sim tignish-tm2 tignish-bond-list tignish-pad-spaces flat-timing \
    check-ir-split density tignish-density tignish-antenna sort-port
ECO1_OWN_CHECKS_BAD = sram-paths-bad xstate-netlist-bad scan-sim-bad tignish-tm2-bad tignish-bond-list-bad \
    tignish-pad-spaces-bad flat-timing-bad check-ir-split-bad density-bad tignish-density-bad tignish-antenna-bad \
    sort-port-bad power-breakdown-bad

.PHONY: signoff-eco1 signoff-eco1-core signoff-eco1-top signoff-eco1-own
signoff: signoff-eco1
signoff-eco1: signoff-eco1-core signoff-eco1-top signoff-eco1-own

signoff-eco1-core: eco1-views
	signoff run signoff/tdi_core_eco1.toml --record --out $(ECO1)/signoff/tdi_core -j $(NUM_CORES)

signoff-eco1-top: eco1-top
	@$(ECO1_TOP_MAKE) tignish-core-report TDI_CORE_REPORT=$(abspath $(ECO1))/signoff/tdi_core/report.json
	signoff run signoff/tignish_eco1.toml --record --out $(ECO1)/signoff/tignish -j $(NUM_CORES)

signoff-eco1-own:
	$(MAKE) --no-print-directory -k -j 4 $(ECO1_OWN_CHECKS) $(ECO1_OWN_CHECKS_BAD) $(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory eco1-except-check eco1-except-check-bad eco1-top-same eco1-top-same-bad

# release 2.1's hand-off set, written as make handoff writes release 2.0's, from the ECO's build
.PHONY: handoff-eco1
handoff-eco1:
	@$(MAKE) --no-print-directory handoff $(ECO1_CHECK_VARS)

# the chip top's database and DEF of release 2.1 against release 2.0's, byte for byte; the bad case
# moves one bond pad in a copy of the DEF
eco1_top_same = for file in 6_final.odb 6_final.def; do cmp $(TIGNISH_RESULTS)/$$file $(1)/$$file || \
    { echo "ECO TOP CHANGED: $(1)/$$file"; exit 1; }; done; echo "ECO TOP SAME: $(1)"
.PHONY: eco1-top-same eco1-top-same-bad
eco1-top-same:
	@$(call eco1_top_same,$(ECO1_TOP_RESULTS))

eco1-top-same-bad:
	@mkdir -p $(ECO1)/checks/top_same
	@cp $(ECO1_TOP_RESULTS)/6_final.odb $(ECO1)/checks/top_same/
	@perl -pe 's/^(\s*- IO_BOND_u_pad_pix_data_0 bondpad_70x70 \+ FIXED \( )(\d+)/$$1.($$2 + 7000)/e' \
	    $(ECO1_TOP_RESULTS)/6_final.def > $(ECO1)/checks/top_same/6_final.def
	@! ( $(call eco1_top_same,$(ECO1)/checks/top_same) )

# layout picture of the ECO's partition with only the patch's cells and the nets that still reach them
.PHONY: eco1-picture
eco1-picture:
	mkdir -p $(ECO1_CORE)/picture
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PICTURE_DEF=$(ECO1_CORE)/final/tdi_core.def \
	    PICTURE_BASE_CELLS=$(ECO1_CORE)/patch/patch.base_cells.txt PICTURE_PNG=$(abspath $(ECO1_CORE))/picture/patch.png \
	    QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit scripts/layout_picture.tcl > $(ECO1_CORE)/picture/patch.log 2>&1
	convert $(ECO1_CORE)/picture/patch.png -resize 1000x1000 -colors 32 runs/tdi_core_eco1_patch.png
