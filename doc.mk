# Tables and reports of the routed levels for the documents
#
# DOC_BUILD may name another build folder to read the layouts from.

DOC_BUILD ?= build
DOC_QUAD_RESULTS = $(DOC_BUILD)/fsb_quad/results/asap7/fsb_quad/base
DOC_LINK_RESULTS = $(DOC_BUILD)/fsb_link/results/asap7/fsb_link/base
DOC_QUAD_LEF = $(DOC_BUILD)/fsb_quad/abstract/fsb_quad.lef
DOC_QUAD_SIGNOFF = $(DOC_BUILD)/signoff/fsb_quad_full
DOC_GENERATED = doc/generated
DOC_REPORTS = build/doc

.PHONY: doc-tables macro-table pin-table macro-paths power-table

doc-tables: macro-table pin-table power-table

# Every memory macro of the top, placed through its quad
macro-table: macro-list-quad
	@mkdir -p $(DOC_REPORTS)
	@MACRO_TABLE_LEFS="$(CELL_LEFS) $(macro_lefs) $(DOC_QUAD_LEF)" \
	  MACRO_TABLE_QUAD_DEF=$(DOC_QUAD_RESULTS)/6_final.def MACRO_TABLE_TOP_DEF=$(DOC_LINK_RESULTS)/6_final.def \
	  MACRO_TABLE_OUT=$(DOC_GENERATED)/macro_table.rst \
	  $(PNR_CMD) scripts/macro_table.tcl > $(DOC_REPORTS)/macro_table.log 2>&1; \
	  status=$$?; grep '^macro_table:' $(DOC_REPORTS)/macro_table.log; \
	  [ $$status = 0 ] || tail -2 $(DOC_REPORTS)/macro_table.log; exit $$status

# The top's pins by edge, in full and by group
pin-table:
	@mkdir -p $(DOC_REPORTS)
	@PIN_TABLE_LEFS="$(CELL_LEFS) $(DOC_QUAD_LEF)" PIN_TABLE_DEF=$(DOC_LINK_RESULTS)/6_final.def \
	  PIN_TABLE_FULL=$(DOC_GENERATED)/fsb_link_pins.rst PIN_TABLE_GROUPS=$(DOC_GENERATED)/fsb_link_pin_groups.rst \
	  $(PNR_CMD) scripts/pin_table.tcl > $(DOC_REPORTS)/pin_table.log 2>&1; \
	  status=$$?; grep '^pin_table:' $(DOC_REPORTS)/pin_table.log; \
	  [ $$status = 0 ] || tail -2 $(DOC_REPORTS)/pin_table.log; exit $$status

# Paths into and out of the quad's memories, on the quad's sign-off netlist
# and parasitics, setup at the slow corner and hold at the fast one.
# $(1) corner, $(2) its name in the libraries and parasitics
define macro_paths
	MACRO_PATHS_LIBS="$(call metrics_libs,$(2)) $(METRICS_MACRO_LIBS)" \
	  MACRO_PATHS_NETLIST=$(DOC_QUAD_SIGNOFF)/layout/final.v MACRO_PATHS_TOP=fsb_quad \
	  MACRO_PATHS_SDC=constraints/fsb_quad.func.sdc MACRO_PATHS_SPEF=$(DOC_QUAD_SIGNOFF)/parasitics/$(2).spef \
	  MACRO_PATHS_CORNER=$(1) MACRO_PATHS_SHAPES="$(MACROS)" MACRO_PATHS_OUT=$(DOC_REPORTS)/macro_paths.$(1).rpt \
	  timeout 1800 sta -no_init -threads $(THREADS) -exit scripts/macro_paths.tcl > $(DOC_REPORTS)/macro_paths.$(1).log 2>&1; \
	grep '^macro_paths:' $(DOC_REPORTS)/macro_paths.$(1).log; \
	grep -q '^macro_paths: done$$' $(DOC_REPORTS)/macro_paths.$(1).log
endef

macro-paths:
	@$(call run_is_current,$(DOC_QUAD_SIGNOFF),$(DOC_QUAD_RESULTS)/6_final.def)
	@mkdir -p $(DOC_REPORTS)
	@$(call macro_paths,slow,SS)
	@$(call macro_paths,fast,FF)

# Power by level from the idle-to-load check's last run
power-table:
	@python3 scripts/power_table.py $(DOC_BUILD)/metrics/power -o $(DOC_GENERATED)/power_table.rst
