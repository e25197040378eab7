set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# the south row's blocks and the north row's bottom edge
set walker_left $die_right
set walker_right $die_left
set south_top $die_bottom
set north_bottom $die_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match {g_lane*.u_chain} [$inst getName]]} {
    set walker_left [expr {min($walker_left, [ord::dbu_to_microns [$box xMin]])}]
    set walker_right [expr {max($walker_right, [ord::dbu_to_microns [$box xMax]])}]
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {[string match {u_pool*} [string map {"\\" ""} [$inst getName]]]} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# host side west, back end east. The post channels stand low on the west edge, completions and read
# requests face the landing unit and the pool in the band, and posted writes take the rest of the edge.
set_io_pin_constraint -region right:* -pin_names [get_ports {be_*}]
set_io_pin_constraint -region [format "left:0-%.2f" [expr {$south_top - $die_bottom}]] \
  -pin_names [get_ports {host_free_* host_post_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$south_top - $die_bottom}] [expr {$die_top - $die_bottom}]] \
  -pin_names [get_ports {host_cpl_* host_rd_*}]
# Posted writes stand beside the band, so that their port registers, which host_wr_ready loads, stay within
# 80 um of each other and of landing (host_wr_ready -105 ps at placement with the pins over the whole edge).
set band_bottom $south_top
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$band_bottom - $die_bottom}] [expr {$north_bottom - $die_bottom}]] \
  -pin_names [get_ports {host_wr_*}]

# The register port, resets and scan stand on the south edge east of the blocks, whose layers the top does
# not cross, and the clock in the channel between the two middle blocks.
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$walker_right + 1}] [expr {$die_right - 1}]] \
  -pin_names [get_ports {reg_* rst_n reg_rst_n scan_* test_mode}]
set walkers [lsort -real -index 0 [lmap inst [$block getInsts] {
  expr {[string match {g_lane*.u_chain} [$inst getName]] ? [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]] : [continue]}
}]]
set middle [expr {[llength $walkers] / 2}]
set channel_left [lindex $walkers [expr {$middle - 1}] 1]
set channel_right [lindex $walkers $middle 0]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$channel_left + 0.3}] [expr {$channel_right - 0.3}]] \
  -pin_names [get_ports {clk}]

# side pins use M4 too, which macros block, so none stand in front of a macro at the die's edge
set stretches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[ord::dbu_to_microns [$box yMin]] - 1}]
  set high [expr {[ord::dbu_to_microns [$box yMax]] + 1}]
  if {$die_right - [ord::dbu_to_microns [$box xMax]] < 5} {
    lappend stretches [format "right:%.2f-%.2f" [expr {$low - $die_bottom}] [expr {$high - $die_bottom}]]
  }
  if {[ord::dbu_to_microns [$box xMin]] - $die_left < 5} {
    lappend stretches [format "left:%.2f-%.2f" [expr {$low - $die_bottom}] [expr {$high - $die_bottom}]]
  }
}
set pin_args {}
foreach stretch [lsort -unique $stretches] {
  lappend pin_args -exclude $stretch
}
set ::env(PLACE_PINS_ARGS) $pin_args
