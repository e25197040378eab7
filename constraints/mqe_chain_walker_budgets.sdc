# port budgets of the hardened chain walker at the standard grade, in ps, from the top's wire lengths at
# eight lanes (Plinth-MQE specification, Eight-lane derivative)
set landing_budget 400
set handoff_budget 350
set handoff_ready_budget 650
set read_out_budget 740
set read_ready_budget 600
set out_budget 720
set out_pop_budget 650
set reset_budget 450
set scan_budget 380
