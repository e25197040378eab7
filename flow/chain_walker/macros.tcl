source [file join [file dirname [info script]] .. macro_grid.tcl]

# the two chain banks as a facing pair on the south edge, address, enable and clock pins at the north end of
# the channel, where the strip of walker logic stands
set even [macro_named u_even/u_macro]
set odd [macro_named u_odd/u_macro]
set right [place_pair [list $even] [list $odd] [on_sites $core_left] $core_bottom 1]
utl::info FLW 907 [format "chain banks from %.2f to %.2f um, strip %.2f um deep" $core_left $right \
  [expr {$core_top - $core_bottom - [macro_height $even]}]]
if {$right > $core_right} {
  utl::error FLW 908 "the chain banks do not fit the core"
}

# the channel between the banks takes no cells in global placement below its mouth
set west_box [$even getBBox]
set east_box [$odd getBBox]
create_blockage -soft -region [lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] \
  [expr {[$west_box yMax] - [ord::microns_to_dbu 20]}]] {ord::dbu_to_microns $value}]
