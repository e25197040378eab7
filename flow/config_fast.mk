# the fast grade (1.2 GHz): the standard grade's settings, and these on top
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# power grid
# Two cuts a level in the M5 to M8 stacks leave M6 one more track under each M8 strap, where the reply unit's
# wires across the south row ran one track over.
export PDN_STACK_ROWS = 2

# floorplan
# The dispatch FIFO writers and the hold cells of the FIFO inputs gather at the FIFO pin face, where M3 ran one
# track over. A keep-out twice as deep gives the face's wires room.
export DISPATCH_FACE_KEEPOUT = 14.04

# clock tree and hold repair
# At the first layout of this grade sign-off read hold at FF 1.1 ps on a FIFO write data pin and 2.6 ps on a
# back-end input, against the flow's margin of 5 ps. The macro inputs get 5 ps more, and every end 1 ps more.
export HOLD_SLACK_MARGIN = 6
export MACRO_HOLD_MARGIN = 5

# global route
# No cell pin lies under M6 over the macros, and the band regions start one gcell inside the rows' edges, where
# M6 ran one track over at the tracking table's channel mouth. With 15% of M6 kept in the band the route ended
# without overflow, where 25% left two tracks.
export GRT_M6_ADJUSTMENT = 0.0
export GRT_BAND_M6_ADJUSTMENT = 0.15
export GRT_BAND_INSET = 0.6

# repair on the routed database
# The port delays follow the routed tree: against the tree's reference of the clock tree stage, the route check
# read the back-end inputs' hold 4.8 ps below the repair's margin.
export ROUTED_PORT_REFERENCE = 1
