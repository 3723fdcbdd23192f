TIGNISH_CORES ?= 4
TIGNISH_CPUS ?= 11-14
TIGNISH_PIN = taskset -c $(TIGNISH_CPUS)
TIGNISH_BUILD ?= $(CURDIR)/build/tignish
TIGNISH_WORK ?= $(TIGNISH_BUILD)/flow
TIGNISH_RESULTS = $(TIGNISH_WORK)/results/ihp-sg13g2/tignish/base
TIGNISH_LOGS = $(TIGNISH_BUILD)/logs
TIGNISH_CONFIG = $(CURDIR)/flow/tignish/config.mk
TIGNISH_VARS = $(TIGNISH_WORK)/objects/ihp-sg13g2/tignish/base/vars.sh
TDI_CORE_VIEWS ?= $(CURDIR)/build/tdi_core/abstract
TDI_CORE_REPORT ?= $(CURDIR)/build/signoff/tdi_core/report.json
# The flow's final report estimates the top's parasitics (RCX_RULES empty, on the command line since
# the platform sets it after the design): its extraction counts a signal's bond pad bridge, which has
# no via between its layers, as metal that reaches no pin, and the top's sign-off extracts on its own.
TIGNISH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TIGNISH_CONFIG) \
  WORK_HOME=$(TIGNISH_WORK) NUM_CORES=$(TIGNISH_CORES) TDI_CORE_VIEWS=$(TDI_CORE_VIEWS) RCX_RULES= $(ORFS_TOOL_VARS)
