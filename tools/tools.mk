SYNTH_TOOL = gatesyn
PNR_TOOL_EXE = laypnr
EQUIV_TOOL = eqcheck

# synthesis of the partition
SYNTH_TDI_CORE_SCRIPT = tools/synth_tdi_core.tcl
SYNTH_TDI_CORE = $(SYNTH_TOOL) $(SYNTH_TDI_CORE_SCRIPT)

# the flow's steps run on the router, which takes OpenROAD's commands and variables
ORFS_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(PNR_TOOL_EXE)) PNR_TOOL=laypnr "CTS_ARGS=$(LAYPNR_CTS_ARGS)"

# laypnr's tree builder copies clock muxes to split their loads, and the copies then sit at different
# depths of the SPI tree; leaves stay at eight sinks, the kit's fanout limit
# Unasked, laypnr keeps the tree to the smallest buffer's family (CTS-0934) and warns of 33% more
# latency (CTS-0946). The list and a buf_16 root took the core tree from 11 to 9 levels and its mean
# insertion from 2.19 to 1.88 ns at the tree stage.
LAYPNR_CTS_ARGS = -sink_clustering_size 8 -no_gate_clones -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# own scripts on a saved layout: laypnr -exit SCRIPT
PNR_SCRIPT = $(PNR_TOOL_EXE) -exit

# equivalence of the placed netlist against the RTL
EQUIV_REFERENCE = $(SYNTH_TOOL) ref
EQUIV_CHECK = $(EQUIV_TOOL) --config
EQUIV_JOB = tools/equiv_tdi_core.yaml

# simulation
include tools/sim.mk
