set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set site [[lindex [$block getRows] 0] getSite]
set ::macro_grid(left) $core_left
set ::macro_grid(bottom) $core_bottom
set ::macro_grid(site) [ord::dbu_to_microns [$site getWidth]]
set ::macro_grid(row) [ord::dbu_to_microns [$site getHeight]]

# pins of facing macros share a channel this wide. The east column's frame pairs have a wider one: it
# is the only place in the column where M3 runs, and it takes their read and write pins, which stand
# on every M4 track, and the reply unit's wires between the north and south pairs.
set ::macro_grid(channel) 7.02
set ::macro_grid(column_channel) 10.8

# Macros fill M4 with obstructions, which then need the wide-metal spacing of 72 nm between neighbours.
# Stacked macros keep two M4 tracks between them, since pins at the ends of their edges lie within
# 72 nm of the other macro otherwise.
set ::macro_grid(spacing) 0.072
set ::macro_grid(stack_gap) 0.096

proc macro_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 901 "macro $name not found"
  }
  return $inst
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# macro edges on the site and row grid, so that rows end flush with them
proc on_sites {x} {
  return [expr {$::macro_grid(left) + ceil(($x - $::macro_grid(left)) / $::macro_grid(site) - 1e-6) * $::macro_grid(site)}]
}

proc on_rows {y} {
  return [expr {$::macro_grid(bottom) + floor(($y - $::macro_grid(bottom)) / $::macro_grid(row) + 1e-6) * $::macro_grid(row)}]
}

# macro pins are M4 stripes on the side edge and must lie on M4 tracks. The macro moves by whole rows
# until they do, down for a row at the top of the core and up otherwise, so that the rows stay whole.
proc on_tracks {inst y top_pins} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set master [$inst getMaster]
  set pin [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {$top_pins ? $centre : [$master getHeight] - $centre}]
  set row [ord::microns_to_dbu $::macro_grid(row)]
  set bottom [ord::microns_to_dbu $::macro_grid(bottom)]
  set rows [expr {round(([ord::microns_to_dbu $y] - $bottom) / double($row))}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set candidate [expr {$bottom + $rows * $row}]
    if {($candidate + $offset - $origin) % $step == 0} {
      return [ord::dbu_to_microns $candidate]
    }
    incr rows [expr {$top_pins ? 1 : -1}]
  }
  utl::error FLW 906 "no row puts the pins of [$inst getName] on tracks"
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# a facing pair: west macro mirrored, pins of both on the shared channel
# top_pins puts address, enable and clock at the upper end of the channel
proc place_pair {west_stack east_stack x y top_pins {channel 0}} {
  if {$channel == 0} {
    set channel $::macro_grid(channel)
  }
  set width [macro_width [lindex $west_stack 0]]
  set east_x [on_sites [expr {$x + $width + $channel}]]
  set stack_y [on_tracks [lindex $west_stack 0] $y $top_pins]
  foreach west $west_stack east $east_stack {
    set orientation [expr {$top_pins ? "R0" : "MX"}]
    set mirrored [expr {$top_pins ? "MY" : "R180"}]
    if {$west != ""} {
      place_at $west $x $stack_y $mirrored
    }
    if {$east != ""} {
      place_at $east $east_x $stack_y $orientation
    }
    set stack_y [expr {$stack_y + [macro_height [lindex $west_stack 0]] + $::macro_grid(stack_gap)}]
  }
  return [expr {$east_x + $width}]
}

