# Own checks of the targets that sign-off does not measure
#
# Each target fails when its limit is missed or when it cannot run.

METRICS = build/metrics
METRICS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
METRICS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
METRICS_QUAD = build/fsb_quad/results/asap7/fsb_quad/base
METRICS_LINK = build/fsb_link/results/asap7/fsb_link/base

# Levels as sign-off read them: the quad's netlist and extracted parasitics
# from its sign-off run, the top's from its routed database
QUAD_SIGNOFF_RUN ?= build/signoff/fsb_quad_full
QUAD_NETLIST ?= $(QUAD_SIGNOFF_RUN)/layout/final.v
QUAD_SPEF_slow ?= $(QUAD_SIGNOFF_RUN)/parasitics/SS.spef
QUAD_SPEF_typical ?= $(QUAD_SIGNOFF_RUN)/parasitics/TT.spef
QUAD_SPEF_fast ?= $(QUAD_SIGNOFF_RUN)/parasitics/FF.spef
LINK_NETLIST ?= $(METRICS_LINK)/6_final.v
LINK_SPEF_slow ?= $(METRICS_LINK)/6_final.spef
LINK_SPEF_typical ?= $(METRICS_LINK)/6_final.spef
LINK_SPEF_fast ?= $(METRICS_LINK)/6_final.spef

# A sign-off run serves only while it was made from the current layout
run_is_current = grep -q "$$(sha256sum $(2) | cut -d' ' -f1)" $(1)/report.json 2>/dev/null \
  || { echo "$(1) was not made from the current $(2)"; exit 1; }

