export DESIGN_NAME = mqe
export DESIGN_NICKNAME = mqe8
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SHARED_DIR := $(FLOW_DIR)../

# libraries, with the hardened chain walker's abstract and timing models
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_VIEWS_DIR)/mqe_chain_walker.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_DIR)/mqe_chain_walker_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS_DIR)/mqe_chain_walker_ff.lib
export ADDITIONAL_GDS = $(BLOCK_GDS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

export SDC_FILE = $(FLOW_SDC)
export POST_SYNTH_TCL = $(SHARED_DIR)synth_reports.tcl

# floorplan
# The core holds the first synthesis at 62% utilization, each block counted at its whole footprint, and the die
# is 3:2 (Plinth-MQE specification, Eight-lane derivative), on whole sites and rows.
export DIE_AREA = 0 0 437.778 291.87
export CORE_AREA = 2.16 2.16 435.618 289.71
export PRE_FLOORPLAN_TCL = $(SHARED_DIR)floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(SHARED_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 3.6
export MACRO_ROWS_HALO_Y = 0.54
# density cap of the open corner east of the north row in global placement (%)
export NORTH_CORNER_DENSITY = 20
export DISPATCH_FACE_KEEPOUT = 14.04
export DISPATCH_OPEN_DENSITY = 40
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_post.tcl
# clearance above the blocks' north edges that the top's straps keep, for access to the blocks' pins (um)
export BLOCK_PIN_CLEARANCE = 2.16
export PDN_STACK_ROWS = 2

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_ports.tcl
# output registers farther than this from their pin are moved beside it before legalisation (um)
export PORT_REGISTER_REACH = 40
export SPARE_PITCH = 40
export SPARE_BAND_PITCH = 20
export SPARE_MACRO_CLEARANCE = 6
# The spare grid and the global route's band regions find a row's edge from the macros within this distance of
# the core's edge and of each other (um). The north row's macros stand 1.5 to 2.1 um below the core's top at 8
# lanes, which the released 1 um missed: the band then reached over the north row (run d11).
export ROW_EDGE_REACH = 2.5
export PRE_DETAIL_PLACE_TCL = $(SHARED_DIR)place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_DIR)place_reports.tcl
export STAGE_CHAIN_MACROS =
export LOOP_MACROS = u_pool/g_bank*.u_sram/u_macro

# clock tree
export PRE_CTS_TCL = $(SHARED_DIR)cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export MACRO_HOLD_MARGIN = 5
export POST_CTS_TCL = $(SHARED_DIR)cts_post.tcl
# setup and slew repair after hold repair use buffers, not the delay cells that hold repair may use
export DELAY_CELLS_AFTER_HOLD = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SHARED_DIR)grt_pre.tcl
export GRT_M6_ADJUSTMENT = 0.0
export GRT_BAND_M6_ADJUSTMENT = 0.15
export GRT_BAND_INSET = 0.6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_post.tcl
export ROUTED_PORT_REFERENCE = 1
# no repair rounds on the routed top until its placement closes: each round routes the whole top again
export ROUTED_REPAIR_ROUNDS = 0

# final report
export PRE_FINAL_REPORT_TCL = $(SHARED_DIR)final_pre.tcl
