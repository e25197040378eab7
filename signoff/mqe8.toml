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