TIGNISH_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TIGNISH_LEFS = $(addprefix $(TIGNISH_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(TDI_CORE_VIEWS)/tdi_core.lef
TIGNISH_DEF = $(TIGNISH_RESULTS)/6_final.def
TIGNISH_GDS = $(TIGNISH_BUILD)/gds/tignish.gds
TIGNISH_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(TIGNISH_PIN) klayout -n sg13g2 -zz

# one flow stage: its key covers the previous stage, the listed files and the flow variables it reads
# $(1) stage, $(2) previous stage, $(3) outputs, $(4) flow targets
tignish_stage = python3 scripts/tignish_stage.py $(TIGNISH_BUILD)/keys $(1) $(if $(2),--after $(2)) \
  --orfs $(TIGNISH_VARS) $(TIGNISH_CONFIG) --outputs $(addprefix $(TIGNISH_RESULTS)/,$(3)) -- \
  bash -c '$(TIGNISH_PIN) $(TIGNISH_ORFS) $(4) > $(TIGNISH_LOGS)/$(1).log 2>&1'

.PHONY: tignish-vars tignish-synth tignish-floorplan tignish-place tignish-route tignish-final tignish-gds
.PHONY: tignish-picture tignish-pad-picture tignish-early tignish-tm2 tignish-tm2-bad tignish-antenna tignish-signoff
.PHONY: tignish-antenna-bad tignish-flat-timing tignish-flat-timing-bad tignish-clean tignish-die tignish-die-bad
.PHONY: tignish-pad-spaces tignish-pad-spaces-bad tignish-bond-list tignish-bond-list-bad tignish-core-report tignish-core-report-bad
.PHONY: tignish-density tignish-density-bad tignish-density-deck tignish-drc-extra

tignish-vars:
	@mkdir -p $(TIGNISH_LOGS)
	@$(TIGNISH_ORFS) vars > /dev/null

tignish-synth: tignish-vars
	@$(call tignish_stage,1_synth,,1_synth.odb 1_synth.sdc,do-yosys-canonicalize do-yosys do-1_synth)

tignish-floorplan: tignish-synth
	@$(call tignish_stage,2_1_floorplan,1_synth,2_1_floorplan.odb,do-2_1_floorplan)
	@$(call tignish_stage,2_2_floorplan_macro,2_1_floorplan,2_2_floorplan_macro.odb,do-2_2_floorplan_macro)
	@$(call tignish_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,2_3_floorplan_tapcell.odb,do-2_3_floorplan_tapcell)
	@$(call tignish_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,2_floorplan.odb 2_floorplan.sdc,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

tignish-place: tignish-floorplan
	@$(call tignish_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,3_1_place_gp_skip_io.odb,do-3_1_place_gp_skip_io)
	@$(call tignish_stage,3_2_place_iop,3_1_place_gp_skip_io,3_2_place_iop.odb,do-3_2_place_iop)
	@$(call tignish_stage,3_3_place_gp,3_2_place_iop,3_3_place_gp.odb,do-3_3_place_gp)
	@$(call tignish_stage,3_4_place_resized,3_3_place_gp,3_4_place_resized.odb,do-3_4_place_resized)
	@$(call tignish_stage,3_5_place_dp,3_4_place_resized,3_place.odb 3_place.sdc,do-3_5_place_dp do-3_place do-3_place.sdc)

# The top has no registers, and its clock nets run from a pad straight to the
# partition's pins, so the clock tree stage is passed over: the tree builder
# would put buffers on them with slews of several ns.
# Antenna cells go in before global routing, fill cells after detailed routing.
tignish-route: tignish-place
	@python3 scripts/tignish_stage.py $(TIGNISH_BUILD)/keys 4_1_cts --after 3_5_place_dp \
	  --outputs $(TIGNISH_RESULTS)/4_cts.odb $(TIGNISH_RESULTS)/4_cts.sdc -- \
	  bash -c 'cp $(TIGNISH_RESULTS)/3_place.odb $(TIGNISH_RESULTS)/4_cts.odb && cp $(TIGNISH_RESULTS)/3_place.sdc $(TIGNISH_RESULTS)/4_cts.sdc'
	@$(call tignish_stage,5_1_grt,4_1_cts,5_1_grt.odb 5_1_grt.sdc,do-5_1_grt)
	@$(call tignish_stage,5_2_route,5_1_grt,5_2_route.odb,do-5_2_route)
	@$(call tignish_stage,5_3_fillcell,5_2_route,5_route.odb 5_route.sdc,do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -h -E 'Total number of violations|violations = ' $(TIGNISH_WORK)/logs/ihp-sg13g2/tignish/base/5_2_route.log | tail -1

tignish-final: tignish-route
	@$(call tignish_stage,6_report,5_3_fillcell,6_final.odb 6_final.def 6_final.v,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# the flow's merge of cells, pads and partition, then the seal ring and fill in the top cell
tignish-gds: tignish-final
	@$(call tignish_stage,6_gds,6_report,6_final.gds,do-gds)
	@mkdir -p $(dir $(TIGNISH_GDS))
	@python3 scripts/tignish_stage.py $(TIGNISH_BUILD)/keys 7_seal_fill --after 6_gds \
	  --files scripts/tignish_seal_fill.py $(TIGNISH_RESULTS)/6_final.gds --outputs $(TIGNISH_GDS) -- \
	  bash -c '$(TIGNISH_KLAYOUT) -r scripts/tignish_seal_fill.py -rd input=$(TIGNISH_RESULTS)/6_final.gds \
	    -rd def=$(TIGNISH_DEF) -rd output=$(TIGNISH_GDS) > $(TIGNISH_LOGS)/7_seal_fill.log 2>&1'
	@grep -E '^(seal|fill|density)' $(TIGNISH_LOGS)/7_seal_fill.log

tignish-picture:
	QT_QPA_PLATFORM=offscreen TIGNISH_LEFS="$(TIGNISH_LEFS)" TIGNISH_DEF=$(TIGNISH_DEF) \
	  TIGNISH_PICTURE=$(TIGNISH_BUILD)/routed.png $(TIGNISH_PIN) openroad -no_init -exit flow/tignish/picture.tcl \
	  > $(TIGNISH_LOGS)/picture.log 2>&1
	convert $(TIGNISH_BUILD)/routed.png -colors 32 runs/tignish_routed.png

# the sealed and filled GDS around the bond pad of lead 1, with its bridge to the pad cell
tignish-pad-picture:
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(TIGNISH_PIN) klayout -zz \
	  -r scripts/bond_pad_picture.py -rd gds=$(TIGNISH_GDS) -rd def=$(TIGNISH_DEF) -rd instance=IO_BOND_u_pad_pix_data_0 \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=$(TIGNISH_BUILD)/bond_pad.png \
	  > $(TIGNISH_LOGS)/pad_picture.log 2>&1 || { cat $(TIGNISH_LOGS)/pad_picture.log; exit 1; }
	convert $(TIGNISH_BUILD)/bond_pad.png -colors 32 runs/tignish_bond_pad.png

tignish-early: tignish-synth
	$(TIGNISH_PIN) signoff run signoff/tignish.toml --early $(TIGNISH_RESULTS)/1_2_yosys.v --out $(TIGNISH_BUILD)/early

# die outline from the partition's LEF, as the flow's configuration derives it
tignish-die:
	@python3 scripts/tignish_die.py $(TDI_CORE_VIEWS)/tdi_core.lef $(TIGNISH_PLATFORM)/lef/sg13g2_io.lef doc/bond_list.rst \
	  $(TIGNISH_PLATFORM)/lef/bondpad_70x70.lef \
	  --channel $$($(TIGNISH_ORFS) print-TIGNISH_RING_CHANNEL | sed -n 's/^TIGNISH_RING_CHANNEL: //p') \
	  --core-inset $$($(TIGNISH_ORFS) print-TIGNISH_CORE_INSET | sed -n 's/^TIGNISH_CORE_INSET: //p') --explain

# a partition that is not square, which the outline must refuse
tignish-die-bad:
	! python3 scripts/tignish_die.py tests/cases/tignish_die_not_square.lef $(TIGNISH_PLATFORM)/lef/sg13g2_io.lef \
	  doc/bond_list.rst $(TIGNISH_PLATFORM)/lef/bondpad_70x70.lef --channel 60 --core-inset 50

# The bond list and the bond pads against the final DEF. It must reject a copy of the list with two
# leads swapped, and a copy of the DEF with the first lead's bond pad moved 7 um onto its pad cell.
TIGNISH_IO_LEF = $(TIGNISH_PLATFORM)/lef/sg13g2_io.lef
TIGNISH_BOND_LEF = $(TIGNISH_PLATFORM)/lef/bondpad_70x70.lef
tignish-bond-list:
	python3 scripts/check_bond_list.py doc/bond_list.rst $(TIGNISH_IO_LEF) $(TIGNISH_BOND_LEF) $(TIGNISH_DEF)

tignish-bond-list-bad:
	! python3 scripts/check_bond_list.py tests/cases/bond_list_swapped.rst $(TIGNISH_IO_LEF) $(TIGNISH_BOND_LEF) $(TIGNISH_DEF)
	@mkdir -p $(TIGNISH_BUILD)/bond_list
	perl -pe 's/^(\s*- IO_BOND_u_pad_pix_data_0 bondpad_70x70 \+ FIXED \( )(\d+)/$$1.($$2 + 7000)/e' $(TIGNISH_DEF) \
	  > $(TIGNISH_BUILD)/bond_list/bond_pad_moved.def
	! cmp -s $(TIGNISH_DEF) $(TIGNISH_BUILD)/bond_list/bond_pad_moved.def
	! python3 scripts/check_bond_list.py doc/bond_list.rst $(TIGNISH_IO_LEF) $(TIGNISH_BOND_LEF) \
	  $(TIGNISH_BUILD)/bond_list/bond_pad_moved.def

# the partition's sign-off report against the GDS in its views and the one the top merged
TIGNISH_MERGED_KEY = $(TIGNISH_BUILD)/keys/1_synth.inputs
tignish-core-report:
	python3 scripts/tignish_core_report.py $(TDI_CORE_REPORT) $(TDI_CORE_VIEWS)/tdi_core.gds $(TIGNISH_MERGED_KEY)

tignish-core-report-bad:
	! python3 scripts/tignish_core_report.py tests/cases/tdi_core_report_other_gds.json $(TDI_CORE_VIEWS)/tdi_core.gds \
	  $(TIGNISH_MERGED_KEY)

# make signoff reads the sealed and filled GDS, and the report of the partition that it merged
signoff-top: tignish-gds tignish-core-report

# least spaces from the pad openings to Activ and to the seal ring, and a layout that breaks the first
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE names no Python with the klayout module))
tignish-pad-spaces:
	$(TIGNISH_PIN) $(KLAYOUT_PYTHON) scripts/check_pad_spaces.py $(TIGNISH_GDS)

tignish-pad-spaces-bad:
	@mkdir -p $(TIGNISH_BUILD)/pad_spaces
	$(KLAYOUT_PYTHON) tests/cases/pad_spaces_bad.py $(TIGNISH_BUILD)/pad_spaces/bad.gds
	! $(KLAYOUT_PYTHON) scripts/check_pad_spaces.py $(TIGNISH_BUILD)/pad_spaces/bad.gds > $(TIGNISH_BUILD)/pad_spaces/bad.log
	cat $(TIGNISH_BUILD)/pad_spaces/bad.log
	grep -q '^PAD SPACES FAIL' $(TIGNISH_BUILD)/pad_spaces/bad.log

tignish-tm2:
	python3 scripts/check_tm2_spacing.py $(TIGNISH_DEF)

tignish-tm2-bad:
	! python3 scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def

# the kit's antenna deck, made strict so that only a diode counts as protection
TIGNISH_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
tignish-antenna:
	@mkdir -p $(TIGNISH_BUILD)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(TIGNISH_DECKS)'|" $(TIGNISH_DECKS)/antenna.drc > $(TIGNISH_BUILD)/antenna/strict.drc
	$(TIGNISH_PIN) klayout -b -r $(TIGNISH_BUILD)/antenna/strict.drc -rd input=$(TIGNISH_GDS) -rd topcell=tignish \
	  -rd report=$(TIGNISH_BUILD)/antenna/antenna.lyrdb > $(TIGNISH_BUILD)/antenna/antenna.log 2>&1
	python3 scripts/lyrdb_summary.py $(TIGNISH_BUILD)/antenna/antenna.lyrdb

# the summary on a report with one marker, which it must reject
tignish-antenna-bad:
	@mkdir -p $(TIGNISH_BUILD)/antenna
	@printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' \
	  '<categories><category><name>ANT.a</name></category></categories>' '<cells><cell><name>tignish</name></cell></cells>' \
	  '<items><item><category>ANT.a</category><cell>tignish</cell><values><value>box: (0,0;1,1)</value></values></item></items>' \
	  '</report-database>' > $(TIGNISH_BUILD)/antenna/bad.lyrdb
	! python3 scripts/lyrdb_summary.py $(TIGNISH_BUILD)/antenna/bad.lyrdb

# Density by layer over the die, the partition and the top's own area. The
# kit's density deck gives the verdict and its own global figures.
tignish-density:
	@mkdir -p $(TIGNISH_BUILD)/density
	$(TIGNISH_PIN) klayout -b -r scripts/tignish_density.py -rd input=$(TIGNISH_GDS) -rd threads=$(TIGNISH_CORES) \
	  > $(TIGNISH_BUILD)/density/split.log 2>&1; status=$$?; grep -v -E '^(Warning|fatal)' $(TIGNISH_BUILD)/density/split.log; exit $$status

# the same with a Metal3 plate over the die, which it must report
tignish-density-bad:
	@mkdir -p $(TIGNISH_BUILD)/density
	! $(TIGNISH_PIN) klayout -b -r scripts/tignish_density.py -rd input=$(TIGNISH_GDS) -rd threads=$(TIGNISH_CORES) \
	  -rd case=tests/cases/density_metal3_plate.py > $(TIGNISH_BUILD)/density/bad.log 2>&1
	grep -q '^below or above a limit: Metal3: global' $(TIGNISH_BUILD)/density/bad.log

TIGNISH_RUN_DRC = $(TIGNISH_DECKS)/../run_drc.py
tignish-density-deck:
	@mkdir -p $(TIGNISH_BUILD)/density/deck
	$(TIGNISH_PIN) python3 $(TIGNISH_RUN_DRC) --path=$(TIGNISH_GDS) --topcell=tignish --density_only \
	  --density_thr=$(TIGNISH_CORES) --run_dir=$(TIGNISH_BUILD)/density/deck > $(TIGNISH_BUILD)/density/deck.log 2>&1 || true
	grep -h -E 'Density %' $(TIGNISH_BUILD)/density/deck/*.log | sed 's/.*: //'
	$(call deck_verdict,density table completed,$(TIGNISH_BUILD)/density/deck.log,$$(ls $(TIGNISH_BUILD)/density/deck/*.lyrdb))

# the kit's extra rule deck, which sign-off leaves out
tignish-drc-extra:
	@mkdir -p $(TIGNISH_BUILD)/drc_extra
	rm -f $(TIGNISH_BUILD)/drc_extra/maximal.lyrdb $(TIGNISH_BUILD)/drc_extra/maximal.log
	$(TIGNISH_PIN) $(call extra_rules,$(TIGNISH_GDS),tignish,$(TIGNISH_BUILD)/drc_extra,$(TIGNISH_CORES))
	$(call deck_verdict,completed in,$(TIGNISH_BUILD)/drc_extra/maximal.log,$(TIGNISH_BUILD)/drc_extra/maximal.lyrdb)

# The whole sign-off of the top takes over an hour, most of it in the decks,
# so it runs in the background with its own folder. ONLY=group,... narrows it.
comma := ,
tignish_levels = $(if $(ONLY),$(filter levels,$(subst $(comma), ,$(ONLY))),levels)
tignish-signoff: $(if $(tignish_levels),tignish-core-report)
	$(TIGNISH_PIN) signoff run signoff/tignish.toml -j $(TIGNISH_CORES) --out $(TIGNISH_BUILD)/signoff $(if $(ONLY),--only $(ONLY)) \
	  -D tdi_core_views=$(TDI_CORE_VIEWS) -D tdi_core_report=$(TDI_CORE_REPORT) \
	  -D tignish_results=$(TIGNISH_RESULTS) -D tignish_gds=$(dir $(TIGNISH_GDS)) \
	  > $(TIGNISH_LOGS)/signoff$(if $(ONLY),_$(subst $(comma),_,$(ONLY))).log 2>&1

# Flat timing of both levels, one session for each mode and corner: the top's
# final netlist and parasitics from its sign-off run, the partition's from its views.
TIGNISH_MODES = func bist shift
TIGNISH_SIGNOFF = $(TIGNISH_BUILD)/signoff
TIGNISH_FLAT = $(TIGNISH_BUILD)/flat_timing
flat_timing = mkdir -p $(1) && status=0 && for mode in $(TIGNISH_MODES); do for corner in slow fast; do \
  spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(1)/$$mode.$$corner FLAT_SDC="constraints/tignish.$$mode.sdc constraints/tignish.flat.sdc" \
  PLATFORM_DIR=$(TIGNISH_PLATFORM) FLAT_BONDPAD_LIB=flow/tignish/bondpad_70x70.lib FLAT_CORE_INSTANCE=u_core \
  FLAT_TOP_NETLIST=$(TIGNISH_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(2)/$$spef.spef \
  FLAT_CORE_NETLIST=$(TDI_CORE_VIEWS)/tdi_core.v FLAT_CORE_SPEF=$(TDI_CORE_VIEWS)/tdi_core_$$corner.spef \
  $(TIGNISH_PIN) $(PNR_SCRIPT) scripts/flat_timing.tcl > $(1)/$$mode.$$corner.log 2>&1 || status=1; \
  grep -h '^flat ' $(1)/$$mode.$$corner.log || echo "flat $$mode $$corner: no result, see $(1)/$$mode.$$corner.log"; \
  done; done; exit $$status

tignish-flat-timing:
	@$(call flat_timing,$(TIGNISH_FLAT),$(TIGNISH_SIGNOFF)/parasitics)

# the same with every capacitance of the top's parasitics made a thousand times larger, which must fail
tignish-flat-timing-bad:
	@mkdir -p $(TIGNISH_FLAT)_bad
	@for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	  sed 's/^\*C_UNIT .*/*C_UNIT 1000 PF/' $(TIGNISH_SIGNOFF)/parasitics/$$spef.spef > $(TIGNISH_FLAT)_bad/$$spef.spef; done
	@! ( $(call flat_timing,$(TIGNISH_FLAT)_bad,$(TIGNISH_FLAT)_bad) )

tignish-clean:
	rm -rf $(TIGNISH_WORK) $(TIGNISH_BUILD)/keys
