set block [ord::get_db_block]
set db [ord::get_db]

proc eco_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    db {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        utl::error FLW 961 "net $name of the patch is not in the database"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    const {
      set master [[ord::get_db] findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_[incr ::eco_ties]"]
      set net [odb::dbNet_create $block "eco_tie_net_$::eco_ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::eco_new $tie
      return $net
    }
  }
}
set ::eco_ties 0
set ::eco_new {}

proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    utl::error FLW 962 "no scan twin for $master_name"
  }
  return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
}

# patch table of the cone comparison
set table [open $::env(ECO_PATCH)]
set records [lmap line [split [read $table] "\n"] {expr {$line == "" ? [continue] : [split $line "\t"]}}]
close $table

# new cells, flops as their scan twins
set new_flops {}
foreach record $records {
  if {[lindex $record 0] != "cell"} {
    continue
  }
  lassign $record - name master_name
  if {[string match "DFF*" $master_name]} {
    set master_name [scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL" || [$block findInst $name] != "NULL"} {
    utl::error FLW 963 "cannot add $name as $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::eco_new $inst
  if {[string match "SDF*" $master_name]} {
    lappend new_flops $inst
  }
}

# nets that take a new driver give up the old one, and pins whose register is no longer read take a constant
set touched {}
set released {}
set dead 0
set tied 0
foreach record $records {
  switch [lindex $record 0] {
    driver {
      set net [eco_net db [lindex $record 1]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          set dead_net [odb::dbNet_create $block "eco_dead_[incr dead]"]
          $iterm connect $dead_net
          lappend released $dead_net
        }
      }
      dict set touched [$net getName] $net
    }
    tie {
      lassign $record - name pin value
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      lappend released $old
      dict set touched [$old getName] $old
      set net [eco_net const $value]
      $iterm connect $net
      incr tied
      dict set touched [$net getName] $net
    }
  }
}

# pins of the new cells, then the changed endpoints of the base
set rewired 0
foreach record $records {
  switch [lindex $record 0] {
    pin {
      lassign $record - name pin kind net_name
      set net [eco_net $kind $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched [$net getName] $net
    }
    endpoint {
      lassign $record - name pin kind net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old != "NULL"} {
        $iterm disconnect
        lappend released $old
        dict set touched [$old getName] $old
      }
      set net [eco_net $kind $net_name]
      $iterm connect $net
      dict set touched [$net getName] $net
      incr rewired
    }
  }
}
utl::info FLW 964 "[llength $::eco_new] cells added, $dead nets with a new driver, $tied pins tied, $rewired endpoints rewired"

# sweep of gates that drive nothing now
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set new_names {}
foreach inst $::eco_new {
  dict set new_names [$inst getName] 1
}
set swept 0
set unused 0
set queue $released
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [net_loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG|fakeram)} $master_name] || [$inst isDoNotTouch]} {
      continue
    }
    if {[dict exists $new_names [$inst getName]]} {
      set position [lsearch -exact $::eco_new $inst]
      set ::eco_new [lreplace $::eco_new $position $position]
      dict unset new_names [$inst getName]
      incr swept -1
      incr unused
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net != "NULL" && [$input isInputSignal] && ![$input_net isSpecial]} {
        lappend queue $input_net
        dict set touched [$input_net getName] $input_net
      }
    }
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 965 "$swept cells of the base swept, $unused new cells left unused and removed"

# start places: the middle of the placed cells on each new cell's nets, then of new neighbours
proc neighbour_centre {inst placed_only} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst || ($placed_only && [lsearch -exact $::eco_new $neighbour] >= 0)} {
        continue
      }
      if {![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
foreach pass {1 0} {
  foreach inst $::eco_new {
    if {$pass == 0 && [$inst isPlaced]} {
      continue
    }
    set centre [neighbour_centre $inst $pass]
    if {$centre != ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $::eco_new {
  if {![$inst isPlaced]} {
    utl::error FLW 966 "no place found for [$inst getName]"
  }
}

# clock and scan enable of each new flop from the nearest register of its own unit on the same clock
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set ::eco_clock_sinks {}
foreach record $records {
  if {[lindex $record 0] != "clock"} {
    continue
  }
  set flop [$block findInst [lindex $record 1]]
  set sinks [lmap name [lrange $record 2 end] {$block findInst $name}]
  set sink [nearest $flop $sinks]
  set leaf [[$sink findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$sink findITerm SE] getNet]
  dict set touched [$leaf getName] $leaf
  dict set ::eco_clock_sinks [$flop getName] [$sink getName]
  utl::info FLW 967 "[$flop getName] on clock leaf [$leaf getName] beside [$sink getName]"
}

# scan: each new flop joins the shortest chain of its clock, between the two neighbours nearest to it
set chain_file [open $::env(ECO_CHAINS)]
gets $chain_file header
array set chain_members {}
array set chain_clock {}
array set member_chain {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] number clock position name
  lappend chain_members($number) $name
  set chain_clock($number) $clock
  set member_chain($name) $number
}
close $chain_file

proc scan_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

foreach flop $new_flops {
  set sink [$block findInst [dict get $::eco_clock_sinks [$flop getName]]]
  set clock $chain_clock($member_chain([$sink getName]))
  set shortest {}
  foreach number [array names chain_members] {
    if {$chain_clock($number) == $clock} {
      lappend shortest [list $number [llength $chain_members($number)]]
    }
  }
  set least [lindex [lsort -integer -index 1 $shortest] 0 1]
  lassign [$flop getLocation] x y
  set best ""
  foreach entry $shortest {
    lassign $entry number length
    if {$length != $least} {
      continue
    }
    set names $chain_members($number)
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      lassign [[$block findInst [lindex $names $position]] getLocation] x1 y1
      lassign [[$block findInst [lindex $names $position+1]] getLocation] x2 y2
      set detour [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y) - abs($x2 - $x1) - abs($y2 - $y1)}]
      if {$best == "" || $detour < [lindex $best 2]} {
        set best [list $number $position $detour]
      }
    }
  }
  lassign $best number position detour
  set names $chain_members($number)
  set previous [$block findInst [lindex $names $position]]
  set next [$block findInst [lindex $names $position+1]]
  set link [scan_output $previous]
  [$flop findITerm SI] connect $link
  set next_input [$next findITerm SI]
  $next_input disconnect
  set output [scan_output $flop]
  $next_input connect $output
  dict set touched [$link getName] $link
  dict set touched [$output getName] $output
  set chain_members($number) [linsert $names $position+1 [$flop getName]]
  set member_chain([$flop getName]) $number
  utl::info FLW 968 [format "%s joins chain %d after position %d, %.1f um of detour" [$flop getName] $number \
    $position [ord::dbu_to_microns $detour]]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file $header
foreach number [lsort -integer [array names chain_members]] {
  set position 0
  foreach name $chain_members($number) {
    puts $chain_file "$number\t$chain_clock($number)\t$position\t$name"
    incr position
  }
}
close $chain_file
set lengths [lmap number [array names chain_members] {
  expr {$chain_clock($number) == "clk" ? [llength $chain_members($number)] : [continue]}
}]
utl::info FLW 969 "clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# incremental placement: only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
