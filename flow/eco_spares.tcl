set block [ord::get_db_block]

# patch table of the cone comparison
set table [open $::env(ECO_PATCH)]
set records [lmap line [split [read $table] "\n"] {expr {$line == "" ? [continue] : [split $line "\t"]}}]
close $table

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
  }
  return $master_name
}

# free spares by master, and the tie cells of every cluster
array set ::spare_free {}
set ::spare_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "spare_*" $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match "TIE*" $master_name]} {
    lappend ::spare_ties $inst
    # the tie nets take and give up pins in the change
    set tie_output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[$tie_output getNet] != "NULL"} {
      [$tie_output getNet] setDoNotTouch 0
    }
  } else {
    lappend ::spare_free($master_name) $inst
  }
}

# A patch cell whose master the spares lack takes a spare of the same function: the low-threshold twin of
# another threshold, or a wider spare with its extra input tied (OAI21 as OAI22 with B2 low, AO331 as AO332
# with C2 high).
set spare_substitutes {OAI21x1 {OAI22x1 {B B1} {B2 0}} AO331x1 {AO332x1 {C C1} {C2 1}}}
set substituted {}
set substitute_ties {}
foreach record $records {
  if {[lindex $record 0] != "cell"} {
    continue
  }
  lassign $record - name master_name
  if {[info exists ::spare_free($master_name)] || ![regexp {^(\w+)_ASAP7_75t_\w+$} $master_name -> kind]} {
    continue
  }
  set pin_names {}
  set ties {}
  if {[dict exists $spare_substitutes $kind]} {
    lassign [dict get $spare_substitutes $kind] kind pin_names ties
  }
  if {![info exists ::spare_free(${kind}_ASAP7_75t_L)]} {
    continue
  }
  dict set substituted $name [list ${kind}_ASAP7_75t_L $pin_names]
  foreach {pin value} $ties {
    lappend substitute_ties [list pin $name $pin const $value]
  }
  utl::info FLW 995 "patch cell $name ($master_name) takes a ${kind}_ASAP7_75t_L spare"
}
set records [concat [lmap record $records {
  set name [lindex $record 1]
  if {[lindex $record 0] ni {cell pin} || ![dict exists $substituted $name]} {
    set record
  } else {
    lassign [dict get $substituted $name] master_name pin_names
    if {[lindex $record 0] == "cell"} {
      lreplace $record 2 2 $master_name
    } elseif {[dict exists $pin_names [lindex $record 2]]} {
      lreplace $record 2 2 [dict get $pin_names [lindex $record 2]]
    } else {
      set record
    }
  }
}] $substitute_ties]

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# the clock port behind a clock pin, through buffers and inverters only; empty behind a clock gate
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# A free spare of the master nearest a place, taken out of the pool. A flop must also hang on the clock that its
# register's sinks have, so that no change puts a register into another domain or behind another gate.
proc take_spare {master_name x y {clock ""}} {
  if {![info exists ::spare_free($master_name)] || [llength $::spare_free($master_name)] == 0} {
    utl::error FLW 985 "no free spare $master_name left"
  }
  set best -1
  set best_distance -1
  set index -1
  foreach inst $::spare_free($master_name) {
    incr index
    if {$clock != "" && [clock_root [$inst findITerm CLK]] != $clock} {
      continue
    }
    set here [distance $inst $x $y]
    if {$best_distance < 0 || $here < $best_distance} {
      set best $index
      set best_distance $here
    }
  }
  if {$best < 0} {
    utl::error FLW 990 "no free spare $master_name on clock $clock left"
  }
  set inst [lindex $::spare_free($master_name) $best]
  set ::spare_free($master_name) [lreplace $::spare_free($master_name) $best $best]
  $inst setDoNotTouch 0
  # the spare's inputs leave the cluster's tie net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        $iterm disconnect
        dict set ::touched [$net getName] $net
      }
    }
  }
  return $inst
}

# the tie net of a value nearest an instance
proc tie_net {value inst} {
  lassign [$inst getLocation] x y
  set pattern [expr {$value ? "TIEHI*" : "TIELO*"}]
  set best ""
  set best_distance -1
  foreach tie $::spare_ties {
    if {![string match $pattern [[$tie getMaster] getName]]} {
      continue
    }
    set here [distance $tie $x $y]
    if {$best_distance < 0 || $here < $best_distance} {
      set best $tie
      set best_distance $here
    }
  }
  set net [[$best findITerm [expr {$value ? "H" : "L"}]] getNet]
  dict set ::touched [$net getName] $net
  return $net
}

proc patch_net {kind name inst} {
  set block [ord::get_db_block]
  switch $kind {
    db {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        utl::error FLW 961 "net $name of the patch is not in the database"
      }
    }
    new {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    const {
      return [tie_net $name $inst]
    }
  }
  dict set ::touched [$net getName] $net
  return $net
}

# connects a pin, and where it drives a net already (a spare flop's chain link), the net's loads follow it
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old != "NULL" && $old != $net} {
    if {[$iterm isOutputSignal]} {
      foreach other [$old getITerms] {
        if {$other != $iterm} {
          $other disconnect
          $other connect $net
        }
      }
    }
    $iterm disconnect
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
}

