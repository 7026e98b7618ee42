# Paducah-FSB: synthesis and layout of the lane quad and the top

ROOT := $(CURDIR)
export PROJECT_ROOT := $(ROOT)
include tools/tools.mk

# CI starts without build/, which is a link to a cache on the team's machines
$(shell [ -e build ] || [ -L build ] || mkdir build)

THREADS ?= 4
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

QUAD_RTL ?= rtl/quad.f
LINK_RTL ?= rtl/fsb_link.f
export QUAD_SDC ?= constraints/fsb_quad.func.sdc
export LINK_SDC ?= constraints/fsb_link.func.sdc
MACROS = fakeram_256x64 fakeregfile_128x64

# Slow corner, three thresholds
CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Cells barred everywhere: weak cells, flops without a scan twin, latches,
# and flops outside LVT
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
SYNTH_DONT_USE = $(DONT_USE) SDF*
FLOW_DONT_USE = $(DONT_USE) SDFL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*

# Content of files and settings: a stage is redone only when this changes
content_hash = $(foreach file,$(1),$(if $(wildcard $(file)),,$(error $(file) is missing)))$(shell \
  (cat $(1); echo '$(2)') | sha256sum | cut -d' ' -f1)

# Memory views of the release, once macro-list has written them
macro_libs = $(shell sed -n 's/^MACRO_LIBS = //p' build/macros/macros.mk)
macro_lefs = $(shell sed -n 's/^MACRO_LEFS = //p' build/macros/macros.mk)

# Sources named by a file list, relative to the list or to the checkout
list_files = $(foreach line,$(shell sed -e 's:[/][/].*$$::' -e 's:\#.*$$::' -e '/^[+-]/d' $(1)), \
  $(if $(wildcard $(line)),$(line),$(dir $(1))$(line)))

# $(1) stage, $(2) stamp, $(3) hash, $(4) command
define stage
	@mkdir -p $(dir $(2))
	@if [ "$(3)" = "$$(cat $(2) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(2) && $(4) && echo "$(3)" > $(2); \
	fi
endef

.PHONY: all do-synth-quad do-floorplan-quad do-abstract-quad synth-quad floorplan-quad gp-quad place-quad cts-quad route-quad eco-quad final-quad abstract-quad abstract-link do-abstract-link handoff signoff synth-link floorplan-link place-link cts-link route-link eco-link final-link \
  picture-quad picture-link model test ci ci-flow check-floorplan flow-checks-quad placed-def-quad rtl-quad early-quad early-link macro-list-quad macro-list-link clean-quad clean-link
all: place-quad place-link

# Memory views of the release, checked against the files that a level reads
macro_list = scripts/macro_list.sh $(PLATFORM_DIR) build/macros "$(MACROS)" $(1)

# Synthesis of one level: $(1) top, $(2) file list, $(3) SDC, $(4) macro libraries,
# $(5) modules kept as black boxes
define synthesize
	@mkdir -p build/$(1)/synth
	@echo "synthesis of $(1): log in build/$(1)/synth/synth.log"
	@SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT_DIR=build/$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=2 \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(4)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L SYNTH_BLACKBOXES="$(5)" \
	$(SYNTH_CMD) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@scripts/cell_counts.py build/$(1)/synth/$(1).v $(1) | tee build/$(1)/synth/counts.txt
endef

# Layout flow of one level, from the level's design config
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ROOT)/build/$(1) NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# ---- fsb_quad

QUAD = build/fsb_quad
QUAD_RESULTS = $(QUAD)/results/asap7/fsb_quad/base
QUAD_SDC_FILES = $(QUAD_SDC) $(filter-out $(QUAD_SDC) %.shift.sdc,$(wildcard constraints/fsb_quad.*))
QUAD_FLOORPLAN_FILES = flow/fsb_quad/config.mk flow/fsb_quad/floorplan.tcl flow/fsb_quad/pins.tcl \
  flow/fsb_quad/macros.tcl flow/fsb_quad/pdn.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl
QUAD_PLACE_FILES = flow/fsb_quad/config.mk flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
  flow/common/place_report.tcl

