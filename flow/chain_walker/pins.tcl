# every signal pin on the north edge, which faces the top's band; the clock in the middle
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set_io_pin_constraint -region top:* -pin_names [lsearch -all -inline -not -exact [get_ports *] [get_ports clk]]
set middle [expr {($die_left + $die_right) / 2}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 2}] [expr {$middle + 2}]] \
  -pin_names [get_ports clk]
