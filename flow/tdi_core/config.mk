TDI_CORE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TDI_CORE_FLOW)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = tdi_core
export DESIGN_NICKNAME = tdi_core
export PLATFORM = ihp-sg13g2

# synthesis is run beforehand; the flow starts from its netlist
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/tdi_core/synth/tdi_core.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tdi_core.func.sdc

# libraries, with the SRAM views at both corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
# the outline that 52% starting utilization gave at 32 lags, kept so that the chip's
# floorplan and pad ring stay as they are; the core snaps to (4.32, 7.56) and (1939.68, 1939.14)
export DIE_AREA = 0 0 1943.985 1943.985
export CORE_AREA = 4 4 1939.985 1939.985
export MAKE_TRACKS = $(TDI_CORE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TDI_CORE_FLOW)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(TDI_CORE_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(TDI_CORE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(TDI_CORE_FLOW)/rows.tcl
export PDN_TCL = $(TDI_CORE_FLOW)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(TDI_CORE_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# scan chains are stitched on the first global placement once the pins stand, and the east cluster is
# fixed, before the second global placement
export PRE_GLOBAL_PLACE_TCL = $(TDI_CORE_FLOW)/place_pre.tcl
export SCAN_CHAINS_TCL = $(TDI_CORE_FLOW)/scan_chains.tcl
export EAST_CLUSTER_TCL = $(TDI_CORE_FLOW)/out_cluster.tcl
export POST_GLOBAL_PLACE_TCL = $(TDI_CORE_FLOW)/port_buffers.tcl
# delay of the out_clk lag chain at the slow corner, from the specification's section Forwarded clock budget
export OUT_CLK_LAG_TCL = $(TDI_CORE_FLOW)/out_clk_lag.tcl
export OUT_CLK_CHAIN_NS = 4.4

# repair and clock tree
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(TDI_CORE_FLOW)/cts_pre.tcl
export CLOCK_TREE_TOP_TCL = $(TDI_CORE_FLOW)/clock_htree.tcl
export POST_CTS_TCL = $(TDI_CORE_FLOW)/cts_post.tcl
# lead of each SRAM's clock over the mean of its capture flops, from the specification's section SRAM read budget
export SRAM_CLOCK_LEAD = 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export TDI_CORE_SDC = $(PROJECT_DIR)/constraints/tdi_core.func.sdc
export SKIP_REPORT_METRICS = 1

# routing and finish: fill cells only, since decap cells break rule M1.b
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(TDI_CORE_FLOW)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
