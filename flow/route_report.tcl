set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set reports $::env(ROUTE_REPORTS)
set spef $::env(ROUTE_SPEF)

# one corner a session
# The SDC sets port delays against the register nearest the mean clock arrival. With several corners loaded it
# takes one register for all of them, so each corner is timed alone, as at sign-off. The typical session
# extracts and writes the SPEF that the slow and fast sessions read.
set corner $::env(ROUTE_CORNER)
set tags {typical TT slow SS fast FF}
if {![dict exists $tags $corner]} {
  error "ROUTE_CORNER must be one of [dict keys $tags], not $corner"
}
set tag [dict get $tags $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# hardened blocks, each with one model a corner (NAME_tt.lib, NAME_ss.lib, NAME_ff.lib)
if {[info exists ::env(ROUTE_BLOCK_MODELS)]} {
  foreach model $::env(ROUTE_BLOCK_MODELS) {
    read_liberty -corner $corner ${model}_[string tolower $tag].lib
  }
}

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1

# one set of extraction rules serves every corner
if {$corner == "typical"} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef
}

# The SPEF is read before the SDC, so that the reference register is chosen on the extracted wires, and again
# after it, because the SDC's driving cells and loads are timed only from the next read.
read_spef $spef
read_sdc $::env(ROUTE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# A level may lack a loop's banks: the hardened chain walker has no pool, and the top's chain banks lie inside
# its blocks. A level names its own banks in ROUTE_POOL_MACROS and ROUTE_CHAIN_MACROS, empty for none.
proc loop_banks {variable patterns} {
  if {[info exists ::env($variable)]} {
    set patterns $::env($variable)
  }
  if {$patterns == ""} {
    return {}
  }
  return [get_cells $patterns]
}

# the worst path over every path group
proc worst {args} {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {$slacks == {}} {
    return "none"
  }
  return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

# the summary takes its name only once the session has ended well
set summary_file $reports/route_summary_$corner.txt
set summary [open $summary_file.part w]

if {$corner == "typical"} {
  # signal nets that reach two pins or more and have no wire
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] == "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "ROUTE unrouted net [$net getName]"
      }
    }
  }

  # largest slew at a clock pin of a register or macro
  set clock_slew 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
  }

  # port registers against the mean clock arrival of the registers of their clock
  array set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend arrivals([get_name $clock]) [get_property $pin arrival_max_rise]
      }
    }
  }
  foreach clock [array names arrivals] {
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals($clock)] / [llength $arrivals($clock)]}]
  }
  set port_cells [concat [get_cells -of_objects [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] \
                         [get_cells -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  set port_offset 0.0
  foreach cell [lsort -unique $port_cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin == "" || ![get_property $clock_pin is_register_clock]} {
      continue
    }
    foreach clock [get_property $clock_pin clocks] {
      set offset [expr {abs([get_property $clock_pin arrival_max_rise] - $mean([get_name $clock]))}]
      set port_offset [expr {max($port_offset, $offset)}]
    }
  }

  puts $summary "ROUTE unrouted_nets $unrouted"
  puts $summary [format "ROUTE clock_pin_slew_typical_ps %.1f" $clock_slew]
  puts $summary [format "ROUTE port_register_offset_typical_ps %.1f" $port_offset]
}

if {$corner == "slow"} {
  set pool [loop_banks ROUTE_POOL_MACROS {u_pool/g_bank*.u_sram/u_macro}]
  if {$pool != {}} {
    set pool_address [get_pins -of_objects $pool -filter "name =~ addr_in* || name =~ ce_in"]
  }
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/route_setup.rpt
  if {$pool != {}} {
    report_checks -path_delay max -from $pool -to $pool_address -group_path_count 4 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/route_walk_loop.rpt
  }
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/route_hold_slow.rpt

  puts $summary [format "ROUTE setup_wns_slow_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "ROUTE setup_tns_slow_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "ROUTE hold_wns_slow_ps %.1f" [sta::worst_slack -min]]
  if {$pool != {}} {
    puts $summary "ROUTE walk_loop_slow_ps [worst -path_delay max -from $pool -to $pool_address]"
  }

  # worst setup slack of each path class
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  set chains [loop_banks ROUTE_CHAIN_MACROS {g_lane*.u_chain/u_*/u_macro}]
  set flops [get_cells [all_registers -cells] -filter "ref_name !~ fakeram*"]
  set register_data [get_pins -of_objects $flops -filter "direction == input && name != CLK"]
  set register_clocks [get_pins -of_objects $flops -filter "name == CLK"]
  set classes {}
  if {$chains != {}} {
    lappend classes chain_loop $chains [get_pins -of_objects $chains -filter "name =~ addr_in* || name =~ ce_in"]
  }
  foreach {class from to} [list {*}$classes \
      macro_read $macros $register_data \
      macro_input $register_clocks $macro_inputs \
      port_input [all_inputs -no_clocks] {} \
      port_output {} [all_outputs] \
      register $register_clocks $register_data] {
    set range {}
    if {$from != {}} {
      lappend range -from $from
    }
    if {$to != {}} {
      lappend range -to $to
    }
    puts $summary "ROUTE class_${class}_slow_ps [worst -path_delay max {*}$range]"
  }
}

if {$corner == "fast"} {
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 1 > $reports/route_hold.rpt
  puts $summary [format "ROUTE hold_wns_fast_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "ROUTE hold_tns_fast_ps %.1f" [sta::total_negative_slack -min]]
}

close $summary
file rename -force $summary_file.part $summary_file
puts [exec cat $summary_file]
