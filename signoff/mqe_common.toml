# shared by both grades and both revisions

# about 80,000 cells and 27 macros in one level, so every tool gets twice its usual time
patience = 2

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-stage synchronizer of its own domain"

# register port to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/toggle$*", "u_regs/counter_request$*", "u_regs/reg_running$*"]
reason = "the settings toggle, the counter request and the register side's running flag are levels, each taken by an mqe_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/shadow_control*", "u_regs/shadow_ring*", "u_regs/counter_select*"]
reason = "held in reg_clk while the core takes them: the copy at a change of the synchronized toggle, which the register side holds until the settled toggle returns, and at the core's first edge out of a reset in which it claimed the copy, which the register side holds from the synchronized claim until it falls (the claim is made at the reset's first edge, at least 15 clk cycles before the take, and holds the copy after at most two reg_clk periods); the counter select on the synchronized counter request"

# core to register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/settled$*", "u_regs/retake$*", "u_regs/counter_ack$*", "u_regs/core_running$*"]
reason = "the settled toggle, the core's claim on the held copy, the counter acknowledge and the core running flag are levels, each taken by an mqe_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/counter_hold*"]
reason = "held from the acknowledge until the request falls, and taken into the read data only after the synchronized acknowledge"

# reserved bits that the engine ignores
[[allow]]
what = "unread_input"
names = ["host_post_data[10]", "host_post_data[11]", "host_post_data[12]", "host_post_data[13]",
         "host_post_data[14]", "host_post_data[15]", "host_post_data[16]", "host_post_data[17]",
         "host_post_data[18]", "host_post_data[19]", "host_post_data[20]", "host_post_data[21]",
         "host_post_data[22]", "host_post_data[23]", "host_post_data[24]", "host_post_data[25]",
         "host_post_data[26]", "host_post_data[27]", "host_post_data[28]", "host_post_data[29]",
         "host_post_data[30]", "host_post_data[31]", "be_cpl_data[10]", "be_cpl_data[11]", "be_cpl_data[12]",
         "be_cpl_data[13]", "be_cpl_data[14]", "be_cpl_data[15]", "be_cpl_data[24]", "be_cpl_data[25]",
         "be_cpl_data[26]", "be_cpl_data[27]", "be_cpl_data[28]", "be_cpl_data[29]", "be_cpl_data[30]",
         "be_cpl_data[31]"]
reason = "reserved fields of the request post and of the back-end completion, written 0 by the sender and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
