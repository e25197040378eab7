# Spare cells for a later metal-only change, placed after global placement so that the clusters stand among
# the logic that they serve, and before the chains are stitched so that each spare flop becomes a chain link.
# Every spare is dont_touch, so that no repair sizes, buffers or removes it. The flops take it once the chains
# are stitched, and are freed while the clock tree is built, since the tree builder stops on a dont_touch sink.
set block [ord::get_db_block]
set db [ord::get_db]

# cluster contents: kind and count
set spare_kinds {
  AO32x1 3 AND3x1 2 AND4x1 2 AO21x1 1 OAI22x1 1 AO33x2 1 AO332x1 1 AND2x2 1 NOR2x1 1
  NAND2x1 1 OR2x2 1 XOR2x1 1 AO22x1 1
  INVx1 2 BUFx2 2 HB1xp67 2
  SDFHx1 1
}
set spare_vt L

# band between the macro rows, found as the flow's global-route settings find it
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc spare_row_edge {macros edge inner} {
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
set band_bottom [spare_row_edge $macros [$core yMin] 1]
set band_top [spare_row_edge $macros [$core yMax] -1]

# The band ends in the east at the first macro that reaches into it (the dispatch FIFOs), whose logic the
# floorplan keeps sparse for the FIFO wires, so east of it the coarse pitch holds. The frame walkers stand in the
# west strip, west of every macro, which takes the band's pitch over its whole height.
set band_right $core_right
set strip_right $core_right
foreach box $macros {
  if {[ord::dbu_to_microns [$box yMax]] > $band_bottom + 0.01 && [ord::dbu_to_microns [$box yMin]] < $band_top - 0.01} {
    set band_right [expr {min($band_right, [ord::dbu_to_microns [$box xMin]])}]
  }
  set strip_right [expr {min($strip_right, [ord::dbu_to_microns [$box xMin]])}]
}

# grid rows, each over a stretch of x: the band and the west strip at the fine pitch, the rest of the core at
# the coarse one
set fine $::env(SPARE_BAND_PITCH)
set coarse $::env(SPARE_PITCH)
set rows {}
foreach {low high left right pitch band} [list \
    $core_bottom $band_bottom $core_left $strip_right $fine 1 \
    $core_bottom $band_bottom $strip_right $core_right $coarse 0 \
    $band_bottom $band_top $core_left $band_right $fine 1 \
    $band_bottom $band_top $band_right $core_right $coarse 0 \
    $band_top $core_top $core_left $strip_right $fine 1 \
    $band_top $core_top $strip_right $core_right $coarse 0] {
  if {$right - $left < 1.0} {
    continue
  }
  set count [expr {max(1, int(round(($high - $low) / $pitch)))}]
  set step [expr {($high - $low) / $count}]
  set columns [expr {max(1, int(round(($right - $left) / $pitch)))}]
  for {set row 0} {$row < $count} {incr row} {
    lappend rows [list [expr {$low + $row * $step}] $step $left [expr {($right - $left) / $columns}] $columns $band]
  }
}

# cells of the units by grid box, each box keeping the cell nearest its centre
proc spare_unit {name} {
  set name [string map {"\\" ""} $name]
  if {[regexp {^(g_lane\[\d+\]\.u_\w+)/} $name -> unit] || [regexp {^(u_\w+)/} $name -> unit]} {
    return $unit
  }
  return "top"
}
set function_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || [string match "TAPCELL*" [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  if {[spare_unit [$inst getName]] == "top" && !([info exists ::env(SPARE_ALL_CELLS)] && $::env(SPARE_ALL_CELLS))} {
    continue
  }
  lappend function_cells $inst
}

# Global placement leaves some cells over the macros and their halos, where no row lies and the legaliser
# would carry a whole cluster tens of um away, so only cells on a row and outside the keep-outs anchor a cluster.
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[[lindex [$block getRows] 0] getBBox] yMin]
proc spare_legal {inst row_origin row_height} {
  lassign [$inst getLocation] x y
  foreach box $::spare_keepouts {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  set clearance $::spare_macro_clearance
  foreach box $::spare_macros {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance && $y > [$box yMin] - $clearance
        && $y < [$box yMax] + $clearance} {
      return 0
    }
  }
  set row_y [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
  if {![info exists ::spare_row_spans($row_y)]} {
    return 0
  }
  foreach span $::spare_row_spans($row_y) {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
array set ::spare_row_spans [array get row_spans]

# the floorplan's soft keep-outs (pin channels, the slot between the dispatch FIFOs, the FIFO pin face) are kept
# for wires, so no cluster is anchored in them
set ::spare_keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]

# Wires crowd the channels between macros and their mouths, so clusters also keep SPARE_MACRO_CLEARANCE from
# every macro. First layouts with clusters at a channel mouth of the south row, and in the east column's channel,
# ended global routing with a track of overflow there.
set ::spare_macros $macros
set ::spare_macro_clearance [ord::microns_to_dbu $::env(SPARE_MACRO_CLEARANCE)]
array set anchor {}
array set anchor_distance {}
foreach inst $function_cells {
  if {![spare_legal $inst $row_origin $row_height]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set row_index -1
  set index 0
  foreach row $rows {
    lassign $row bottom step left width columns band
    if {$y >= $bottom && $y < $bottom + $step && $x >= $left && $x < $left + $columns * $width} {
      set row_index $index
      break
    }
    incr index
  }
  if {$row_index < 0} {
    continue
  }
  set column [expr {min($columns - 1, max(0, int(($x - $left) / $width)))}]
  set distance [expr {abs($x - $left - ($column + 0.5) * $width) + abs($y - $bottom - $step / 2)}]
  set key "$row_index,$column"
  if {![info exists anchor($key)] || $distance < $anchor_distance($key)} {
    set anchor($key) $inst
    set anchor_distance($key) $distance
  }
}
set sites {}
foreach key [array names anchor] {
  lassign [split $key ","] row_index column
  lappend sites [list $row_index $column [lindex $rows $row_index 5] $anchor($key)]
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]

# clock of a spare flop: the root of the nearest function flop's clock, so that the flop hangs below every gate
proc spare_clock_root_of {flop} {
  return [[[ord::get_db_block] findBTerm [clock_port [$flop findITerm CLK]]] getNet]
}
proc spare_clock_root {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop $::spare_function_flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set port [clock_port [$best findITerm CLK]]
  return [[[ord::get_db_block] findBTerm $port] getNet]
}
set ::spare_function_flops [lmap inst $function_cells {
  expr {[string match "SDF*" [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# Each cluster's flop takes the clock of the nearest function flop. A clock with fewer than two spare flops so
# (the register port's, whose unit is small) takes the flops of the clusters nearest the middle of its registers.
set cluster_clocks [lmap site $sites {spare_clock_root [lindex $site 3]}]
array set clock_flops {}
foreach flop $::spare_function_flops {
  lappend clock_flops([[spare_clock_root_of $flop] getName]) $flop
}
foreach clock_name [lsort [array names clock_flops]] {
  set held [llength [lmap net $cluster_clocks {expr {[$net getName] == $clock_name ? 1 : [continue]}}]]
  if {$held >= 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $clock_flops($clock_name) {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $clock_flops($clock_name)]}]
  set middle_y [expr {$sum_y / [llength $clock_flops($clock_name)]}]
  set ranked {}
  set index 0
  foreach site $sites net $cluster_clocks {
    lassign [[lindex $site 3] getLocation] x y
    if {[$net getName] != $clock_name} {
      lappend ranked [list $index [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
    }
    incr index
  }
  set root [[$block findBTerm $clock_name] getNet]
  foreach entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {1 - $held}]] {
    lset cluster_clocks [lindex $entry 0] $root
  }
}

# clusters: one at the unit cell nearest each box's centre, boxes without unit logic left out
set scan_enable [[$block findBTerm scan_en] getNet]
set plan [open $::env(REPORTS_DIR)/spare_plan.tsv w]
puts $plan "cluster\tx\ty\tband\tunit\tclock\tinstance\tmaster"
set cluster 0
set spare_count 0
foreach site $sites cluster_clock $cluster_clocks {
  lassign $site row_index column band anchor_cell
  lassign [$anchor_cell getLocation] x y
  set unit [spare_unit [$anchor_cell getName]]
  set prefix [format "spare_%03d" $cluster]

  set low [odb::dbNet_create $block "${prefix}_low"]
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] "${prefix}_tielo"]
  [$tie_low findITerm L] connect $low
  set high [odb::dbNet_create $block "${prefix}_high"]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_$spare_vt] "${prefix}_tiehi"]
  [$tie_high findITerm H] connect $high
  set cells [list $tie_low $tie_high]

  set clock_net ""
  foreach {kind count} $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master == "NULL"} {
      utl::error FLW 981 "spare kind $kind not in the library"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix $kind $copy]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {
            set clock_net $cluster_clock
            $iterm connect $clock_net
          }
          SE {
            $iterm connect $scan_enable
          }
          SI {
          }
          default {
            $iterm connect $low
          }
        }
      }
      lappend cells $inst
    }
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    puts $plan [format "%d\t%.2f\t%.2f\t%d\t%s\t%s\t%s\t%s" $cluster [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] $band $unit [expr {$clock_net == "" ? "-" : [$clock_net getName]}] \
      [$inst getName] [[$inst getMaster] getName]]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr spare_count [llength $cells]
  incr cluster
}
close $plan
global_connect
utl::info FLW 982 [format "%d spare clusters, %d spare cells; band %.2f to %.2f um west of %.2f um and west strip to %.2f um at %s um, elsewhere %s um" \
  $cluster $spare_count $band_bottom $band_top $band_right $strip_right $fine $coarse]
