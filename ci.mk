# what CI runs on every landing, and the whole sign-off outside CI
CI_BUILD = $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow ci-early
	@echo "CI PASS"

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

ci-function:
	signoff run signoff/tignish.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tignish -j $(NUM_CORES)
	signoff run signoff/tdi_core.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/tdi_core -j $(NUM_CORES)

ci-early: early ci-views
	$(MAKE) --no-print-directory tignish-early TDI_CORE_VIEWS=$(abspath $(CI_VIEWS)) TIGNISH_BUILD=$(abspath $(CI_BUILD))/tignish

# every level from a clean checkout to GDS, the sign-off command, then the own checks;
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-core signoff-top signoff-own
signoff: signoff-core signoff-top signoff-own

signoff-core:
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views
	signoff run signoff/tdi_core.toml --out $(BUILD)/signoff/tdi_core -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-top: tignish-gds
	signoff run signoff/tignish.toml --out $(BUILD)/signoff/tignish -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-own:
	$(MAKE) --no-print-directory -k -j 4 own-checks own-checks-bad

# placed-partition views, so that CI can synthesize the chip top without a routed partition
CI_VIEWS = $(CI_BUILD)/tdi_core_views
.PHONY: ci-views
ci-views: place
	mkdir -p $(CI_VIEWS)
	grep -v '^set_driving_cell' constraints/tdi_core.func.sdc > $(CI_VIEWS)/tdi_core.views.sdc
	for corner in slow typ fast; do \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CI_VIEWS) ABSTRACT_ODB=$(CORE_RESULTS)/3_place.odb \
	    ABSTRACT_SDC=$(CI_VIEWS)/tdi_core.views.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PIN) $(PNR_SCRIPT) scripts/write_abstract.tcl > $(CI_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
