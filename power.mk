# power by unit, macro and register group from a partition's sign-off folder
POWER_DIR ?= $(BUILD)/signoff/tdi_core
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(POWER_LIBERTY)
POWER_BAD = $(BUILD)/checks/power_breakdown_bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@$(POWER_BREAKDOWN) $(POWER_DIR) $(if $(OUT),--out $(OUT))

# $(1) case, $(2) the reason that the breakdown must give; no table may be printed
power_bad = ! $(POWER_BREAKDOWN) tests/cases/$(1) > $(POWER_BAD)/$(1).out 2> $(POWER_BAD)/$(1).err && \
  cat $(POWER_BAD)/$(1).err && grep -q '$(2)' $(POWER_BAD)/$(1).err && test ! -s $(POWER_BAD)/$(1).out

power-breakdown-bad:
	@mkdir -p $(POWER_BAD)
	@$(call power_bad,power_breakdown_bad,instances.tsv: the last line has no line end)
	@$(call power_bad,power_breakdown_total,instances.tsv adds up to 3.999 mW)
	@echo "power-breakdown-bad: both spoiled folders rejected"

own-checks-bad: power-breakdown-bad
