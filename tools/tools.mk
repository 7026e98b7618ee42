# Commands of the team's tools

SYNTH      ?= gatesyn
PNR_EXE    ?= /usr/local/bin/laypnr
SIMULATOR  ?= poppy

# synthesis: the script reads its settings from the environment
SYNTH_CMD = $(SYNTH) $(ROOT)/tools/synth.tcl

# layout: the flow scripts run on the router, which takes OpenROAD's Tcl
PNR_CMD = $(PNR_EXE) -no_init -threads $(THREADS) -exit
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# simulation
SIM_CMD = $(SIMULATOR) sim

# simulation of $(1) with seed $(2), in four states; gate netlists run with
# the kit's cell models, without their timing, and files without a time unit
# count in nanoseconds
sim_run = $(SIM_CMD) --top $(1) --seed $(2) --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/1ps