# places: the middle of the base pins that each new cell joins, the driver of each base net that it reads and
# the loads of each base net that it drives, so that a spare stands on the path through it rather than among the
# other loads of its inputs
set ::touched {}
array set pins_of {}
foreach record $records {
  if {[lindex $record 0] == "pin"} {
    lassign $record - name pin kind net_name
    lappend pins_of($name) [list $pin $kind $net_name]
  }
}
proc base_centre {name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry $::pins_of_cell($name) {
    lassign $entry pin kind net_name
    if {$kind != "db"} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      continue
    }
    set output [expr {$pin in {Y Q QN}}]
    set joined {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != $output} {
        lappend joined $iterm
      }
    }
    if {[llength $joined] == 0 || [llength $joined] > 40} {
      continue
    }
    foreach iterm $joined {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
array set ::pins_of_cell [array get pins_of]

# the clock of each new flop, from the sinks that the patch names
set block [ord::get_db_block]
set flop_clocks {}
foreach record $records {
  if {[lindex $record 0] == "clock"} {
    set sink [$block findInst [lindex $record 2]]
    dict set flop_clocks [lindex $record 1] [clock_root [$sink findITerm CLK]]
  }
}

# Each new cell takes the nearest free spare of its master, and cells with no base net follow their new
# neighbours. Cells on the walk loop's nets go first, so that the nearest spares serve the loop.
set ::eco_cells {}
set cell_records [lmap record $records {expr {[lindex $record 0] == "cell" ? $record : [continue]}}]
set loop_first {}
set others {}
foreach record $cell_records {
  set on_loop 0
  foreach entry $::pins_of_cell([lindex $record 1]) {
    if {[lindex $entry 1] == "db" && [dict exists $::eco_loop_nets [lindex $entry 2]]} {
      set on_loop 1
    }
  }
  if {$on_loop} {
    lappend loop_first $record
  } else {
    lappend others $record
  }
}
utl::info FLW 991 "[llength $loop_first] of [llength $cell_records] patch cells are on walk-loop nets and take spares first"
set waiting {}
foreach record [concat $loop_first $others] {
  lassign $record - name master_name
  set centre [base_centre $name]
  if {$centre == ""} {
    lappend waiting $record
    continue
  }
  set clock [expr {[dict exists $flop_clocks $name] ? [dict get $flop_clocks $name] : ""}]
  dict set ::eco_cells $name [take_spare [scan_twin $master_name] {*}$centre $clock]
}
set rounds 0
while {[llength $waiting] > 0 && $rounds < 20} {
  incr rounds
  set still {}
  foreach record $waiting {
    lassign $record - name master_name
    set sum_x 0
    set sum_y 0
    set count 0
    foreach entry $::pins_of_cell($name) {
      lassign $entry pin kind net_name
      if {$kind != "new"} {
        continue
      }
      foreach {other entries} [array get ::pins_of_cell] {
        if {$other == $name || ![dict exists $::eco_cells $other]} {
          continue
        }
        foreach other_entry $entries {
          if {[lindex $other_entry 1] == "new" && [lindex $other_entry 2] == $net_name} {
            lassign [[dict get $::eco_cells $other] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
    }
    if {$count == 0} {
      lappend still $record
      continue
    }
    set clock [expr {[dict exists $flop_clocks $name] ? [dict get $flop_clocks $name] : ""}]
    dict set ::eco_cells $name [take_spare [scan_twin $master_name] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock]
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  utl::error FLW 986 "no place found for [llength $waiting] cells of the patch"
}

# nets that take a new driver give up the old one, and pins whose register is no longer read take a constant
set released {}
set dead 0
set tied 0
foreach record $records {
  switch [lindex $record 0] {
    driver {
      set net [patch_net db [lindex $record 1] ""]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          set dead_net [odb::dbNet_create $block "eco_dead_[incr dead]"]
          $iterm connect $dead_net
          lappend released $dead_net
        }
      }
    }
    tie {
      lassign $record - name pin value
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      lappend released $old
      dict set ::touched [$old getName] $old
      $iterm connect [tie_net $value $inst]
      incr tied
    }
  }
}

# pins of the new cells on their spares, then the changed endpoints of the base
set rewired 0
foreach record $records {
  switch [lindex $record 0] {
    pin {
      lassign $record - name pin kind net_name
      set inst [dict get $::eco_cells $name]
      connect_pin [$inst findITerm $pin] [patch_net $kind $net_name $inst]
    }
    endpoint {
      lassign $record - name pin kind net_name
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old != "NULL"} {
        $iterm disconnect
        lappend released $old
        dict set ::touched [$old getName] $old
      }
      $iterm connect [patch_net $kind $net_name $inst]
      incr rewired
    }
    clock {
      if {![dict exists $::eco_cells [lindex $record 1]]} {
        utl::error FLW 987 "new flop [lindex $record 1] has no spare"
      }
    }
  }
}
dict for {name inst} $::eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] == "NULL"} {
      utl::warn FLW 988 "[$inst getName]/[[$iterm getMTerm] getName] of $name has no net in the patch and is tied low"
      $iterm connect [tie_net 0 $inst]
    }
  }
}
utl::info FLW 964 "[dict size $::eco_cells] spares used, $dead nets with a new driver, $tied pins tied, $rewired endpoints rewired"

# gates that drive nothing now stay in place, disconnected, with their inputs on the nearest low tie
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set ::eco_disconnected {}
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
    if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master_name]} {
      continue
    }
    if {[string match "spare_*" [$inst getName]]} {
      foreach {name spare} $::eco_cells {
        if {$spare == $inst} {
          dict unset ::eco_cells $name
          lappend ::spare_free($master_name) $inst
          incr unused
        }
      }
    } else {
      lappend ::eco_disconnected $inst
    }
    set low [tie_net 0 $inst]
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net == "NULL" || [$pin_net isSpecial]} {
        continue
      }
      $pin disconnect
      dict set ::touched [$pin_net getName] $pin_net
      if {[$pin isInputSignal]} {
        lappend queue $pin_net
        $pin connect $low
      }
    }
  }
  if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach inst $::eco_disconnected {
  $inst setDoNotTouch 1
}
utl::info FLW 965 "[llength $::eco_disconnected] cells of the base disconnected, $unused spares taken back unused"
