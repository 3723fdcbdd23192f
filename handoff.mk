# the set that chip integration and the package house receive, written after make signoff
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_CORE_SIGNOFF ?= $(BUILD)/signoff/tdi_core
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/tignish

# name in the set, source, stage that wrote the source. Sources joined by + are written one after the
# other: the chip netlist is the top's netlist followed by the partition's, which holds the scan chains.
# A git: source is taken from the commit, so that edits in the checkout never reach the set.
define HANDOFF_FILES
tignish/tignish.gds $(TIGNISH_GDS) make tignish-gds, seal ring and fill
tignish/tignish.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v+$(HANDOFF_VIEWS)/tdi_core.v top sign-off run, layout export, then make views
tignish/tignish_slow.spef $(HANDOFF_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef top sign-off run, extraction
tignish/tignish_typ.spef $(HANDOFF_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef top sign-off run, extraction
tignish/tignish_fast.spef $(HANDOFF_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef top sign-off run, extraction
tignish/tignish.func.sdc git:constraints/tignish.func.sdc committed, constraints/
tignish/tignish.bist.sdc git:constraints/tignish.bist.sdc committed, constraints/
tignish/tignish.shift.sdc git:constraints/tignish.shift.sdc committed, constraints/
tignish/tignish.flat.sdc git:constraints/tignish.flat.sdc committed, constraints/
tignish/bondpad_70x70.v git:flow/tignish/bondpad_70x70.v committed, flow/tignish/
tignish/bondpad_70x70.lib git:flow/tignish/bondpad_70x70.lib committed, flow/tignish/
tignish/bond_list.rst git:doc/bond_list.rst committed, doc/
tdi_core/tdi_core.gds $(HANDOFF_VIEWS)/tdi_core.gds make views, copy of make final
tdi_core/tdi_core.lef $(HANDOFF_VIEWS)/tdi_core.lef make views
tdi_core/tdi_core_slow.lib $(HANDOFF_VIEWS)/tdi_core_slow.lib make views
tdi_core/tdi_core_typ.lib $(HANDOFF_VIEWS)/tdi_core_typ.lib make views
tdi_core/tdi_core_fast.lib $(HANDOFF_VIEWS)/tdi_core_fast.lib make views
tdi_core/tdi_core.v $(HANDOFF_VIEWS)/tdi_core.v make views, copy of make final
tdi_core/tdi_core_slow.spef $(HANDOFF_CORE_SIGNOFF)/parasitics/slow_1p08V_125C.spef partition sign-off run, extraction
tdi_core/tdi_core_typ.spef $(HANDOFF_CORE_SIGNOFF)/parasitics/typ_1p20V_25C.spef partition sign-off run, extraction
tdi_core/tdi_core_fast.spef $(HANDOFF_CORE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef partition sign-off run, extraction
tdi_core/tdi_core.func.sdc git:constraints/tdi_core.func.sdc committed, constraints/
tdi_core/tdi_core.bist.sdc git:constraints/tdi_core.bist.sdc committed, constraints/
tdi_core/tdi_core.shift.sdc git:constraints/tdi_core.shift.sdc committed, constraints/
tdi_core/tdi_core.func.written.sdc $(HANDOFF_VIEWS)/tdi_core.sdc make views, functional constraints as the timer resolved them
tdi_core/views.txt $(HANDOFF_VIEWS)/README.txt make views, the layout and parasitics the views were written from
endef

.PHONY: handoff handoff-bad
handoff: export HANDOFF_LIST = $(HANDOFF_FILES)
handoff: HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)
handoff:
	@test -n "$(strip $(HANDOFF_DIR))" && rm -rf $(HANDOFF_DIR)
	@test -n "$(HANDOFF_COMMIT)" || { echo "HANDOFF INCOMPLETE: no commit to take the committed files from"; exit 1; }

# every source present and not empty
	@status=0; count=0; \
	while read -r name source stage; do \
	    count=$$((count + 1)); \
	    for part in $${source//+/ }; do \
	        case $$part in \
	            git:*) size=$$(git cat-file -s $(HANDOFF_COMMIT):$${part#git:} 2>/dev/null || echo missing) ;; \
	            *) size=$$(stat -L -c %s $$part 2>/dev/null || echo missing) ;; \
	        esac; \
	        if [ "$$size" = missing ]; then echo "missing: $$name ($$part)"; status=1; \
	        elif [ "$$size" -eq 0 ]; then echo "empty: $$name ($$part)"; status=1; fi; \
	    done; \
	done <<< "$$HANDOFF_LIST"; \
	if [ $$status -ne 0 ]; then echo "HANDOFF INCOMPLETE: nothing written to $(HANDOFF_DIR)"; exit 1; fi; \
	echo "handoff: $$count files present"

# the views must hold the final layout and netlist, not an older pass
	@for file in tdi_core.gds tdi_core.v; do \
	    cmp -s $(HANDOFF_VIEWS)/$$file $(CORE_FINAL)/$$file || \
	    { echo "stale: $(HANDOFF_VIEWS)/$$file differs from $(CORE_FINAL)/$$file"; echo "HANDOFF INCOMPLETE: nothing written to $(HANDOFF_DIR)"; exit 1; }; \
	done

# copy and manifest
	@mkdir -p $(HANDOFF_DIR)/tignish $(HANDOFF_DIR)/tdi_core
	@manifest=$(HANDOFF_DIR)/MANIFEST; \
	echo "hand-off set of Tignish-TDI, commit $(HANDOFF_COMMIT)" > $$manifest; \
	printf '%-36s %10s  %-64s  %s\n' file bytes sha256 stage >> $$manifest; \
	while read -r name source stage; do \
	    for part in $${source//+/ }; do \
	        case $$part in git:*) git show $(HANDOFF_COMMIT):$${part#git:} ;; *) cat $$part ;; esac; \
	    done > $(HANDOFF_DIR)/$$name; \
	    printf '%-36s %10s  %-64s  %s\n' $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) \
	        $$(sha256sum $(HANDOFF_DIR)/$$name | cut -d' ' -f1) "$$stage" >> $$manifest; \
	done <<< "$$HANDOFF_LIST"; \
	cat $$manifest

# the same with the typical Liberty view left out of a copy of the views, which must fail
handoff-bad:
	@rm -rf $(HANDOFF_DIR)_bad && mkdir -p $(HANDOFF_DIR)_bad/views
	@for file in $(HANDOFF_VIEWS)/*; do ln -s $$(realpath $$file) $(HANDOFF_DIR)_bad/views/; done
	@rm $(HANDOFF_DIR)_bad/views/tdi_core_typ.lib
	@if $(MAKE) --no-print-directory handoff HANDOFF_VIEWS=$(HANDOFF_DIR)_bad/views HANDOFF_DIR=$(HANDOFF_DIR)_bad/set \
	    > $(HANDOFF_DIR)_bad/handoff.log 2>&1; then cat $(HANDOFF_DIR)_bad/handoff.log; echo "handoff passed with a view missing"; exit 1; fi
	@cat $(HANDOFF_DIR)_bad/handoff.log
	@grep -q '^missing: tdi_core/tdi_core_typ.lib' $(HANDOFF_DIR)_bad/handoff.log