macro-list-quad:
	@$(call macro_list,$(QUAD_RTL) $(wildcard constraints/fsb_quad.*) flow/fsb_quad/config.mk)

synth-quad: macro-list-quad
	$(call stage,synthesis of fsb_quad,$(QUAD)/stamps/synth, \
	  $(call content_hash,$(QUAD_RTL) $(call list_files,$(QUAD_RTL)) $(QUAD_SDC_FILES) tools/synth.tcl \
	  build/macros/macros.mk,$(CELL_LIBS) $(SYNTH_DONT_USE)),$(MAKE) --no-print-directory do-synth-quad)

do-synth-quad:
	$(call synthesize,fsb_quad,$(QUAD_RTL),$(QUAD_SDC),$(macro_libs))

floorplan-quad: synth-quad
	$(call stage,floorplan of fsb_quad,$(QUAD)/stamps/floorplan, \
	  $(call content_hash,$(QUAD)/stamps/synth $(QUAD_FLOORPLAN_FILES) $(QUAD_SDC_FILES),$(FLOW_DONT_USE)), \
	  $(MAKE) --no-print-directory do-floorplan-quad)

do-floorplan-quad:
	mkdir -p $(QUAD_RESULTS)
	cp $(QUAD)/synth/fsb_quad.v $(QUAD_RESULTS)/1_2_yosys.v
	cp $(QUAD_SDC) $(QUAD_RESULTS)/1_2_yosys.sdc
	$(call flow,fsb_quad) do-1_synth do-floorplan

# Global placement alone, for CI
gp-quad: floorplan-quad
	$(call stage,global placement of fsb_quad,$(QUAD)/stamps/gp, \
	  $(call content_hash,$(QUAD)/stamps/floorplan $(QUAD_PLACE_FILES)), \
	  $(call flow,fsb_quad) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-quad: floorplan-quad
	$(call stage,placement of fsb_quad,$(QUAD)/stamps/place, \
	  $(call content_hash,$(QUAD)/stamps/floorplan $(QUAD_PLACE_FILES)), \
	  $(call flow,fsb_quad) do-place)
	@sed -n '1,12p' $(QUAD)/reports/asap7/fsb_quad/base/3_place_timing.rpt

# Clock tree of the quad, ahead of routing
QUAD_CTS_FILES = flow/fsb_quad/clock.tcl flow/fsb_quad/post_cts.tcl flow/common/post_cts.tcl flow/common/scan_restitch.tcl

cts-quad: place-quad
	$(call stage,clock tree of fsb_quad,$(QUAD)/stamps/cts, \
	  $(call content_hash,$(QUAD)/stamps/place $(QUAD_CTS_FILES)), \
	  $(call flow,fsb_quad) do-cts)
	@cat $(QUAD)/reports/asap7/fsb_quad/base/4_clock_tree.rpt

# Global and detailed routing, antenna repair and filler cells
route-quad: cts-quad
	$(call stage,routing of fsb_quad,$(QUAD)/stamps/route, \
	  $(call content_hash,$(QUAD)/stamps/cts), \
	  $(call flow,fsb_quad) do-route)

# ECO on the routed database: what routing left of setup, hold and slew
# misses, with the start written for the frozen comparison. The flow's run
# target hides the script's exit status, so the stage passes only when the
# script has written its database and its report's last line.
define eco
rm -f $(2)/5_route.odb $(3)/5_4_eco.rpt && \
	  $(call flow,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null && \
	  test -s $(2)/5_route.odb && tail -1 $(3)/5_4_eco.rpt | grep -q -E '^(end|nothing to repair)'
endef

eco-quad: route-quad
	$(call stage,ECO of fsb_quad,$(QUAD)/stamps/eco, \
	  $(call content_hash,$(QUAD)/stamps/route flow/common/eco.tcl), \
	  $(call eco,fsb_quad,$(QUAD_RESULTS),$(QUAD)/reports/asap7/fsb_quad/base))
	@cat $(QUAD)/reports/asap7/fsb_quad/base/5_4_eco.rpt

# Extraction, timing at each corner, the GDS and the DEF for sign-off
final-quad: eco-quad
	$(call stage,final views of fsb_quad,$(QUAD)/stamps/final, \
	  $(call content_hash,$(QUAD)/stamps/eco flow/common/final_timing.tcl), \
	  $(call flow,fsb_quad) do-finish do-gds)
	@head -4 $(QUAD)/reports/asap7/fsb_quad/base/6_timing.rpt

# LEF and a timing view for each corner of the routed quad, for the top. Each
# view is written in a session of its own, since with several corners loaded
# every view gets the slow clock-to-output. The views' SDC has no driving
# cells, which would count into every arc of the model.
QUAD_VIEW_LIBS_slow = $(CELL_LIBS)
QUAD_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(CELL_LIBS))
QUAD_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS))

