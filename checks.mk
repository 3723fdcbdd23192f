# own checks beside the sign-off command, each with a spoiled input that it must reject
CHECK_BUILD = $(BUILD)/checks
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_REPORT ?= $(BUILD)/signoff/tignish/report.json
CORE_REPORT ?= $(BUILD)/signoff/tdi_core/report.json

.PHONY: own-checks own-checks-bad check-utilization check-utilization-bad xstate xstate-bad
.PHONY: scan-sim scan-sim-bad check-ir-split check-ir-split-bad flat-timing flat-timing-bad

own-checks: sram-paths-signoff clock-report check-utilization xstate xstate-netlist scan-sim tignish-tm2 tignish-bond-list tignish-pad-spaces flat-timing check-ir-split \
  density tignish-density tignish-antenna

own-checks-bad: sram-paths-bad sram-paths-signoff-bad sram-paths-partial-bad clock-report-bad clock-report-tight check-utilization-bad xstate-bad xstate-netlist-bad scan-sim-bad tignish-tm2-bad tignish-bond-list-bad \
  tignish-pad-spaces-bad \
  flat-timing-bad check-ir-split-bad density-bad tignish-density-bad tignish-antenna-bad tignish-die-bad \
  tignish-core-report-bad drc-extra-bad

# functional SRAM paths of the final layout on the slow-corner extraction of the partition's sign-off
# run, with the least slack of every pin group
SRAM_SIGNOFF_SPEF ?= $(BUILD)/signoff/tdi_core/parasitics/slow_1p08V_125C.spef
SRAM_CHECKS = $(CHECK_BUILD)/sram_paths
SRAM_SUMMARY = ^(parasitics|unannotated|least of|RM_IHPSG13)
.PHONY: sram-paths-signoff sram-paths-signoff-bad sram-paths-partial-bad
sram-paths-signoff sram-paths-signoff-bad sram-paths-partial-bad: SRAM_ODB = $(CORE_FINAL)/tdi_core.odb
sram-paths-signoff: SRAM_SPEF = $(SRAM_SIGNOFF_SPEF)
sram-paths-signoff:
	@mkdir -p $(SRAM_CHECKS)
	@SRAM_ANNOTATION=$(SRAM_CHECKS)/signoff.annotation.rpt $(call sram_paths,,$(SRAM_CHECKS)/signoff.log)
	@grep -E '$(SRAM_SUMMARY)' $(SRAM_CHECKS)/signoff.log

# an extraction that is missing, and one without the parasitics of one macro address net
sram-paths-signoff-bad: SRAM_SPEF = $(SRAM_CHECKS)/missing.spef
sram-paths-signoff-bad:
	@mkdir -p $(SRAM_CHECKS)
	@! ( SRAM_ANNOTATION=$(SRAM_CHECKS)/missing.annotation.rpt $(call sram_paths,,$(SRAM_CHECKS)/missing.log) )
	@grep -q 'cannot read the parasitics' $(SRAM_CHECKS)/missing.log

sram-paths-partial-bad: SRAM_SPEF = $(SRAM_CHECKS)/partial.spef
sram-paths-partial-bad:
	@mkdir -p $(SRAM_CHECKS)
	@awk '/^\*D_NET/ { block = $$0 "\n"; open = 1; next } \
	    open { block = block $$0 "\n"; if (/^\*I [^ ]*:A_ADDR/ && !dropped) hit = 1; \
	           if (/^\*END/) { if (hit) dropped = 1; else printf "%s", block; open = 0; hit = 0 } next } \
	    { print }' $(SRAM_SIGNOFF_SPEF) > $(SRAM_SPEF)
	@! ( SRAM_ANNOTATION=$(SRAM_CHECKS)/partial.annotation.rpt $(call sram_paths,,$(SRAM_CHECKS)/partial.log) )
	@grep -q 'have no parasitics' $(SRAM_CHECKS)/partial.log

# starting utilization, with the floorplan check's other items
check-utilization: check-floorplan

check-utilization-bad:
	@! ( $(call check_floorplan,CHECK_CASE=tests/cases/utilization_bad.tcl,$(CORE_BUILD)/check_utilization_bad.log) )
	@grep -q 'FAIL starting utilization' $(CORE_BUILD)/check_utilization_bad.log

# four-state run of the chip from reset: no control output may stay unknown
# $(1) folder, $(2) RTL files
xstate_run = mkdir -p $(1) && printf '%s\n' $(2) $(KIT_MODELS) tests/xstate/xstate_tb.sv > $(1)/xstate.f && \
  ( $(PIN) $(call sim_run,$(1)/xstate.f,xstate_tb,,) > $(1)/xstate.log 2>&1 || true ) && grep -E '^XSTATE' $(1)/xstate.log

xstate:
	@$(call xstate_run,$(CHECK_BUILD)/xstate,$(CHIP_RTL))
	@grep -q '^XSTATE PASS' $(CHECK_BUILD)/xstate/xstate.log

