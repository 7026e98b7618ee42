# Link layer top

export DESIGN_NAME     = fsb_link
export DESIGN_NICKNAME = fsb_link
export PLATFORM        = asap7

# Synthesis runs ahead of the flow, which starts from its netlist
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fsb_link/synth/fsb_link.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/$(LINK_SDC)

# Libraries: slow corner, three thresholds, flops in LVT; the quads by the
# views of the routed quad
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
include $(PROJECT_ROOT)/build/macros/macros.mk
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/build/fsb_quad/abstract/fsb_quad.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/fsb_quad/abstract/fsb_quad.lib $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/fsb_quad/results/asap7/fsb_quad/base/6_final.gds

# Floorplan: core fixed at RTL freeze
export CORE_WIDTH            = 479.52
export CORE_HEIGHT           = 179.28
export TOP_CHANNEL           = 4.32
export TOP_BAND_UTILIZATION  = 0.5
export TOP_BAND_MAX_UTILIZATION = 0.55
export TOP_GATHER_PINS       = rx_crc_partial rx_share_valid rx_share_payload rx_read_valid train_found \
                               train_mark train_ready train_end rx_share:0-11 rx_share:124-127 \
                               tx_data:0-11 tx_data:60-63
export CORE_MARGIN           = 2.16
# Eight rows under the quads hold the PHY ports' buffers; the rows' halo
# below each quad takes the rest of the band.
export TOP_PORT_BAND         = 3.24
export PRE_FLOORPLAN_TCL     = $(PROJECT_ROOT)/flow/fsb_link/floorplan.tcl
export FOOTPRINT_TCL         = $(PROJECT_ROOT)/flow/fsb_link/pins.tcl
# Rows end half a channel from each quad, so that the channels hold no cells:
# a cell there would sit up to 110 um below the band it joins.
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08
export TAPCELL_TCL           = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL               = $(PROJECT_ROOT)/flow/fsb_link/pdn.tcl

# Routing layers: signals up to M7, M8 and M9 for power
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan: the top's own chains; the quads' chains pass through
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = link_clk:32 link_clk:33 link_clk:34 link_clk:35 link_clk:36 link_clk:37 \
                               link_clk:38 link_clk:39 apb_clk:40
export SCAN_EXCLUDE          = *_sync.*
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
# After the tree each chain is ordered again by clock-tree leaf. A leaf's
# flops more than this many places apart in the placed order stay apart,
# since the chain passes such a leaf twice.
export SCAN_LEAF_GAP         = 100

# Corners: setup at the slow one, hold at both, the quads by each corner's view
QUAD_VIEWS = $(PROJECT_ROOT)/build/fsb_quad/abstract
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(QUAD_VIEWS)/fsb_quad_slow.lib $(MACRO_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(QUAD_VIEWS)/fsb_quad_fast.lib $(MACRO_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 6 ps past the SDC's uncertainty. No end that the last
# repair left under 16 ps lost more than 5.5 ps from global route to the
# extracted layout, and the worst of them sit on the short APB tree.
export HOLD_SLACK_MARGIN  = 6
export SKIP_REPORT_METRICS = 1

# Placement
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_ROOT)/flow/fsb_link/phy_ports.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The rx store's entry-table select, 800 OA332 cells of nine pins each, packs
# twice the pins of its neighbours at the foot of the band, and the placer
# never swells cells by pin count. Aiming its routability at 90% of the
# tracks spreads that cluster.
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9
# The router's own repair settings (tools/) go in ahead of the first repair
export PRE_RESIZE_TCL         = $(PROJECT_ROOT)/tools/repair_settings.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_report.tcl

# Clock tree: LVT buffers like the flops, from the south-edge pin to the
# top's registers and gates and the quads' link_clk pins, which it balances
# by the quads' insertion delay. Gates are never copied. Only the root's nets
# get double spacing, since the band is short of tracks along the row.
# The skew limit is 50 ps because the builder keeps about 60 ps back for
# legalizing and routing. Under a limit of 30 ps it padded the branches above
# the gates with chains of buffers, which run at idle as well.
export CTS_ARGS               = -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  -max_skew 50 -no_gate_clones -apply_ndr root_only
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/fsb_link/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/fsb_link/post_cts.tcl

# Global route: the scan enable tree and the APB reset's port buffer are
# repaired after the stock repairs
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/fsb_link/post_grt.tcl

# Final: M8 and M9 get the extraction rules' resistance, then timing with
# the extracted parasitics at each corner
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/fsb_link/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# ECO on the routed database: hold is repaired to zero slack, since the SDC's
# uncertainty already holds the specification's 8 ps
export ECO_HOLD_MARGIN = 0
