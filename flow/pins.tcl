set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]

# host side west, back end east, register port, clocks, resets and scan south
set_io_pin_constraint -region left:* -pin_names [get_ports {host_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {be_*}]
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
