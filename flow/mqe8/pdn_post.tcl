# the obstructions that held the top's grid off the blocks and their pin edges (flow/mqe8/pdn.tcl)
foreach obstruction $::pdn_holds {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 912 "[llength $::pdn_holds] obstructions over the blocks and their pin edges removed"