abstract-quad: final-quad
	$(call stage,abstract of fsb_quad,$(QUAD)/stamps/abstract, \
	  $(call content_hash,$(QUAD)/stamps/final flow/common/abstract.tcl), \
	  $(MAKE) --no-print-directory do-abstract-quad)

do-abstract-quad:
	@mkdir -p $(QUAD)/abstract
	@grep -v set_driving_cell $(QUAD_RESULTS)/6_final.sdc > $(QUAD)/abstract/fsb_quad.sdc
	@for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(QUAD_VIEW_LIBS_slow)" ;; \
	    typical) libs="$(QUAD_VIEW_LIBS_typical)" ;; \
	    fast) libs="$(QUAD_VIEW_LIBS_fast)" ;; \
	  esac; \
	  ABSTRACT_DB=$(QUAD_RESULTS)/6_final.odb ABSTRACT_SDC=$(QUAD)/abstract/fsb_quad.sdc \
	  ABSTRACT_SPEF=$(QUAD_RESULTS)/6_final.spef ABSTRACT_CORNER=$$corner \
	  ABSTRACT_LIBS="$$libs $(macro_libs)" ABSTRACT_DIR=$(QUAD)/abstract \
	  $(PNR_CMD) flow/common/abstract.tcl > $(QUAD)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail $(QUAD)/abstract/abstract_$$corner.log; exit 1; }; \
	done
	@cp $(QUAD)/abstract/fsb_quad_slow.lib $(QUAD)/abstract/fsb_quad.lib

# ---- fsb_link

LINK = build/fsb_link
LINK_RESULTS = $(LINK)/results/asap7/fsb_link/base
LINK_SDC_FILES = $(LINK_SDC) $(filter-out $(LINK_SDC) %.shift.sdc,$(wildcard constraints/fsb_link.*))
LINK_FLOORPLAN_FILES = flow/fsb_link/config.mk flow/fsb_link/floorplan.tcl flow/fsb_link/pins.tcl \
  flow/fsb_link/pdn.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl
LINK_PLACE_FILES = flow/fsb_link/config.mk flow/fsb_link/phy_ports.tcl flow/common/scan_stitch.tcl tools/repair_settings.tcl \
  flow/common/place_repair.tcl flow/common/place_report.tcl

macro-list-link:
	@$(call macro_list,$(LINK_RTL) $(wildcard constraints/fsb_link.*) flow/fsb_link/config.mk)

synth-link: abstract-quad macro-list-link
	$(call stage,synthesis of fsb_link,$(LINK)/stamps/synth, \
	  $(call content_hash,$(LINK_RTL) $(call list_files,$(LINK_RTL)) $(LINK_SDC_FILES) tools/synth.tcl \
	  build/macros/macros.mk $(QUAD)/stamps/abstract,$(CELL_LIBS) $(SYNTH_DONT_USE)),$(MAKE) --no-print-directory do-synth-link)

do-synth-link:
	$(call synthesize,fsb_link,$(LINK_RTL),$(LINK_SDC),$(QUAD)/abstract/fsb_quad.lib $(macro_libs),fsb_quad)

floorplan-link: synth-link
	$(call stage,floorplan of fsb_link,$(LINK)/stamps/floorplan, \
	  $(call content_hash,$(LINK)/stamps/synth $(LINK_FLOORPLAN_FILES) $(LINK_SDC_FILES),$(FLOW_DONT_USE)), \
	  $(MAKE) --no-print-directory do-floorplan-link)

