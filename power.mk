# power by unit, macro and register group from a partition's sign-off folder
POWER_DIR ?= $(BUILD)/signoff/tdi_core
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(POWER_LIBERTY) --goals signoff/tdi_core.toml \
  --design designs/tdi_core.json
POWER_BAD = $(BUILD)/checks/power_breakdown_bad

.PHONY: power-breakdown power-breakdown-bad

POWER_SRAM = $(foreach file,$(POWER_SRAM_LIBERTY),--sram-liberty $(file))

power-breakdown:
	@$(POWER_BREAKDOWN) $(POWER_SRAM) $(POWER_DIR) $(if $(OUT),--out $(OUT))

# $(1) case, $(2) the reason that the breakdown must give, $(3) more options; no table may be printed
power_bad = ! $(POWER_BREAKDOWN) $(3) tests/cases/$(1) > $(POWER_BAD)/$(1).out 2> $(POWER_BAD)/$(1).err && \
  cat $(POWER_BAD)/$(1).err && grep -q '$(2)' $(POWER_BAD)/$(1).err && test ! -s $(POWER_BAD)/$(1).out

POWER_BAD_SRAM = --sram-liberty tests/cases/power_breakdown_sram/sram.lib
power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	@$(call power_bad,power_breakdown_bad,instances.tsv: the last line has no line end)
	@$(call power_bad,power_breakdown_total,instances.tsv adds up to 3.999 mW)
	@$(call power_bad,power_breakdown_sram,pin A_CLK has no internal_power for A_MEN & A_WEN & !A_REN,$(POWER_BAD_SRAM))
	@$(call power_bad,power_breakdown_target,design.json: clock core_clk has no target_ns,--design tests/cases/power_breakdown_target/design.json)
	@$(call power_bad,power_breakdown_root,the clock at core_clk_gated comes from u_gate,--sram-liberty tests/cases/power_breakdown_root/sram.lib)
	@echo "power-breakdown-bad: the five spoiled folders rejected"

own-checks-bad: power-breakdown-bad
