# Scan shift, four-state and comparison checks, which sign-off does not make

CHECKS = build/checks
CHECK_MODELS = $(foreach macro,$(MACROS),models/$(macro).v)
CHECK_SEED ?= 1

# A netlist copy to check instead of the one written from the layout
SCAN_QUAD_NETLIST ?=
SCAN_LINK_NETLIST ?=
FOUR_STATE_RTL ?= $(LINK_RTL)

.PHONY: scan-shift-quad scan-shift-link four-state compare-quad

# Netlist of a saved layout stage: $(1) database, $(2) netlist
check_netlist = test -f $(1) || { echo "$(1) is missing"; exit 1; }; \
  mkdir -p $(dir $(2)) && NETLIST_FROM=$(1) NETLIST_TO=$(2) $(PNR_CMD) flow/common/write_netlist.tcl \
  > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

QUAD_CHECK_NETLIST = $(or $(SCAN_QUAD_NETLIST),$(CHECKS)/netlists/fsb_quad.v)
LINK_CHECK_NETLIST = $(or $(SCAN_LINK_NETLIST),$(CHECKS)/netlists/fsb_link.v)

# The top's routed netlist, or its placed one until it is routed
link_check_netlist = if [ -f $(LINK_RESULTS)/6_final.odb ]; then \
    $(call check_netlist,$(LINK_RESULTS)/6_final.odb,$(CHECKS)/netlists/fsb_link.v); \
  else \
    echo "fsb_link is not routed yet: its placed netlist stands in"; \
    $(call check_netlist,$(LINK_RESULTS)/3_place.odb,$(CHECKS)/netlists/fsb_link.v); \
  fi

scan-shift-quad:
	@$(if $(SCAN_QUAD_NETLIST),true,$(call check_netlist,$(QUAD_RESULTS)/6_final.odb,$(QUAD_CHECK_NETLIST)))
	@python3 scripts/scan_shift.py --netlist $(QUAD_CHECK_NETLIST) --top fsb_quad --clocks link_clk rx_clk \
	  --models $(CHECK_MODELS) --platform $(PLATFORM_DIR) --out $(CHECKS)/scan_quad --seed $(CHECK_SEED) \
	  --sim "$(call sim_run,scan_shift_tb,$(CHECK_SEED))"

# The top with each quad as the quad's routed netlist
scan-shift-link:
	@$(if $(SCAN_QUAD_NETLIST),true,$(call check_netlist,$(QUAD_RESULTS)/6_final.odb,$(QUAD_CHECK_NETLIST)))
	@$(if $(SCAN_LINK_NETLIST),true,$(link_check_netlist))
	@python3 scripts/scan_shift.py --netlist $(LINK_CHECK_NETLIST) --netlist $(QUAD_CHECK_NETLIST) --top fsb_link \
	  --clocks link_clk $(foreach q,0 1 2 3 4 5 6 7,rx_clk_$(q)) apb_clk \
	  --models $(CHECK_MODELS) --platform $(PLATFORM_DIR) --out $(CHECKS)/scan_link --seed $(CHECK_SEED) \
	  --sim "$(call sim_run,scan_shift_tb,$(CHECK_SEED))"

# The top's RTL with the PHY looped back, the quad's routed netlist, and the
# top's netlist with the quads' netlists. All three run, and any failing fails
# the target.
four-state:
	@status=0; \
	python3 scripts/four_state.py --bench tests/four_state/link_four_state_tb.sv --lists $(FOUR_STATE_RTL) \
	  --sources $(CHECK_MODELS) --platform $(PLATFORM_DIR) --out $(CHECKS)/four_state/rtl \
	  --sim "$(call sim_run,link_four_state_tb,$(CHECK_SEED))" || status=1; \
	{ $(if $(SCAN_QUAD_NETLIST),true,$(call check_netlist,$(QUAD_RESULTS)/6_final.odb,$(QUAD_CHECK_NETLIST))); } && \
	python3 scripts/four_state.py --bench tests/four_state/quad_four_state_tb.sv \
	  --sources $(CHECK_MODELS) $(QUAD_CHECK_NETLIST) --platform $(PLATFORM_DIR) --out $(CHECKS)/four_state/quad \
	  --sim "$(call sim_run,quad_four_state_tb,$(CHECK_SEED))" || status=1; \
	{ $(if $(SCAN_LINK_NETLIST),true,$(link_check_netlist)); } && \
	python3 scripts/four_state.py --bench tests/four_state/link_four_state_tb.sv \
	  --sources $(CHECK_MODELS) $(LINK_CHECK_NETLIST) $(QUAD_CHECK_NETLIST) --platform $(PLATFORM_DIR) \
	  --out $(CHECKS)/four_state/link_netlist --sim "$(call sim_run,link_four_state_tb,$(CHECK_SEED))" || status=1; \
	exit $$status

# The quad's RTL against that of an earlier commit, cycle by cycle on the same
# random stimulus. COMPARE_RTL may name a modified copy's file list.
COMPARE_COMMIT ?= 204dd72
COMPARE_CYCLES ?= 200000
COMPARE_SEED ?= 1
COMPARE_RTL ?= rtl/quad.f

compare-quad:
	@tests/compare/compare.sh $(COMPARE_COMMIT) build/compare/seed$(COMPARE_SEED) $(COMPARE_CYCLES) $(COMPARE_RTL) \
	  "$(call sim_run,quad_compare_tb,$(COMPARE_SEED))"