do-floorplan-link:
	mkdir -p $(LINK_RESULTS)
	cp $(LINK)/synth/fsb_link.v $(LINK_RESULTS)/1_2_yosys.v
	cp $(LINK_SDC) $(LINK_RESULTS)/1_2_yosys.sdc
	$(call flow,fsb_link) do-1_synth do-floorplan

place-link: floorplan-link
	$(call stage,placement of fsb_link,$(LINK)/stamps/place, \
	  $(call content_hash,$(LINK)/stamps/floorplan $(LINK_PLACE_FILES)), \
	  $(call flow,fsb_link) do-place)
	@sed -n '1,12p' $(LINK)/reports/asap7/fsb_link/base/3_place_timing.rpt

# Clock trees of the top, balanced against the quads' insertion delay
LINK_CTS_FILES = flow/fsb_link/clock.tcl flow/fsb_link/post_cts.tcl flow/common/clock.tcl flow/common/post_cts.tcl \
  flow/common/scan_restitch.tcl

cts-link: place-link
	$(call stage,clock tree of fsb_link,$(LINK)/stamps/cts, \
	  $(call content_hash,$(LINK)/stamps/place $(LINK_CTS_FILES)), \
	  $(call flow,fsb_link) do-cts)
	@cat $(LINK)/reports/asap7/fsb_link/base/4_clock_tree.rpt

# Global and detailed routing and filler cells
route-link: cts-link
	$(call stage,routing of fsb_link,$(LINK)/stamps/route, \
	  $(call content_hash,$(LINK)/stamps/cts flow/fsb_link/post_grt.tcl), \
	  $(call flow,fsb_link) do-route)

eco-link: route-link
	$(call stage,ECO of fsb_link,$(LINK)/stamps/eco, \
	  $(call content_hash,$(LINK)/stamps/route flow/common/eco.tcl), \
	  $(call eco,fsb_link,$(LINK_RESULTS),$(LINK)/reports/asap7/fsb_link/base))
	@cat $(LINK)/reports/asap7/fsb_link/base/5_4_eco.rpt

# Extraction, timing at each corner, the GDS with the quads' merged in, the
# DEF for sign-off and the picture
final-link: eco-link
	$(call stage,final views of fsb_link,$(LINK)/stamps/final, \
	  $(call content_hash,$(LINK)/stamps/eco $(QUAD)/stamps/abstract flow/fsb_link/layer_rc.tcl \
	  flow/common/final_timing.tcl), \
	  $(call flow,fsb_link) do-finish do-gds)
	@head -4 $(LINK)/reports/asap7/fsb_link/base/6_timing.rpt
	@rm -f $(LINK)/picture.log
	$(call picture,fsb_link,$(LINK_RESULTS)/6_final.def,$(QUAD)/abstract/fsb_quad.lef,0.4,$(LINK)/fsb_link.png)

clean-link:
	rm -rf $(LINK)

# Routed top's LEF and one corner's timing view a session, as for the quad
LINK_VIEW_LIBS_slow = $(CELL_LIBS) $(QUAD)/abstract/fsb_quad_slow.lib
LINK_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(CELL_LIBS)) $(QUAD)/abstract/fsb_quad_typical.lib
LINK_VIEW_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(QUAD)/abstract/fsb_quad_fast.lib

abstract-link: final-link
	$(call stage,abstract of fsb_link,$(LINK)/stamps/abstract, \
	  $(call content_hash,$(LINK)/stamps/final flow/common/abstract.tcl), \
	  $(MAKE) --no-print-directory do-abstract-link)

do-abstract-link:
	@mkdir -p $(LINK)/abstract
	@grep -v set_driving_cell $(LINK_RESULTS)/6_final.sdc > $(LINK)/abstract/fsb_link.sdc
	@for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(LINK_VIEW_LIBS_slow)" ;; \
	    typical) libs="$(LINK_VIEW_LIBS_typical)" ;; \
	    fast) libs="$(LINK_VIEW_LIBS_fast)" ;; \
	  esac; \
	  ABSTRACT_DB=$(LINK_RESULTS)/6_final.odb ABSTRACT_SDC=$(LINK)/abstract/fsb_link.sdc \
	  ABSTRACT_SPEF=$(LINK_RESULTS)/6_final.spef ABSTRACT_CORNER=$$corner \
	  ABSTRACT_LIBS="$$libs $(macro_libs)" ABSTRACT_DIR=$(LINK)/abstract \
	  $(PNR_CMD) flow/common/abstract.tcl > $(LINK)/abstract/abstract_$$corner.log 2>&1 \
	    || { tail $(LINK)/abstract/abstract_$$corner.log; exit 1; }; \
	done

