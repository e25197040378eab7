export DESIGN_NAME = mqe_chain_walker
export DESIGN_NICKNAME = mqe_chain_walker
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
SHARED_DIR := $(FLOW_DIR)../

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

export SDC_FILE = $(FLOW_SDC)

# floorplan
# One chain pair wide, its banks at the south edge and the walker logic in a strip on the north edge, which
# faces the top's band. The strip's depth comes from the block's cells (Plinth-MQE specification, Eight-lane
# derivative).
export DIE_AREA = 0 0 41.58 125.28
export CORE_AREA = 0.54 0.54 41.04 124.74
export PRE_FLOORPLAN_TCL = $(SHARED_DIR)floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(SHARED_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PDN_STACK_ROWS = 2

# pins, all on the north edge
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(SHARED_DIR)scan_stitch.tcl
export SCAN_CHAINS = 3
export SPARE_PITCH = 20
export SPARE_BAND_PITCH = 20
export SPARE_MACRO_CLEARANCE = 3
export SPARE_ALL_CELLS = 1
export PRE_DETAIL_PLACE_TCL = $(SHARED_DIR)place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_DIR)place_reports.tcl
export STAGE_POOL_MACROS =
export STAGE_CHAIN_MACROS = u_even/u_macro u_odd/u_macro
export LOOP_MACROS = u_even/u_macro u_odd/u_macro

# clock tree
export PRE_CTS_TCL = $(SHARED_DIR)cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export MACRO_HOLD_MARGIN = 5
export POST_CTS_TCL = $(SHARED_DIR)cts_post.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SHARED_DIR)grt_repair.tcl
export ROUTED_PORT_REFERENCE = 1

# final report
export PRE_FINAL_REPORT_TCL = $(SHARED_DIR)final_pre.tcl
