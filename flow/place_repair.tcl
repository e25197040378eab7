# density caps steer global placement only: the legaliser takes them for hard blockages over the taps
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] port_buffers.tcl]
restore_port_buffers

# setup repair ahead of legalisation, hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] eco_reserve.tcl]
set held [hold_port_nets]
set reserved [eco_reserve_on]
repair_timing -setup -repair_tns 100 -skip_cell_moves -verbose
eco_reserve_off $reserved
release_port_nets $held