# ---- hand-off views of both levels: GDS, LEF, Liberty by corner, netlist,
# SPEF and each mode's constraints written out whole, and their manifest

HANDOFF = build/handoff

# $(1) level, $(2) results folder, $(3) abstract folder, $(4) slow-corner libraries
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) build/$(1)/handoff
	@cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	@cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	@cp $(3)/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	@for corner in slow typical fast; do cp $(3)/$(1)_$$corner.lib $(HANDOFF)/$(1)/; done
	@for mode in func shift; do \
	  VIEW_LIBS="$(4) $(macro_libs)" VIEW_NETLIST=$(2)/6_final.v VIEW_TOP=$(1) \
	  VIEW_SPEF=$(2)/6_final.spef VIEW_SDC=constraints/$(1).$$mode.sdc \
	  VIEW_OUT=$(HANDOFF)/$(1)/$(1).$$mode.sdc \
	  $(PNR_CMD) flow/common/write_sdc.tcl > build/$(1)/handoff/sdc_$$mode.log 2>&1 \
	    || { tail build/$(1)/handoff/sdc_$$mode.log; exit 1; }; \
	done
	@ls $(HANDOFF)/$(1)
endef

# The manifest's copy in doc/ is committed with each hand-off
handoff: abstract-quad abstract-link
	$(call handoff_level,fsb_quad,$(QUAD_RESULTS),$(QUAD)/abstract,$(CELL_LIBS))
	$(call handoff_level,fsb_link,$(LINK_RESULTS),$(LINK)/abstract,$(CELL_LIBS) $(QUAD)/abstract/fsb_quad_slow.lib)
	@scripts/handoff_manifest.py --handoff $(HANDOFF) --build build \
	  --csv $(HANDOFF)/manifest.csv --rst doc/handoff_manifest.rst

# ---- sign-off of every level from this checkout under the release bars, then
# the project's own checks. Every step runs, and any failure fails the whole. SIGNOFF_ARGS can
# add --record, and SIGNOFF_THREADS gives the sign-off more cores than the flow's pinned count.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(THREADS)

signoff: handoff
	@failed=0; \
	signoff run signoff/fsb_quad.toml -j $(SIGNOFF_THREADS) --release $(SIGNOFF_ARGS) --out build/signoff/fsb_quad_full || failed=1; \
	signoff run signoff/fsb_link.toml -j $(SIGNOFF_THREADS) --release $(SIGNOFF_ARGS) --out build/signoff/fsb_link_full || failed=1; \
	for check in scan-shift-quad scan-shift-link four-state metrics; do \
	  $(MAKE) --no-print-directory $$check || { failed=1; echo "signoff: failed: $$check"; }; \
	done; \
	test $$failed -eq 0

# ---- checks

