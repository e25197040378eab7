export DESIGN_NAME = mqe
export DESIGN_NICKNAME = mqe
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform's list is replaced: DFFHQx4 has no scan twin, and scan flops and clock gates may be resized
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# synthesis runs as a step of its own, and the caller gives SYNTH_NETLIST_FILES and FLOW_SDC
export SDC_FILE = $(FLOW_SDC)
export POST_SYNTH_TCL = $(FLOW_DIR)synth_reports.tcl

# floorplan
# The die is the frozen outline. The core is the last one that 62% utilization gave, on whole sites
# and rows, so that rows, macro rows and pin stretches stay where they were.
export DIE_AREA = 0 0 334.04 224.14
export CORE_AREA = 2.16 2.16 331.776 221.67
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 3.6
export MACRO_ROWS_HALO_Y = 0.54
# depth of the soft keep-out in front of the dispatch FIFO pins (um), and the density cap east of it (%).
# The dispatch FIFO writers and the hold cells of the FIFO inputs gather at the FIFO pin face, where M3 ran one
# track over at 7.02 um.
export DISPATCH_FACE_KEEPOUT = 14.04
export DISPATCH_OPEN_DENSITY = 40
export PDN_TCL = $(FLOW_DIR)pdn.tcl
# cuts a level in each M5 to M8 via stack. Two leave M6 one more track under each M8 strap, where the reply
# unit's wires across the south row ran one track over with three.
export PDN_STACK_ROWS = 2

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
# spare clusters: grid pitch over the core and in the band between the macro rows (um)
export SPARE_PITCH = 40
export SPARE_BAND_PITCH = 20
# room kept between a cluster's anchor and every macro (um): more than half the widest channel between macros
# (10.8 um in the east column), so that no cluster stands in a channel or at its mouth
export SPARE_MACRO_CLEARANCE = 6
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
# inputs that sign-off holds by case analysis, which need no port buffer of their own (flow/port_buffers.tcl)
export PORT_BUFFER_SKIP = test_mode scan_en
# ports whose own nets are kept out of every repair of the base (flow/port_buffers.tcl)
export PORT_NETS_HELD =
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_reports.tcl

# clock tree, with shared branches for the loops' banks first and timing repair in POST_CTS_TCL
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read hold at FF 1.1 ps on a FIFO write data pin and 2.6 ps on a back-end input, against a flow
# margin of 5 ps. The macro inputs get 5 ps more, and every end 1 ps more.
export HOLD_SLACK_MARGIN = 6
# registers whose inputs the ECO revision's patch changes, and the walk loop's banks, repaired against
# ECO_RESERVE_UNCERTAINTY and LOOP_RESERVE_UNCERTAINTY ps of setup uncertainty in every setup repair of the base
# (flow/eco_reserve.tcl; 0: the constraints' 30 ps)
export ECO_RESERVE_REGISTERS = g_lane*.u_frame/data_end_if_flag* g_lane*.u_frame/out_queue?0?* \
	g_lane*.u_chain/data_end_if_flag* g_lane*.u_chain/out_queue?0?* g_lane*.u_chain/out_queue?166?*
export ECO_RESERVE_UNCERTAINTY = 0
export LOOP_RESERVE_UNCERTAINTY = 0
# hold margin of the macro input pins on top of HOLD_SLACK_MARGIN, in ps
export MACRO_HOLD_MARGIN = 5
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl

# global route, with the flow's own repair replaced by POST_GLOBAL_ROUTE_TCL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_pre.tcl
# M6 reserve over the macros, and in the band between the macro rows. No cell pin lies under M6 over the
# macros, and the band regions start one gcell inside the rows' edges, where M6 ran one track over at the
# tracking table's channel mouth. With 15% of M6 kept in the band the route ended without overflow, where
# 25% left two tracks.
export GRT_M6_ADJUSTMENT = 0.0
export GRT_BAND_M6_ADJUSTMENT = 0.15
# gcells kept out of the band regions at each row's edge (um)
export GRT_BAND_INSET = 0.6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_repair.tcl

# Repair on the routed database sets the port delays again on the routed tree. Against the tree's reference of
# the clock tree stage, the route check read the back-end inputs' hold 4.8 ps below the repair's margin.
export ROUTED_PORT_REFERENCE = 1
# slew kept below each limit on the routed database, in percent of the limit
export ROUTED_SLEW_MARGIN = 5

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl
