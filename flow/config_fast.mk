# the fast grade (1.2 GHz) takes the standard grade's settings, and its period from MQE_GRADE
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The fast grade's patch stands on the frame walker's pool-read paths, where its LVT spares and their wires cost
# about 30 ps more than the base's cells (run s11's first base: setup -61.4 ps once patched, -9.6 ps after the
# tap and load buffers), and the walk loop came out of routing with 48.6 ps and then 37.7 ps, near the
# specification's 40. Both are repaired with their margins in reserve: 30 ps on the patch's registers, and
# the specification's 40 ps on the walk loop's banks.
export ECO_RESERVE_UNCERTAINTY = 60
export LOOP_RESERVE_UNCERTAINTY = 70

# The fast grade's repairs took the buffer off rst_n, which sign-off's port check needs (run s11c), so the
# resets' own nets are kept out of every repair of its base.
export PORT_NETS_HELD = rst_n reg_rst_n