# The flow checks judge the database that CI's flow ends on
flow-checks-quad: gp-quad
	@FLOW_CHECK_DB=$(QUAD_RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=$(QUAD_SDC) \
	  FLOW_CHECK_LIBS="$(CELL_LIBS) $(macro_libs)" $(PNR_CMD) flow/common/flow_checks.tcl

# Early sign-off of constraints and taps: the quad on its placed DEF, the top
# on its synthesized netlist
QUAD_PLACED_DEF = $(QUAD)/fsb_quad_placed.def

placed-def-quad: place-quad
	@DEF_FROM=$(QUAD_RESULTS)/3_place.odb DEF_TO=$(QUAD_PLACED_DEF) \
	  $(PNR_CMD) flow/common/write_def.tcl > $(QUAD)/placed_def.log 2>&1

early-quad: placed-def-quad
	signoff run signoff/fsb_quad.toml -j $(THREADS) --early $(QUAD_PLACED_DEF) --out build/signoff/ci_quad_early

# The sign-off's own comparison of the placed, scan-stitched quad with its
# RTL: a proof, with random cycles where the proof is incomplete
rtl-quad: placed-def-quad
	signoff run signoff/fsb_quad.toml -j $(THREADS) -D layout_def=$(QUAD_PLACED_DEF) --only rtl \
	  --out build/signoff/ci_quad_rtl

early-link: synth-link
	signoff run signoff/fsb_link.toml -j $(THREADS) --early $(LINK)/synth/fsb_link.v --out build/signoff/ci_link_early

# $(1) level, $(2) placed database, $(3) its SDC, $(4) libraries
check_floorplan = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(4)" \
  CHECK_NETLIST=build/$(1)/synth/$(1).v CHECK_CONFIG=flow/$(1)/config.mk \
  $(PNR_CMD) scripts/check_floorplan.tcl

# The top is held to its targets once it has been placed
check-floorplan: place-quad
	@$(call check_floorplan,fsb_quad,$(QUAD_RESULTS)/3_place.odb,$(QUAD_RESULTS)/2_floorplan.sdc,$(CELL_LIBS) $(macro_libs))
	@if [ -f $(LINK)/stamps/place ]; then \
	  $(call check_floorplan,fsb_link,$(LINK_RESULTS)/3_place.odb,$(LINK_RESULTS)/2_floorplan.sdc, \
	    $(CELL_LIBS) $(QUAD)/abstract/fsb_quad.lib $(macro_libs)); \
	fi

ci-flow: flow-checks-quad check-floorplan

# Continuous integration: every step runs, and any failure fails the whole.
# The checks of the sources (bench, coverage, mutants) need no layout, so
# they run beside the flow's steps, each with THREADS threads.
CI_FLOW_STEPS = \
  "$(MAKE) --no-print-directory flow-checks-quad" \
  "$(MAKE) --no-print-directory early-quad" \
  "$(MAKE) --no-print-directory rtl-quad" \
  "$(MAKE) --no-print-directory early-link" \
  "$(MAKE) --no-print-directory check-floorplan"
CI_SOURCE_STEP = signoff run signoff/fsb_link.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_link

ci:
	@mkdir -p build/ci
	@( $(CI_SOURCE_STEP) > build/ci/sources.log 2>&1; echo $$? > build/ci/sources.status ) & \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "ci: $$step"; \
	  if eval "$$step"; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: failed: $$step"; \
	  fi; \
	done; \
	wait; \
	echo "ci: $(CI_SOURCE_STEP)"; \
	tail -n 25 build/ci/sources.log; \
	if [ "$$(cat build/ci/sources.status 2>/dev/null)" = 0 ]; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	  echo "ci: failed: $(CI_SOURCE_STEP)"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- pictures

OPENROAD ?= openroad
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) level, $(2) DEF, $(3) further LEFs, $(4) um per pixel, $(5) picture
define picture
	@PICTURE_LEFS="$(CELL_LEFS) $(3)" PICTURE_DEF=$(2) PICTURE_PNG=$(5) PICTURE_RESOLUTION=$(4) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/picture.tcl >> build/$(1)/picture.log 2>&1
	@echo "picture in $(5)"
endef

# The routed quad
picture-quad: final-quad
	@rm -f $(QUAD)/picture.log
	$(call picture,fsb_quad,$(QUAD_RESULTS)/6_final.def,$(macro_lefs),0.05,$(QUAD)/fsb_quad.png)

# The placed top
picture-link: place-link
	@DEF_FROM=$(LINK_RESULTS)/3_place.odb DEF_TO=$(LINK)/fsb_link_placed.def \
	  $(PNR_CMD) flow/common/write_def.tcl > $(LINK)/picture.log 2>&1
	$(call picture,fsb_link,$(LINK)/fsb_link_placed.def,$(QUAD)/abstract/fsb_quad.lef,0.4,$(LINK)/fsb_link_placed.png)

# ---- other parts of the project

model:
	$(MAKE) -C model model

test:
	tb/run.sh

clean-quad:
	rm -rf $(QUAD)

# Own checks that the sign-off command does not make
include checks.mk
include metrics.mk

# Tables and reports for the documents
include doc.mk
