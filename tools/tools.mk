SYNTH_TOOL = gatesyn
PNR_TOOL_EXE = laypnr
EQUIV_TOOL = eqcheck

# synthesis of the partition
SYNTH_TDI_CORE_SCRIPT = tools/synth_tdi_core.tcl
SYNTH_TDI_CORE = $(SYNTH_TOOL) $(SYNTH_TDI_CORE_SCRIPT)

# the flow's steps run on the router, which takes OpenROAD's commands and variables
ORFS_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(PNR_TOOL_EXE)) PNR_TOOL=laypnr

# own scripts on a saved layout: laypnr -exit SCRIPT
PNR_SCRIPT = $(PNR_TOOL_EXE) -exit

# equivalence of the placed netlist against the RTL
EQUIV_REFERENCE = $(SYNTH_TOOL) ref
EQUIV_CHECK = $(EQUIV_TOOL) --config
EQUIV_JOB = tools/equiv_tdi_core.yaml

# simulation
include tools/sim.mk
