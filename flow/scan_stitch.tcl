set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 32}]
set stripe_height 4.0
set reset_ports {rst_n reg_rst_n}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver == ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# a synchronizer's first stage samples a reset port or a flop of the other clock, through buffers at most
proc first_stage {flop clock} {
  set iterm [$flop findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver == ""} {
      return 0
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [expr {[lsearch -exact $::scan_reset_ports [$driver getName]] >= 0}]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[string match "SDF*" [[$inst getMaster] getName]]} {
      return [expr {[clock_port [$inst findITerm CLK]] != $clock}]
    } else {
      return 0
    }
  }
  return 0
}
set ::scan_reset_ports $reset_ports

source [file join [file dirname [info script]] spares.tcl]

# scan flops by clock
array set flops {}
set total 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock == ""} {
    utl::error FLW 921 "scan flop [$inst getName] has no clock from a port"
  }
  lappend flops($clock) $inst
  incr total
}

# Chains of hardened blocks join the top's chains as segments, at the place of their scan_in pins, each with
# its own length from the block's chain report.
array set segment_lengths {}
if {[info exists ::env(BLOCK_SCAN_CHAINS)] && $::env(BLOCK_SCAN_CHAINS) != ""} {
  set report_file [open $::env(BLOCK_SCAN_CHAINS)]
  gets $report_file
  while {[gets $report_file line] >= 0} {
    set chain [lindex [split $line \t] 0]
    set segment_lengths($chain) [expr {[info exists segment_lengths($chain)] ? $segment_lengths($chain) + 1 : 1}]
  }
  close $report_file
}
set segments 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] == "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm clk]]
  if {$clock == "" || ![info exists flops($clock)]} {
    utl::error FLW 927 "block [$inst getName] has no clock of the top's flops"
  }
  for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
    if {![info exists segment_lengths($chain)]} {
      utl::error FLW 928 "no length for chain $chain of block [$inst getName]"
    }
    lappend flops($clock) [list segment $inst $chain $segment_lengths($chain)]
    incr segments
  }
}

# the clock with the most flops takes all chains but one for each other clock, and comes first
set clocks [lmap item [lsort -integer -decreasing -index 1 \
  [lmap clock [array names flops] {list $clock [llength $flops($clock)]}]] {lindex $item 0}]
set shares [lrepeat [llength $clocks] 1]
lset shares 0 [expr {$chain_count - [llength $clocks] + 1}]

# serpentine order over the die, then cut into chains of equal length
proc is_segment {element} {
  return [expr {[llength $element] == 4 && [lindex $element 0] == "segment"}]
}
proc element_weight {element} {
  return [expr {[is_segment $element] ? [lindex $element 3] : 1}]
}
# the first element before which the weights reach the target
proc weighted_index {weights target} {
  set sum 0
  set index 0
  foreach weight $weights {
    if {$sum >= $target} {
      return $index
    }
    incr sum $weight
    incr index
  }
  return $index
}
proc serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    if {[is_segment $inst]} {
      lassign [[[lindex $inst 1] findITerm "scan_in\[[lindex $inst 2]\]"] getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    set stripe [expr {int([ord::dbu_to_microns $y] / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chains {}
foreach clock $clocks share $shares {
  set stages [llength [lmap flop $flops($clock) {expr {![is_segment $flop] && [first_stage $flop $clock] ? $flop : [continue]}}]]
  utl::info FLW 925 "$clock: [llength $flops($clock)] scan flops, $stages synchronizer first stages, $share chains"
  set ordered [serpentine $flops($clock) $stripe_height]
  set count [llength $ordered]
  # with block segments the cut goes by length, a segment counting as its flops
  set weights [lmap element $ordered {element_weight $element}]
  set total [tcl::mathop::+ 0 {*}$weights]
  for {set part 0} {$part < $share} {incr part} {
    if {$segments == 0} {
      set first [expr {$part * $count / $share}]
      set last [expr {($part + 1) * $count / $share - 1}]
    } else {
      set first [weighted_index $weights [expr {$part * $total / $share}]]
      set last [expr {[weighted_index $weights [expr {($part + 1) * $total / $share}]] - 1}]
    }
    set chain [lrange $ordered $first $last]
    # the flop nearest the end that is no synchronizer first stage moves to the end; a block's segment may end
    # a chain as it is
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && ![is_segment [lindex $chain $last]] && [first_stage [lindex $chain $last] $clock]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 922 "chain $part of $clock holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $clock $chain]
  }
}

proc element_name {element} {
  if {[is_segment $element]} {
    return "[[lindex $element 1] getName]/scan_in\[[lindex $element 2]\]"
  }
  return [$element getName]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]"]
    $iterm connect $net
  }
  return $net
}

# stitch: scan_in to SI, QN to the next SI, the last QN through its gate to scan_out
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# a hardened block has no test_mode: its chain ends feed the top's next flop, not a port
set test_mode_port [$block findBTerm test_mode]
set test_mode [expr {$test_mode_port == "NULL" ? "NULL" : [$test_mode_port getNet]}]
if {$test_mode_port != "NULL" && $test_mode == "NULL"} {
  utl::error FLW 926 "test_mode drives nothing"
}
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set number 0
foreach entry $chains {
  lassign $entry clock chain
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    utl::error FLW 923 "scan port $number missing"
  }
  set net [$in_port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_port connect $net
  }
  set position 0
  foreach flop $chain {
    if {[is_segment $flop]} {
      lassign $flop kind inst segment length
      set scan_in [$inst findITerm "scan_in\[$segment\]"]
      set tied [$scan_in getNet]
      $scan_in disconnect
      if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
      $scan_in connect $net
      set scan_out [$inst findITerm "scan_out\[$segment\]"]
      set net [$scan_out getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_out_$segment"]
        $scan_out connect $net
      }
      puts $report "$number\t$clock\t$position\t[$inst getName]/scan_in\[$segment\]\t$length"
      incr position $length
      continue
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $report "$number\t$clock\t$position\t[$flop getName]"
    incr position
  }

  # The last flop has no reset, so scan_out would be unknown after reset in functional mode. A gate
  # passes it only while test_mode is high, and a buffer drives the port, since the port buffering
  # of the flow has already run.
  set tied [$out_port getNet]
  $out_port disconnect
  set cells {}
  if {$test_mode != "NULL"} {
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$number"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set net [odb::dbNet_create $block "scan_out_gated_$number"]
    [$gate findITerm Y] connect $net
    lappend cells $gate
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$number"]
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  lappend cells $buffer
  set pin [$out_port getBBox]
  foreach cell $cells {
    $cell setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $cell setPlacementStatus PLACED
  }
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 924 [format "chain %d on %s: %d flops, %s to %s" $number $clock $position \
    [element_name [lindex $chain 0]] [element_name [lindex $chain end]]]
  incr number
}
close $report
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
