include = ["signoff/mqe_fast.limits.toml", "signoff/mqe_common.toml"]
name = "mqe_fast_eco"
design = "eco/design_fast.json"

# layout of the ECO revision: its files, frozen items and own figures
[vars]
results = "build/fast/eco/flow/results/asap7/mqe/base"

[files]
synth = "build/fast/eco/synth/mqe.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The routed base is the start, and its macros, clock tree and pins stay as they are. The change is made on
# metal layers only, on the spares of the base, so every cell and filler keeps its master and place.
[frozen]
start = "build/fast/flow/results/asap7/mqe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

[[goal]]
figure = "eco_base_cells_changed"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/mqe_func.sdc"]
vars = { MQE_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/mqe_shift.sdc"]
vars = { MQE_GRADE = "fast" }
