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
export CORE_START_UTILIZATION = 0.54
export CORE_ASPECT            = 2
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

# Placement
export PLACE_DENSITY          = 0.64
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_report.tcl

# Clock tree: LVT buffers like the flops, repair after the SDC is read again
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
