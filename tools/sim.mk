SIM_TOOL = poppy
SIM_THREADS ?= 2

# four-state run of a testbench: $(call sim_run,FILE_LIST,TOP,DEFINES,PLUSARGS)
sim_run = $(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(addprefix +define+,$(3)) $(4)

# netlist run on the kit's cell models, timing checks off, delays from an SDF at SCOPE:
# $(call sim_netlist,FILE_LIST,TOP,DEFINES,PLUSARGS,SCOPE,SDF)
sim_netlist = $(call sim_run,$(1),$(2),$(3),$(4)) -notimingchecks -sdf max:$(5)=$(6)

# the simulator's line on what the SDF reached
SIM_SDF_SUMMARY = ^\[sdf\]
