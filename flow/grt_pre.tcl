# The platform keeps a quarter of each layer for pin access and vias. Over the macros, where M6 is the
# only horizontal signal layer, no cell pin needs it, so M6 keeps a small reserve and the band between
# the macro rows gets the quarter back by regions.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)

# band between the north and south rows: the macros on the core's edge and those stacked on them
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc row_edge {macros edge inner} {
  set ends [list $edge]
  set reach [ord::microns_to_dbu [expr {[info exists ::env(ROW_EDGE_REACH)] ? $::env(ROW_EDGE_REACH) : 1.0}]]
  set grown 1
  while {$grown} {
    set grown 0
    foreach box $macros {
      set near [expr {$inner > 0 ? [$box yMin] : [$box yMax]}]
      set far [expr {$inner > 0 ? [$box yMax] : [$box yMin]}]
      if {[lsearch -exact $ends $far] < 0 && [llength [lmap end $ends {expr {abs($near - $end) <= $reach ? 1 : [continue]}}]] > 0} {
        lappend ends $far
        set grown 1
      }
    }
  }
  set ends [lsort -integer $ends]
  return [ord::dbu_to_microns [expr {$inner > 0 ? [lindex $ends end] : [lindex $ends 0]}]]
}
set south_top [row_edge $macros [$core yMin] 1]
set north_bottom [row_edge $macros [$core yMax] -1]

# The gcells that straddle a row's edge lie mostly over the macros, where no cell pin needs the reserve.
# GRT_BAND_INSET keeps them out of the band regions.
set south_top [expr {$south_top + $::env(GRT_BAND_INSET)}]
set north_bottom [expr {$north_bottom - $::env(GRT_BAND_INSET)}]

# The M5 to M8 via pads already take most M6 tracks in the gcells under each M8 strap, and a region's
# reserve comes on top of that, so those gcells stay out of the regions. The router also cuts the
# edges that leave a region, so each region spans the whole die width.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M8"} {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

set gcell 0.6
set y $south_top
set regions 0
foreach strap [lsort -real -index 0 [lsort -unique $straps]] {
  set low [expr {[lindex $strap 0] - $gcell}]
  set high [expr {[lindex $strap 1] + $gcell}]
  if {$high < $south_top || $low > $north_bottom} {
    continue
  }
  if {$low > $y + $gcell} {
    set_global_routing_region_adjustment [list 0 $y $die_right $low] -layer M6 -adjustment $::env(GRT_BAND_M6_ADJUSTMENT)
    incr regions
  }
  set y [expr {max($y, $high)}]
}
if {$north_bottom > $y + $gcell} {
  set_global_routing_region_adjustment [list 0 $y $die_right $north_bottom] -layer M6 -adjustment $::env(GRT_BAND_M6_ADJUSTMENT)
  incr regions
}
utl::info FLW 942 [format "M6 reserve %s, and %s in %d band regions from %.2f to %.2f um" \
  $::env(GRT_M6_ADJUSTMENT) $::env(GRT_BAND_M6_ADJUSTMENT) $regions $south_top $north_bottom]
