export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# design
export DESIGN_NAME = tignish
export DESIGN_NICKNAME = tignish
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tignish.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tignish.func.sdc

# hardened partition, from its own build
export TDI_CORE_VIEWS ?= $(PROJECT_ROOT)/build/tdi_core/abstract
export ADDITIONAL_LEFS = $(TDI_CORE_VIEWS)/tdi_core.lef
export ADDITIONAL_GDS = $(TDI_CORE_VIEWS)/tdi_core.gds
export ADDITIONAL_SLOW_LIBS = $(TDI_CORE_VIEWS)/tdi_core_slow.lib
export ADDITIONAL_TYP_LIBS = $(TDI_CORE_VIEWS)/tdi_core_typ.lib
export ADDITIONAL_FAST_LIBS = $(TDI_CORE_VIEWS)/tdi_core_fast.lib

# synthesis
# Pad cells would otherwise be taken as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export CORNERS = slow fast

# floorplan
# The square die follows the partition's LEF, unless the 25 pad slots of an
# edge need more. The bond pads stand off their pad cells, and the band of bond
# pads and seal ring follows from the kit's recommended pad clearances. The
# core begins 50 um inside the pads, so the core ring fills the channel outside
# it and 10 um of rows surround the partition.
export TIGNISH_BOND_LIST = $(PROJECT_ROOT)/doc/bond_list.rst
export TIGNISH_RING_CHANNEL = 60
TIGNISH_CORE_INSET = 50
TIGNISH_OUTLINE := $(shell python3 $(PROJECT_ROOT)/scripts/tignish_die.py $(TDI_CORE_VIEWS)/tdi_core.lef \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_io.lef $(TIGNISH_BOND_LIST) \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/bondpad_70x70.lef \
  --channel $(TIGNISH_RING_CHANNEL) --core-inset $(TIGNISH_CORE_INSET))
ifneq ($(words $(TIGNISH_OUTLINE)),7)
  $(error no die outline from $(TDI_CORE_VIEWS)/tdi_core.lef, see scripts/tignish_die.py)
endif
export DIE_AREA = 0 0 $(word 1,$(TIGNISH_OUTLINE)) $(word 1,$(TIGNISH_OUTLINE))
export CORE_AREA = $(word 2,$(TIGNISH_OUTLINE)) $(word 2,$(TIGNISH_OUTLINE)) $(word 3,$(TIGNISH_OUTLINE)) $(word 3,$(TIGNISH_OUTLINE))
export TIGNISH_SLOT_PITCH = $(word 4,$(TIGNISH_OUTLINE))
export TIGNISH_FIRST_SLOT = $(word 5,$(TIGNISH_OUTLINE))
export TIGNISH_RING_OFFSET = $(word 6,$(TIGNISH_OUTLINE))
export TIGNISH_BOND_GAP = $(word 7,$(TIGNISH_OUTLINE))
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tignish/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/tignish/place_core.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tignish/rows.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tignish/tracks.tcl
# The stock 40 um halo would not fit the 10 um core margin around the partition.
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(PROJECT_ROOT)/flow/tignish/pdn.tcl

# placement
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree and repair
# The top has no registers and its nets run from pad to partition pin, so the
# only repair after placement is that of the pad nets once the antenna cells
# are in, in the global routing hook.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/tignish/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tignish/antennas.tcl
# plain fill cells only, decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report
# The bridges between bond pads and pad cells are drawn once the router is done.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/tignish/bond_bridges.tcl
