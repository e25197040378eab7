include = ["signoff/mqe8.limits.toml", "signoff/mqe_common.toml"]
design = "designs/mqe8.json"

[vars]
results = "build/mqe8/top/flow/results/asap7/mqe8/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_func.sdc"]
vars = { MQE_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/mqe_shift.sdc"]
vars = { MQE_GRADE = "standard" }

# the hardened chain walker, tested where it stands by this level's bench
[[macro]]
name = "mqe_chain_walker"
lef = "build/mqe8/chain_walker/views/mqe_chain_walker.lef"
gds = "build/mqe8/chain_walker/flow/results/asap7/mqe_chain_walker/base/6_final.gds"
lib = { slow = "build/mqe8/chain_walker/views/mqe_chain_walker_ss.lib", typical = "build/mqe8/chain_walker/views/mqe_chain_walker_tt.lib", fast = "build/mqe8/chain_walker/views/mqe_chain_walker_ff.lib" }
report = "build/signoff/mqe_chain_walker/report.json"

# The blocks' scan inputs are tied off in the RTL, and the layout joins them to the top's chains when it stitches
# those by location after global placement (flow/scan_stitch.tcl). In functional mode they are held at the RTL's
# 0: each block's own equiv and rtl checks, with its scan_en held at 0, show that its outputs do not read them.
[[inserted]]
hold = { scan_en = 0, "g_lane*.u_chain/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the blocks' scan inputs are tied off in the RTL and joined to the top's scan chains when the layout stitches them; with scan_en at 0 the block reads none of them"
