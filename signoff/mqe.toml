include = ["signoff/mqe.limits.toml", "signoff/mqe_common.toml"]
design = "design.json"

[vars]
results = "build/flow/results/asap7/mqe/base"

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
