source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set start [clock seconds]

# The change is made on metal layers only: every cell of the base, fill included, keeps its master and place.
# The patch lands on spares, and repair uses only spare buffers.
proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $places
}
set base_places [inst_places]

proc loop_slack {} {
  set pool [get_cells {u_pool/g_bank*.u_sram/u_macro}]
  set pool_address [get_pins -of_objects $pool -filter "name =~ addr_in* || name =~ ce_in"]
  foreach path [find_timing_paths -path_delay max -corner slow -from $pool -to $pool_address -group_path_count 1] {
    return [get_property $path slack]
  }
  return "none"
}

proc extracted_timing {name} {
  set platform $::env(PLATFORM_DIR)
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  utl::info FLW 971 [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, walk loop %.1f ps" \
    $name $setup $hold [loop_slack]]
  return [list $setup $hold]
}

proc reroute {nets report} {
  dict for {name net} $nets {
    if {[catch {$net getWire} wire]} {
      continue
    }
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 972 "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}

# patch on the spares of the routed base
lassign [extracted_timing 6_0_start] setup_start hold_start
set walk_start [loop_slack]

# nets between a pool or chain bank's read data and the next address or enable
set loop_macros [get_cells {u_pool/g_bank*.u_sram/u_macro g_lane*.u_chain/u_*/u_macro}]
set loop_starts [get_pins -of_objects $loop_macros -filter "name =~ rd_out*"]
set loop_ends [get_pins -of_objects $loop_macros -filter "name =~ addr_in* || name =~ ce_in"]
set ahead {}
foreach pin [get_fanout -from $loop_starts] {
  dict set ahead [get_full_name $pin] 1
}
set ::eco_loop_nets {}
foreach pin [get_fanin -to $loop_ends] {
  if {[dict exists $ahead [get_full_name $pin]]} {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set ::eco_loop_nets [get_full_name $net] 1
    }
  }
}
global_route -start_incremental
source [file join [file dirname [info script]] eco_spares.tcl]
set rerouted $::touched
reroute $::touched $::env(REPORTS_DIR)/6_0_eco_drc.rpt
lassign [extracted_timing 6_0_patched] setup hold

# A spare that taps a base net far from its driver loads that base path with the wire out to the spare. Where
# such a driver misses setup, the spares' pins on its net move behind the free spare buffer nearest the driver.
# the delay of a spare buffer and its wire, which a tap's own path must have to spare
set ::tap_buffer_room 40
set round 0
while {$setup < 0 && $round < 2} {
  incr round
  set ::touched {}
  set spares {}
  set spare_names {}
  dict for {name inst} $::eco_cells {
    dict set spares [$inst getName] 1
    dict set spare_names [$inst getName] $name
  }
  set buffered 0
  dict for {name net} $rerouted {
    if {[catch {$net getName}] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set taps {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[dict exists $spares [[$iterm getInst] getName]]} {
        lappend taps $iterm
      }
    }
    if {$driver == "" || [llength $taps] == 0 || [dict exists $spares [[$driver getInst] getName]]} {
      continue
    }
    set sta_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$sta_pin == ""} {
      continue
    }
    set slack [get_property $sta_pin slack_max]
    if {$slack >= 0} {
      continue
    }
    # A buffer in front of the taps delays their own paths: taps that hold the driver's worst path, or that are
    # a buffer of an earlier round, stay where they are.
    set tap_slack ""
    set chained 0
    foreach iterm $taps {
      if {[string match "tap_*" [dict get $spare_names [[$iterm getInst] getName]]]} {
        set chained 1
      }
      set tap_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$tap_pin != ""} {
        set here [get_property $tap_pin slack_max]
        if {$tap_slack == "" || $here < $tap_slack} {
          set tap_slack $here
        }
      }
    }
    if {$chained || ($tap_slack != "" && $tap_slack < $slack + $::tap_buffer_room)} {
      utl::info FLW 998 [format "taps on %s stay: driver slack %.1f ps, tap slack %s ps%s" [$net getName] $slack \
        [expr {$tap_slack == "" ? "unknown" : [format %.1f $tap_slack]}] [expr {$chained ? ", behind a tap buffer" : ""}]]
      continue
    }
    if {![info exists ::spare_free(BUFx2_ASAP7_75t_L)] || [llength $::spare_free(BUFx2_ASAP7_75t_L)] == 0} {
      utl::warn FLW 996 "no spare buffer left for the taps on [$net getName]"
      break
    }
    lassign [[$driver getInst] getLocation] x y
    set buffer [take_spare BUFx2_ASAP7_75t_L $x $y]
    set output [odb::dbNet_create $block "eco_tap_net_[incr buffered]_$round"]
    foreach iterm $taps {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set ::touched [$net getName] $net
    dict set ::touched [$output getName] $output
    dict set ::eco_cells "tap_${round}_$buffered" $buffer
    utl::info FLW 997 [format "%d spare pins on %s move behind %s, driver slack %.1f ps" [llength $taps] \
      [$net getName] [$buffer getName] $slack]
  }
  if {$buffered == 0} {
    break
  }
  global_route -start_incremental
  set rerouted [dict merge $rerouted $::touched]
  reroute $::touched $::env(REPORTS_DIR)/6_0_eco_drc_setup_$round.rpt
  file copy -force $::env(REPORTS_DIR)/6_0_eco_drc_setup_$round.rpt $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  lassign [extracted_timing 6_0_setup_$round] setup hold
}

# Where setup still misses, the worst path's base drivers with many loads give up the loads that have time to
# spare: those move behind the free spare buffer nearest them, so that the driver sees less wire and pin load
# and the path through it speeds up. Only wires change, as for the taps.
set ::split_room 50
set round 0
while {$setup < 0 && $round < 2} {
  incr round
  set ::touched {}
  set spares {}
  dict for {name inst} $::eco_cells {
    dict set spares [$inst getName] 1
  }
  set split 0
  set path ""
  foreach candidate [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    if {$path == "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set path_slack [get_property $path slack]
  set on_path {}
  foreach point [get_property $path points] {
    dict set on_path [get_full_name [get_property $point pin]] 1
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] != "output"} {
      continue
    }
    set name [get_full_name $pin]
    set cut [string last "/" $name]
    set inst [$block findInst [string range $name 0 $cut-1]]
    if {$inst == "NULL" || [dict exists $spares [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [string range $name $cut+1 end]] getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK"} {
      continue
    }
    set movable {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set load_pin [get_pins -quiet $load_name]
      if {[dict exists $on_path $load_name] || $load_pin == "" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property $load_pin slack_max] > $path_slack + $::split_room} {
        lappend movable $iterm
      }
    }
    if {$loads < 6 || [llength $movable] < 3} {
      continue
    }
    if {![info exists ::spare_free(BUFx2_ASAP7_75t_L)] || [llength $::spare_free(BUFx2_ASAP7_75t_L)] == 0} {
      utl::warn FLW 996 "no spare buffer left for the loads of [$net getName]"
      break
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $movable {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $movable]
    set buffer [take_spare BUFx2_ASAP7_75t_L [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set output [odb::dbNet_create $block "eco_split_net_[incr split]_$round"]
    foreach iterm $movable {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set ::touched [$net getName] $net
    dict set ::touched [$output getName] $output
    dict set ::eco_cells "split_${round}_$split" $buffer
    utl::info FLW 999 [format "%d of the %d loads of %s move behind %s, path slack %.1f ps" $count $loads \
      [$net getName] [$buffer getName] $path_slack]
  }
  if {$split == 0} {
    break
  }
  global_route -start_incremental
  set rerouted [dict merge $rerouted $::touched]
  reroute $::touched $::env(REPORTS_DIR)/6_0_eco_drc_split_$round.rpt
  file copy -force $::env(REPORTS_DIR)/6_0_eco_drc_split_$round.rpt $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  lassign [extracted_timing 6_0_split_$round] setup hold
}

# Hold ends under the margin in the fan-out of the changed nets take the nearest free spare buffer in front of
# their pin, the delay cell first. Ends of the base that the change does not reach are left as the base has
# them, and bank pins of the walk loop take no hold cell, so that the loop keeps its setup. Setup is not
# repaired here: a miss stops the stage, and hold still under the margin after three rounds is reported.
set changed_pins {}
set unknown 0
dict for {name net} $rerouted {
  if {[catch {$net getName}]} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net == ""} {
    incr unknown
    continue
  }
  lappend changed_pins {*}[get_pins -quiet -of_objects $sta_net]
}
if {$unknown > 0} {
  utl::warn FLW 994 "$unknown changed nets not found by the timer"
}
set reached {}
foreach pin [get_fanout -from $changed_pins -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
utl::info FLW 992 "[dict size $reached] ends in the fan-out of the changed nets"
set round 0
while {$hold < $::env(HOLD_SLACK_MARGIN) && $round < 3} {
  incr round
  set ::touched {}
  set mended 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set split [string last "/" $name]
    set inst [$block findInst [string range $name 0 $split-1]]
    if {$inst == "NULL" || ![dict exists $reached $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name $split+1 end]]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set master ""
    foreach kind {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
      if {[info exists ::spare_free($kind)] && [llength $::spare_free($kind)] > 0} {
        set master $kind
        break
      }
    }
    if {$master == ""} {
      utl::warn FLW 989 "no spare buffer left for hold at $name"
      break
    }
    set buffer [take_spare $master $x $y]
    set output [odb::dbNet_create $block "eco_hold_net_[incr ::eco_hold_nets]"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set ::touched [$net getName] $net
    dict set ::touched [$output getName] $output
    dict set ::eco_cells "hold_$::eco_hold_nets" $buffer
    utl::info FLW 976 [format "%s takes %s for hold, %.1f ps" $name [$buffer getName] [get_property $path slack]]
    incr mended
  }
  if {$mended == 0} {
    break
  }
  global_route -start_incremental
  set rerouted [dict merge $rerouted $::touched]
  reroute $::touched $::env(REPORTS_DIR)/6_0_eco_drc_hold_$round.rpt
  file copy -force $::env(REPORTS_DIR)/6_0_eco_drc_hold_$round.rpt $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  lassign [extracted_timing 6_0_hold_$round] setup hold
}
set ::eco_hold_nets [expr {[info exists ::eco_hold_nets] ? $::eco_hold_nets : 0}]
if {$hold < $::env(HOLD_SLACK_MARGIN)} {
  utl::warn FLW 993 [format "hold %.1f ps at the fast corner after the change, under the margin of %s ps" $hold $::env(HOLD_SLACK_MARGIN)]
}
if {$setup < 0} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_0_eco_setup.rpt
  utl::error FLW 977 [format "setup %.1f ps after the patch, which spares alone do not repair here" $setup]
}

# every base cell kept its master and place
set changed 0
dict for {name place} [inst_places] {
  if {![dict exists $base_places $name] || [dict get $base_places $name] != $place} {
    incr changed
    utl::warn FLW 978 "$name differs from the base"
  }
}
if {$changed > 0 || [dict size $base_places] != [llength [$block getInsts]]} {
  utl::error FLW 979 "$changed cells differ from the base"
}

# spares used and left in each cluster's region
set plan [open $::env(REPORTS_DIR)/spare_use.tsv w]
puts $plan "instance\tmaster\tx\ty\tused_for"
dict for {name inst} $::eco_cells {
  lassign [$inst getLocation] x y
  puts $plan [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name]
}
close $plan
set left 0
foreach master_name [array names ::spare_free] {
  incr left [llength $::spare_free($master_name)]
}

# regions of the clusters from the base's spare plan: band or not, and the unit around the cluster
array set region {}
set plan_file [open $::env(ECO_SPARE_PLAN)]
gets $plan_file
while {[gets $plan_file line] >= 0} {
  lassign [split $line "\t"] cluster x y band unit clock instance master
  set region($instance) [format "%-6s %s" [expr {$band ? "band" : "core"}] $unit]
}
close $plan_file
array set used {}
array set free {}
dict for {name inst} $::eco_cells {
  incr used($region([$inst getName]))
}
foreach master_name [array names ::spare_free] {
  foreach inst $::spare_free($master_name) {
    incr free($region([$inst getName]))
  }
}
set summary [open $::env(REPORTS_DIR)/spare_regions.txt w]
puts $summary [format "%-28s %6s %6s" region used left]
foreach name [lsort [array names free]] {
  puts $summary [format "%-28s %6d %6d" $name [expr {[info exists used($name)] ? $used($name) : 0}] $free($name)]
}
close $summary
utl::info FLW 980 [format "%d spares used (%d for hold), %d left, %d nets rerouted; walk loop %.1f ps before, %.1f ps after" \
  [dict size $::eco_cells] $::eco_hold_nets $left [dict size $rerouted] $walk_start [loop_slack]]
utl::info FLW 973 "ECO stage took [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
