# Port registers stand beside their pins. Every data input goes straight into a flop and every output comes
# straight from one, so the port budgets leave only the wire between the pin and that flop. At eight lanes global
# placement left the posted-write registers among the reply logic in the east, about 400 um from their west pins
# (host_wr_data -79 ps at placement), so registers farther than PORT_REGISTER_REACH from their pin are moved beside
# it, with the inverters and buffers between them, before the chains are stitched by location.
set block [ord::get_db_block]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(PORT_REGISTER_REACH)]
set inset [ord::microns_to_dbu 2.0]

# the flop that drives an output, or that an input alone feeds, and the inverters and buffers between
proc port_register_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] == "OUTPUT"}]
  for {set level 0} {$level < 24 && $net != "NULL"} {incr level} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $output} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      return [concat $cells [list $inst]]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    lappend cells $inst
    set net [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }
  return {}
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] != "SIGNAL" || ![regexp {^(host|be)_} [$bterm getName]]} {
    continue
  }
  set cells [port_register_cells $bterm]
  if {[llength $cells] == 0} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [[lindex $cells end] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
    continue
  }
  set target_x [expr {$pin_x < [$core xMin] + $inset ? [$core xMin] + $inset : [$core xMax] - 2 * $inset}]
  set target_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $inset)}]
  foreach cell $cells {
    $cell setLocation $target_x $target_y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
utl::info FLW 909 "$moved port registers moved beside their pins"

source [file join [file dirname [info script]] .. scan_stitch.tcl]
