# Lane quad partition

export DESIGN_NAME     = fsb_quad
export DESIGN_NICKNAME = fsb_quad
export PLATFORM        = asap7

# Synthesis runs ahead of the flow, which starts from its netlist
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fsb_quad/synth/fsb_quad.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/$(QUAD_SDC)

# Libraries: slow corner, three thresholds, flops in LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
include $(PROJECT_ROOT)/build/macros/macros.mk
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Core fixed at RTL freeze: 54% utilization of the frozen netlist, height
# twice the width; a netlist that would fill more than 60% stops the flow
export CORE_WIDTH             = 54.00
export CORE_HEIGHT            = 108.00
export CORE_MAX_UTILIZATION   = 0.60
export CORE_MARGIN            = 1.08
export PRE_FLOORPLAN_TCL      = $(PROJECT_ROOT)/flow/fsb_quad/floorplan.tcl
export FOOTPRINT_TCL          = $(PROJECT_ROOT)/flow/fsb_quad/pins.tcl
export MACRO_PLACEMENT_TCL    = $(PROJECT_ROOT)/flow/fsb_quad/macros.tcl
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 0.54
export MACRO_PIN_KEEPOUT      = 2.16
export TAPCELL_TCL            = $(PROJECT_ROOT)/flow/common/tapcell.tcl
export PDN_TCL                = $(PROJECT_ROOT)/flow/fsb_quad/pdn.tcl

# Routing layers: the top owns M7 and above
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan: swap after the floorplan, stitch after global placement
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS           = link_clk:0 link_clk:1 link_clk:2 rx_clk:3
export SCAN_EXCLUDE          = *_sync.*
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
# After the tree each chain is ordered again by clock-tree leaf. A leaf's
# flops more than this many places apart in the placed order stay apart.
export SCAN_LEAF_GAP         = 100

# Placement
export PLACE_DENSITY          = 0.64
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_report.tcl

# Corners: setup at the slow one, hold at both. The memories have only a
# typical view, which the SDC derates by 10%.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 8

# Clock tree: LVT buffers like the flops, gates under the clock pin, repair
# after the SDC is read again. With a bound of 40 ps the builder left 47 ps;
# 30 keeps the port registers within 30 ps of the mean arrival. Gates are
# never copied.
export CTS_ARGS               = -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  -max_skew 30 -no_gate_clones
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/fsb_quad/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/fsb_quad/post_cts.tcl

# Routing: clocks from M4 up, antenna repair after each router
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final: timing with the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# ECO on the routed database: hold is repaired to zero slack, since the SDC's
# uncertainty already holds the specification's 8 ps
export ECO_HOLD_MARGIN = 0
