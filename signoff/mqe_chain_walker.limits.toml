kind = "block"
kit = "asap7"
cells = 12000                  # ceiling: twice about 6,000, one lane's chain walker with its port registers and scan ports

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.5              # this level's share of 3%; the top of mqe8 keeps 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
