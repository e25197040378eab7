foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]

# port budgets follow the tree, so the constraints are read again with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_with_loops_kept
detailed_placement
check_placement -verbose

write_stage_reports cts
