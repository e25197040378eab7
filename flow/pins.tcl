set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# top of the south row, from the tracking table that stands in it
set south_top $die_bottom
foreach inst [$block getInsts] {
  if {[string match {u_track*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}

# host side west, back end east, register port, clocks, resets and scan south
set_io_pin_constraint -region right:* -pin_names [get_ports {be_*}]

# Both post channels stand beside the south row, where the request FIFO and the reply-free cache are.
# Completions and read requests face the landing unit and the pool.
set_io_pin_constraint -region [format "left:0-%.2f" [expr {$south_top - $die_bottom}]] \
  -pin_names [get_ports {host_free_* host_post_*}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$south_top - $die_bottom}] [expr {$die_top - $die_bottom}]] \
  -pin_names [get_ports {host_cpl_* host_rd_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {host_wr_*}]
set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {reg_* rst_n reg_rst_n scan_* test_mode}]

# the clock tree starts from the middle of the south edge
set middle [expr {($die_left + $die_right) / 2}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 4}] [expr {$middle + 4}]] \
  -pin_names [get_ports {clk}]

# side pins use M4 too, which macros block, so none stand in front of the east column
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
