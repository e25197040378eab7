source [file join [file dirname [info script]] .. macro_grid.tcl]

# hardened chain walkers and macros by name
set walkers {}
while {[set walker [$block findInst "g_lane\[[llength $walkers]\].u_chain"]] != "NULL"} {
  lappend walkers $walker
}
if {[llength $walkers] == 0} {
  utl::error FLW 902 "no hardened chain walkers found"
}
set pool {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend pool [macro_named "u_pool/g_bank\[$bank\].u_sram/u_macro"]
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

# The blocks stand side by side in the south row, lane 0 west, their walker strips facing the band. The row
# ends at the east column, and the west strip takes what is left.
set walker_width [macro_width [lindex $walkers 0]]
set walker_height [macro_height [lindex $walkers 0]]
set column_width [expr {2 * [macro_width [lindex $frames 0]] + $::macro_grid(column_channel)}]
set column_x [on_sites [expr {$core_right - $column_width - 1.0}]]
# The clock enters from the middle of the south edge through a channel between the two middle blocks.
set clock_channel 2.16
set row_span [expr {[llength $walkers] * ($walker_width + 0.2) + $clock_channel}]
set west_strip [expr {$column_x - 1.0 - $row_span - $core_left}]
set band [expr {$core_top - $core_bottom - $walker_height - [macro_height [lindex $pool 0]]}]
utl::info FLW 903 [format "lanes %d, blocks %.2f x %.2f um, west strip %.1f um, band %.1f um" \
  [llength $walkers] $walker_width $walker_height $west_strip $band]
if {$west_strip < 10 || $band < 40} {
  utl::error FLW 904 "macro rows do not fit the core"
}
# The blocks' pins lie on the M5 and M7 tracks of the block, which has the top's track offsets, so every block
# stands at a multiple of both pitches. Off that grid the router found no access to 2,168 of their pins.
set tech [[ord::get_db] getTech]
set pin_step 1
foreach layer {M5 M7} {
  lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
  set common $pin_step
  set other $step
  while {$other != 0} {
    lassign [list $other [expr {$common % $other}]] common other
  }
  set pin_step [expr {$pin_step * $step / $common}]
}
proc on_pin_grid {x step} {
  return [ord::dbu_to_microns [expr {int(ceil([ord::microns_to_dbu $x] / double($step))) * $step}]]
}
set x [on_pin_grid [expr {$core_left + $west_strip}] $pin_step]
set row_left $x
foreach walker $walkers {
  if {$walker == [lindex $walkers [expr {[llength $walkers] / 2}]]} {
    set channel_left $x
    set x [on_pin_grid [expr {$x + $clock_channel}] $pin_step]
    create_blockage -region [list $channel_left $core_bottom $x [expr {$core_bottom + $walker_height}]]
  }
  place_at $walker $x $core_bottom R0
  set x [on_pin_grid [expr {$x + $walker_width}] $pin_step]
}

# North row, turned MX so that address and clock pins face the band: the host-side queues and the tracking
# table west, stacked two high, beside the post channels and intake, then the frame pool over the middle of the
# band, where the frame walkers of all lanes stand under it and within reach of every block. With the pool at
# the west end, landing took the band under it and the walkers stood east of it (walk loop -51 ps at placement).
set x $row_left
set stack_y [on_rows [expr {$core_top - 2 * [macro_height $request_fifo] - $::macro_grid(stack_gap)}]]
set x [place_pair [list $request_fifo $reply_post] [list $reply_free ""] $x $stack_y 0]
set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
set x [place_pair [lrange $track 0 1] [lrange $track 2 3] $x $stack_y 0]
set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
set north_y [on_rows [expr {$core_top - [macro_height [lindex $pool 0]]}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [place_pair [lindex $pool [expr {2 * $pair}]] [lindex $pool [expr {2 * $pair + 1}]] $x $north_y 0]
  set x [on_sites [expr {$x + $::macro_grid(spacing)}]]
}

# east column as in the released block: reply frame buffer north and south, dispatch FIFOs between
set frame_height [macro_height [lindex $frames 0]]
set channel $::macro_grid(column_channel)
place_pair [lindex $frames 0] [lindex $frames 1] $column_x [on_rows [expr {$core_top - $frame_height}]] 0 $channel
place_pair [lindex $frames 2] [lindex $frames 3] $column_x $core_bottom 1 $channel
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

# The open corner east of the north row drew the frame walkers and the pool's logic, 100 um from the western
# banks (walk loop -144 ps at placement), and then landing. A density cap there in global placement leaves it
# to the reply unit's and dispatch's logic around it.
set pool_right [ord::dbu_to_microns [[[lindex $pool end] getBBox] xMax]]
set corner_left [expr {$pool_right + $::macro_grid(channel)}]
set corner_right [expr {$column_x - $::macro_grid(channel)}]
create_blockage -region [list $corner_left $north_y $corner_right $core_top] -max_density $::env(NORTH_CORNER_DENSITY)

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 905 "macros without a place in the floorplan: $unplaced"
}