# the same with the reset of the overflow flag taken out
xstate-bad:
	@rm -rf $(CHECK_BUILD)/xstate_bad && mkdir -p $(CHECK_BUILD)/xstate_bad && cp -r rtl $(CHECK_BUILD)/xstate_bad/rtl
	@patch -s -d $(CHECK_BUILD)/xstate_bad -p1 < tests/xstate/overflow_held_no_reset.patch
	@$(call xstate_run,$(CHECK_BUILD)/xstate_bad,$(addprefix $(CHECK_BUILD)/xstate_bad/,$(CHIP_RTL)))
	@grep -q '^XSTATE FAIL' $(CHECK_BUILD)/xstate_bad/xstate.log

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

# scan shift through every chain of the routed chip, test_mode and scan_en high, from the chain list
# of the final partition; $(1) folder, $(2) partition netlist
SCAN_FINAL_LIST = $(CHECK_BUILD)/scan/chains
scan_run = mkdir -p $(1) && \
  python3 scripts/scan_sim_table.py $(SCAN_FINAL_LIST).txt $(2) $(1)/chains.hex && \
  printf '%s\n' $(TIGNISH_RESULTS)/6_final.v $(2) $(KIT_MODELS) tests/scan/scan_tb.sv > $(1)/scan.f && \
  ( $(PIN) $(call sim_netlist,$(1)/scan.f,scan_tb,,+chains=$(1)/chains.hex,scan_tb.dut,tests/scan/flop_delay.sdf) \
    > $(1)/scan.log 2>&1 || true ) && grep -E '^SCAN' $(1)/scan.log

scan-sim:
	@test -f $(CORE_FINAL)/tdi_core.v -a -f $(TIGNISH_RESULTS)/6_final.v || { echo "SCAN FAIL: no routed netlist"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/scan
	@$(call scan_chains,$(CORE_FINAL)/tdi_core.odb,$(SCAN_FINAL_LIST),)
	@$(call scan_run,$(CHECK_BUILD)/scan,$(CORE_FINAL)/tdi_core.v)
	@grep -q '^SCAN PASS' $(CHECK_BUILD)/scan/scan.log

# the same with one chain cut in the partition's netlist
scan-sim-bad:
	@mkdir -p $(CHECK_BUILD)/scan_bad
	@python3 scripts/scan_break.py $(CORE_FINAL)/tdi_core.v $(CHECK_BUILD)/scan_bad/tdi_core.v
	@$(call scan_run,$(CHECK_BUILD)/scan_bad,$(CHECK_BUILD)/scan_bad/tdi_core.v)
	@grep -q '^SCAN FAIL' $(CHECK_BUILD)/scan_bad/scan.log

# the static drop of both levels against their shares of the die's 3%
check-ir-split:
	python3 scripts/check_ir_split.py $(CORE_REPORT) $(TOP_REPORT)

check-ir-split-bad:
	! python3 scripts/check_ir_split.py tests/cases/ir_split_partition_high.json tests/cases/ir_split_top.json
	! python3 scripts/check_ir_split.py tests/cases/ir_split_partition.json tests/cases/ir_split_top_no_figure.json

# flat timing of both levels from the top's sign-off run
flat-timing:
	@$(MAKE) --no-print-directory tignish-flat-timing TIGNISH_SIGNOFF=$(abspath $(BUILD))/signoff/tignish

flat-timing-bad:
	@$(MAKE) --no-print-directory tignish-flat-timing-bad TIGNISH_SIGNOFF=$(abspath $(BUILD))/signoff/tignish

# setup and hold at the sort port against the forwarded out_clk, both levels, every corner. The
# threshold is derived in the specification, section Forwarded clock budget.
SORT_PORT_MIN_SLACK = 1.0
SORT_PORT = python3 scripts/sort_port_report.py --min-slack $(SORT_PORT_MIN_SLACK)
SORT_PORT_BAD = $(CHECK_BUILD)/sort_port_bad
.PHONY: sort-port sort-port-bad
own-checks: sort-port
own-checks-bad: sort-port-bad

sort-port:
	@$(SORT_PORT) tignish=$(BUILD)/signoff/tignish/timing tdi_core=$(BUILD)/signoff/tdi_core/timing

# the partition's reports with the out_clk paths taken out of the slow corner's setup report
sort-port-bad:
	@rm -rf $(SORT_PORT_BAD) && mkdir -p $(SORT_PORT_BAD)
	@cp -r $(BUILD)/signoff/tdi_core/timing/func $(SORT_PORT_BAD)/func
	@sed -i '/clocked by out_clk)/d' $(SORT_PORT_BAD)/func/slow_1p08V_125C/setup.rpt
	@! $(SORT_PORT) tdi_core=$(SORT_PORT_BAD) 2> $(SORT_PORT_BAD)/reason.txt
	@cat $(SORT_PORT_BAD)/reason.txt && grep -q 'no path to a port clocked by out_clk' $(SORT_PORT_BAD)/reason.txt