metrics_libs = $(foreach vt,RVT LVT SLVT, \
  $(METRICS_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(METRICS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(METRICS_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(METRICS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(METRICS_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
METRICS_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(METRICS_NLDM)/$(macro).lib)

.PHONY: metrics metrics-power metrics-power-parts metrics-vt metrics-outline metrics-ir metrics-flat-timing \
  metrics-clock check-liberty-quad

# Idle-to-load standard-cell power
metrics-power:
	@$(call run_is_current,$(QUAD_SIGNOFF_RUN),$(METRICS_QUAD)/6_final.def)
	@mkdir -p $(METRICS)
	@POWER_QUAD_NETLIST=$(QUAD_NETLIST) POWER_QUAD_SPEF=$(QUAD_SPEF_typical) \
	  POWER_LINK_NETLIST=$(LINK_NETLIST) POWER_LINK_SPEF=$(LINK_SPEF_typical) \
	  POWER_CELL_LIBS="$(call metrics_libs,TT)" POWER_MACRO_LIBS="$(METRICS_MACRO_LIBS)" \
	  POWER_MACRO_NAMES="fakeram_256x64 fakeregfile_128x64" \
	  POWER_MACRO_MODELS="models/fakeram_256x64.v models/fakeregfile_128x64.v" \
	  POWER_RTL_LIST=rtl/fsb_link.f POWER_BENCH_LIST=tb/fsb_link_tb.f \
	  POWER_QUAD_SDC=constraints/fsb_quad.func.sdc POWER_LINK_SDC=constraints/fsb_link.func.sdc \
	  POWER_LIMIT_PCT=18 THREADS=$(THREADS) \
	  scripts/power_ratio.sh $(METRICS)/power > $(METRICS)/power.log 2>&1; \
	  status=$$?; cat $(METRICS)/power.log; exit $$status

# Power of the quads and the top by part in each activity window, from
# the activity that metrics-power left and the same netlists and parasitics
POWER_ACTIVITY ?= $(METRICS)/power
POWER_PARTS ?= $(METRICS)/power_parts
POWER_WINDOWS ?= idle idle_after load

metrics-power-parts:
	@test -f $(LINK_NETLIST) || { echo "the top is not routed: $(LINK_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_PARTS)
	@POWER_LIBS="$(call metrics_libs,TT) $(METRICS_MACRO_LIBS)" POWER_NETLISTS="$(QUAD_NETLIST) $(LINK_NETLIST)" \
	  POWER_TOP=fsb_link POWER_SDC=constraints/fsb_link.func.sdc POWER_SCOPES=all=power_ratio_top/bench/dut \
	  POWER_SPEFS="=$(LINK_SPEF_typical) $(foreach q,0 1 2 3 4 5 6 7,u_quad$(q)=$(QUAD_SPEF_typical))" \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_WINDOWS="$(POWER_WINDOWS)" POWER_PARTS_OUT=$(POWER_PARTS) \
	  timeout 3600 sta -no_init -exit scripts/power_parts.tcl > $(POWER_PARTS)/sta.log 2>&1; \
	  grep -q '^power_parts: done$$' $(POWER_PARTS)/sta.log || { tail -5 $(POWER_PARTS)/sta.log; exit 1; }
	@python3 scripts/power_parts.py --cells $(POWER_PARTS) --windows $(POWER_WINDOWS) \
	  --quad-netlist $(QUAD_NETLIST) --top-netlist $(LINK_NETLIST) \
	  --macros fakeram_256x64 fakeregfile_128x64 -o $(POWER_PARTS)/parts.tsv

# SLVT share of each level, latest netlist first
metrics-vt:
	@mkdir -p $(METRICS)
	@scripts/vt_share.py --limit-pct 35 --level fsb_quad=$(METRICS_QUAD)/6_final.v,build/fsb_quad/synth/fsb_quad.v \
	  --level fsb_link=$(METRICS_LINK)/6_final.v,build/fsb_link/fsb_link_placed.def,build/fsb_link/synth/fsb_link.v \
	  > $(METRICS)/vt.log 2>&1; \
	  status=$$?; cat $(METRICS)/vt.log; exit $$status

# Quad outline and utilization
metrics-outline:
	@mkdir -p $(METRICS)
	@scripts/outline.py --command "$(PNR_CMD)" --floorplan $(METRICS_QUAD)/2_floorplan.odb \
	  --final $(METRICS_QUAD)/6_final.odb --netlist build/fsb_quad/synth/fsb_quad.v \
	  --utilization-pct 54 --aspect 2 > $(METRICS)/outline.log 2>&1; \
	  status=$$?; cat $(METRICS)/outline.log; exit $$status

# IR drop of each level against its share of 3%
metrics-ir:
	@mkdir -p $(METRICS)
	@scripts/ir_split.py --budget-pct 3 --share fsb_link=2 --share fsb_quad=1 \
	  --layout fsb_link=$(METRICS_LINK)/6_final.def --layout fsb_quad=$(METRICS_QUAD)/6_final.def \
	  > $(METRICS)/ir.log 2>&1; \
	  status=$$?; cat $(METRICS)/ir.log; exit $$status

# Flat timing of the top with the eight quads
metrics-flat-timing:
	@$(call run_is_current,$(QUAD_SIGNOFF_RUN),$(METRICS_QUAD)/6_final.def)
	@mkdir -p $(METRICS)
	@FLAT_QUAD_NETLIST=$(QUAD_NETLIST) FLAT_LINK_NETLIST=$(LINK_NETLIST) \
	  FLAT_QUAD_SPEF_slow=$(QUAD_SPEF_slow) FLAT_QUAD_SPEF_fast=$(QUAD_SPEF_fast) \
	  FLAT_LINK_SPEF_slow=$(LINK_SPEF_slow) FLAT_LINK_SPEF_fast=$(LINK_SPEF_fast) \
	  FLAT_LIBS_slow="$(call metrics_libs,SS)" FLAT_LIBS_fast="$(call metrics_libs,FF)" \
	  FLAT_MACRO_LIBS="$(METRICS_MACRO_LIBS)" FLAT_MODES="func shift" THREADS=$(THREADS) \
	  scripts/flat_timing.sh $(METRICS)/flat_timing > $(METRICS)/flat_timing.log 2>&1; \
	  status=$$?; cat $(METRICS)/flat_timing.log; exit $$status

# Clock insertion delay and skew, flat, at both corners
metrics-clock:
	@$(call run_is_current,$(QUAD_SIGNOFF_RUN),$(METRICS_QUAD)/6_final.def)
	@mkdir -p $(METRICS)
	@CLOCK_QUAD_NETLIST=$(QUAD_NETLIST) CLOCK_LINK_NETLIST=$(LINK_NETLIST) \
	  CLOCK_QUAD_SPEF_slow=$(QUAD_SPEF_slow) CLOCK_QUAD_SPEF_fast=$(QUAD_SPEF_fast) \
	  CLOCK_LINK_SPEF_slow=$(LINK_SPEF_slow) CLOCK_LINK_SPEF_fast=$(LINK_SPEF_fast) \
	  CLOCK_LIBS_slow="$(call metrics_libs,SS)" CLOCK_LIBS_fast="$(call metrics_libs,FF)" \
	  CLOCK_MACRO_LIBS="$(METRICS_MACRO_LIBS)" CLOCK_MACROS="fakeram_256x64 fakeregfile_128x64" \
	  CLOCK_SDC=constraints/fsb_link.func.sdc CLOCK_CLOCKS="link_clk $(foreach quad,0 1 2 3 4 5 6 7,rx_clk_$(quad))" \
	  THREADS=$(THREADS) scripts/clock_insertion.sh $(METRICS)/clock > $(METRICS)/clock.log 2>&1; \
	  status=$$?; cat $(METRICS)/clock.log; exit $$status

# The quad's timing views against the routed quad, a sample of arcs per port
# group at each corner, with the parasitics that the views were written from
LIBERTY_CORNERS = slow typical fast
liberty_corner_libs = $(call metrics_libs,$(word $(1),SS TT FF)) $(METRICS_MACRO_LIBS)

check-liberty-quad:
	@mkdir -p $(METRICS)
	@LIBERTY_CORNERS="$(LIBERTY_CORNERS)" LIBERTY_TOP=fsb_quad LIBERTY_NETLIST=$(METRICS_QUAD)/6_final.v \
	  LIBERTY_SDC=build/fsb_quad/abstract/fsb_quad.sdc \
	  $(foreach corner,$(LIBERTY_CORNERS),LIBERTY_VIEW_$(corner)=$(or $(LIBERTY_VIEW_$(corner)),build/fsb_quad/abstract/fsb_quad_$(corner).lib) \
	    LIBERTY_SPEF_$(corner)=$(or $(LIBERTY_SPEF_$(corner)),$(METRICS_QUAD)/6_final.spef)) \
	  LIBERTY_LIBS_slow="$(call liberty_corner_libs,1)" LIBERTY_LIBS_typical="$(call liberty_corner_libs,2)" \
	  LIBERTY_LIBS_fast="$(call liberty_corner_libs,3)" LIBERTY_PER_GROUP=4 LIBERTY_TOLERANCE_PCT=1 LIBERTY_TOLERANCE_PS=0.5 \
	  THREADS=$(THREADS) scripts/liberty_check.sh $(METRICS)/liberty_quad > $(METRICS)/liberty_quad.log 2>&1; \
	  status=$$?; cat $(METRICS)/liberty_quad.log; exit $$status

METRICS_TARGETS = metrics-power metrics-vt metrics-outline metrics-ir metrics-flat-timing metrics-clock \
  check-liberty-quad

# Every check runs, and any failure fails the whole
metrics:
	@passed=0; failed=0; \
	for target in $(METRICS_TARGETS); do \
	  if $(MAKE) --no-print-directory -f $(METRICS_MAKEFILE) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "metrics: failed: $$target"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
