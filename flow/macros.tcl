source [file join [file dirname [info script]] macro_grid.tcl]

# lanes and macros by name
set lanes 0
while {[$block findInst "g_lane\[$lanes\].u_chain/u_even/u_macro"] != "NULL"} {
  incr lanes
}
if {$lanes == 0} {
  utl::error FLW 902 "no chain buffers found"
}

set pool {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend pool [macro_named "u_pool/g_bank\[$bank\].u_sram/u_macro"]
}
set chains {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend chains [list [macro_named "g_lane\[$lane\].u_chain/u_even/u_macro"] \
                       [macro_named "g_lane\[$lane\].u_chain/u_odd/u_macro"]]
}
set track {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend track [macro_named "u_track/g_bank\[$bank\].u_sram/u_macro"]
}
set request_fifo [macro_named "u_intake/u_fifo/u_macro"]
set reply_free [macro_named "u_reply/u_free/u_macro"]
set reply_post [macro_named "u_reply/u_post/u_macro"]
set frames {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend frames [macro_named "u_reply/g_frame\[$bank\].u_sram/u_macro"]
}
set dispatch [list [macro_named "u_dispatch/u_fifo_even/u_macro"] \
                   [macro_named "u_dispatch/u_fifo_odd/u_macro"]]

# chain pairs are shared out so that both rows end alike
set north_chains [expr {max(0, min($lanes, ($lanes - 1) / 2))}]
set north_pairs [expr {4 + $north_chains}]
set south_pairs [expr {$lanes - $north_chains + 2}]

set pair_width [expr {2 * [macro_width [lindex $pool 0]] + $::macro_grid(channel) + $::macro_grid(spacing)}]
set column_width [expr {2 * [macro_width [lindex $frames 0]] + $::macro_grid(column_channel)}]
set row_span [expr {max($north_pairs, $south_pairs) * $pair_width}]
set west_strip [expr {$core_right - $core_left - $column_width - $row_span - 2.0}]
set band [expr {$core_top - $core_bottom - 2 * [macro_height [lindex $pool 0]]}]
utl::info FLW 903 [format "lanes %d, pairs north %d south %d, west strip %.1f um, band %.1f um" \
  $lanes $north_pairs $south_pairs $west_strip $band]
if {$west_strip < 14 || $band < 40} {
  utl::error FLW 904 "macro rows do not fit the core"
}

# north row, frame pool west and chain buffers east, turned MX so address and clock pins face the band
set x [on_sites [expr {$core_left + $west_strip}]]
set north_y [on_rows [expr {$core_top - [macro_height [lindex $pool 0]]}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [place_pair [lindex $pool [expr {2 * $pair}]] [lindex $pool [expr {2 * $pair + 1}]] $x $north_y 0]
  set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
}
for {set lane 0} {$lane < $north_chains} {incr lane} {
  set x [place_pair [lindex $chains $lane 0] [lindex $chains $lane 1] $x $north_y 0]
  set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
}

# south row: host-side queues and tracking table west, stacked two high, then chain buffers
set x [on_sites [expr {$core_left + $west_strip}]]
set south_y $core_bottom
set x [place_pair [list $request_fifo $reply_post] [list $reply_free ""] $x $south_y 1]
set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
set x [place_pair [lrange $track 0 1] [lrange $track 2 3] $x $south_y 1]
set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
for {set lane $north_chains} {$lane < $lanes} {incr lane} {
  set x [place_pair [lindex $chains $lane 0] [lindex $chains $lane 1] $x $south_y 1]
  set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
}

# east column: reply frame buffer north and south
set column_x [on_sites [expr {$core_right - $column_width - 1.0}]]
set frame_height [macro_height [lindex $frames 0]]
set channel $::macro_grid(column_channel)
place_pair [lindex $frames 0] [lindex $frames 1] $column_x [on_rows [expr {$core_top - $frame_height}]] 0 $channel
place_pair [lindex $frames 2] [lindex $frames 3] $column_x $core_bottom 1 $channel

# The dispatch FIFOs stand one above the other on the west side of the column, their pins facing the
# open east half. Their read data pins, one on every M4 track, fan out there into the descriptor mux
# beside the back-end port, and the reply unit's wires between its frame pairs pass them on all layers.
# As a facing pair in the column's channel, both FIFOs' read pins met that traffic at one mouth.
set even_fifo [lindex $dispatch 0]
set odd_fifo [lindex $dispatch 1]
set fifo_height [macro_height $even_fifo]
set middle [expr {($core_bottom + $core_top) / 2}]
place_at $even_fifo $column_x [on_tracks $even_fifo [on_rows [expr {$middle - $fifo_height - 2.5}]] 1] MY
place_at $odd_fifo $column_x [on_tracks $odd_fifo [on_rows [expr {$middle + 2.5}]] 0] R180

# pin channels that rows reach, and the slot between the FIFOs, take no cells in global placement
foreach {west east} [concat [lrange $frames 0 1] [lrange $frames 2 3]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -soft -region [lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] {
    ord::dbu_to_microns $value
  }]
}
set even_box [$even_fifo getBBox]
set odd_box [$odd_fifo getBBox]
create_blockage -soft -region [lmap value [list [$even_box xMin] [$even_box yMax] [$odd_box xMax] [$odd_box yMin]] {
  ord::dbu_to_microns $value
}]
foreach fifo $dispatch {
  set box [$fifo getBBox]
  create_blockage -soft -region [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $::env(DISPATCH_FACE_KEEPOUT)}] [ord::dbu_to_microns [$box yMax]]]
}

# The dispatch logic gathers in front of the FIFO pins, where their 1,024 read and write data wires
# enter on every M4 track. A density cap in the open half spreads it, so that M3 there keeps tracks
# for those wires.
set open_left [expr {[ord::dbu_to_microns [[$even_fifo getBBox] xMax]] + $::env(DISPATCH_FACE_KEEPOUT)}]
set open_bottom [ord::dbu_to_microns [[[lindex $frames 2] getBBox] yMax]]
set open_top [ord::dbu_to_microns [[[lindex $frames 0] getBBox] yMin]]
create_blockage -region [list $open_left $open_bottom $core_right $open_top] -max_density $::env(DISPATCH_OPEN_DENSITY)

# rows left above a macro that the pin grid keeps off the core edge take no cells in global placement.
# The blockage is soft because a hard one would lie over the taps there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$top < $core_top && $core_top - $top < 3} {
    create_blockage -soft -region [list [ord::dbu_to_microns [$box xMin]] $top [ord::dbu_to_microns [$box xMax]] $core_top]
  }
}

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 905 "macros without a place in the floorplan: $unplaced"
}
