# Commands of the team's tools

SYNTH      ?= gatesyn
PNR_EXE    ?= /usr/local/bin/laypnr
SIMULATOR  ?= poppy
EQUIV      ?= eqcheck

# synthesis: the script reads its settings from the environment
SYNTH_CMD = $(SYNTH) $(ROOT)/tools/synth.tcl

# layout: the flow scripts run on the router, which takes OpenROAD's Tcl
PNR_CMD = $(PNR_EXE) -no_init -threads $(THREADS) -exit
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# simulation
SIM_CMD = $(SIMULATOR) sim
