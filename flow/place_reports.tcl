source [file join [file dirname [info script]] stage_reports.tcl]

# a second setup repair on the legal placement, whose cells have moved
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] eco_reserve.tcl]
set held [hold_port_nets]
repair_design
set reserved [eco_reserve_on]
repair_timing -setup -repair_tns 100 -skip_cell_moves -verbose
eco_reserve_off $reserved
release_port_nets $held
detailed_placement
check_placement -verbose

write_stage_reports place
