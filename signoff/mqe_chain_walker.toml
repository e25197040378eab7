include = ["signoff/mqe_chain_walker.limits.toml"]
design = "designs/mqe_chain_walker.json"
patience = 2

[vars]
results = "build/mqe8/chain_walker/flow/results/asap7/mqe_chain_walker/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_chain_walker_func.sdc"]
vars = { MQE_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/mqe_chain_walker_shift.sdc"]
vars = { MQE_GRADE = "standard" }

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

# port budgets of the block, from the top's wire lengths at eight lanes (Plinth-MQE specification,
# Eight-lane derivative); constraints/mqe_chain_walker_budgets.sdc holds the same figures
[[timing.port]]
name = ["write_*", "started_*", "landed_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reset_n"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["handoff_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["read_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the clock pin, driven by the top's tree
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the chain element's address bits below 16 bytes
[[allow]]
what = "unread_input"
names = ["handoff_element[0]", "handoff_element[1]", "handoff_element[2]", "handoff_element[3]"]
reason = "a segment address is 16-byte aligned (Plinth-MQE interface, element format), so the chain element's bits [3:0] are not read"
