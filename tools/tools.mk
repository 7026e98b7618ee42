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

# simulation of $(1) with seed $(2), in four states; gate netlists run with
# the kit's cell models, without their timing, and files without a time unit
# count in nanoseconds
sim_run = $(SIM_CMD) --top $(1) --seed $(2) --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/1ps

# equivalence: a flat reference of the RTL, and a job that compares the
# netlist in FOLDER/in/netlist.v with it. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs one below. Only its exit code 0 is a pass.
# $(1) folder, $(2) top, $(3) RTL files, $(4) libraries, $(5) black boxes,
# $(6) outputs that the netlist copy lacks, $(7) inputs held low, $(8) clocks
define equiv_check
folder=$$(realpath $(1)) && \
$(SYNTH) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
  $(foreach port,$(6),--remove-port $(port)) -o $$folder/in/reference.v --findings $$folder/findings.txt \
  $(3) > $$folder/reference.log 2>&1 || { tail -5 $$folder/reference.log; exit 1; }; \
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$(for lib in $(4); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(foreach clock,$(8),'$(clock)',)]" | sed 's/,]/]/'; \
  echo "control_rule: off"; \
  echo "constants: {$(foreach input,$(7),$(input): 0,)}" | sed 's/,}/}/'; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
} > $$folder/job.yaml && \
cd $$folder && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
grep -m1 'Verdict' $$folder/equiv.log | sed 's/.*Verdict/equivalence of $(2): verdict/'; \
exit $$status
endef
