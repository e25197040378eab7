# Sourced by flow/views_liberty.tcl (VIEWS_LIBERTY_HOOK in tools.mk) before laypnr writes a Liberty model.
# laypnr times the inputs of one gate that carry the same signal as switching together and adds a delay for
# it: 7.4 ps on AO33x2 u_read_arbiter/_2495_, on the worst path from host_rd_ready at SS, which made the
# models' setup of that port up to 5.2 ps longer than the block's own timing. The sign-off command's timer,
# OpenSTA, times such inputs one by one, and so are the models timed.
set_joint_inputs 0
