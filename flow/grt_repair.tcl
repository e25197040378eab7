source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# the flow's own repair after global routing is off, so that this one keeps the loops free of hold cells
estimate_parasitics -global_routing
repair_design_helper
repair_with_loops_kept
detailed_placement

# An incremental route of the repaired nets left 14 tracks of overflow at the channel mouths, where
# the repair places its cells, and a new route of the whole design left 3. The design is therefore routed again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

write_stage_reports grt -global_routing
