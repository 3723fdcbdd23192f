TIGNISH_CORES ?= 4
TIGNISH_WORK ?= $(CURDIR)/build/tignish/flow
TIGNISH_RESULTS = $(TIGNISH_WORK)/results/ihp-sg13g2/tignish/base
TDI_CORE_VIEWS ?= $(CURDIR)/build/tdi_core/abstract
TIGNISH_FLOW = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tignish/config.mk \
  WORK_HOME=$(TIGNISH_WORK) NUM_CORES=$(TIGNISH_CORES) TDI_CORE_VIEWS=$(TDI_CORE_VIEWS) $(ORFS_TOOL_VARS)
TIGNISH_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(TDI_CORE_VIEWS)/tdi_core.lef

.PHONY: tignish-synth tignish-floorplan tignish-place tignish-picture tignish-early tignish-tm2 tignish-clean

tignish-synth:
	$(TIGNISH_FLOW) synth

tignish-floorplan: tignish-synth
	$(TIGNISH_FLOW) floorplan

tignish-place: tignish-floorplan
	$(TIGNISH_FLOW) place
	$(TIGNISH_FLOW) 3_place.odb.def

tignish-picture: tignish-place
	QT_QPA_PLATFORM=offscreen TIGNISH_LEFS="$(TIGNISH_LEFS)" TIGNISH_DEF=$(TIGNISH_RESULTS)/3_place.odb.def \
	  TIGNISH_PICTURE=$(CURDIR)/runs/tignish_placed.png openroad -no_init -exit $(CURDIR)/flow/tignish/picture.tcl

tignish-early: tignish-synth
	$(PIN) signoff run signoff/tignish.toml --early $(TIGNISH_RESULTS)/1_2_yosys.v

tignish-tm2: tignish-place
	python3 scripts/check_tm2_spacing.py $(TIGNISH_RESULTS)/3_place.odb.def

tignish-clean:
	rm -rf $(TIGNISH_WORK)
