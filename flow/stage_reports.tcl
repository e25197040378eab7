source [file join [file dirname [info script]] unit_cells.tcl]

proc worst_path_slack {args} {
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    return [format "%.1f" [get_property $path slack]]
  }
  return "none"
}

# cells of the worst loop paths that repair added for hold
proc hold_cells_on_paths {args} {
  set cells {}
  foreach path [find_timing_paths {*}$args -group_path_count 200] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[string match "hold*" $name]} {
        lappend cells $name
      }
    }
  }
  return [lsort -unique $cells]
}

proc write_stage_reports {stage {parasitics -placement}} {
  set reports $::env(REPORTS_DIR)
  write_unit_cells $reports/${stage}_cells.txt
  estimate_parasitics $parasitics

  # the loops' banks, which a level may lack (a hardened chain walker has no pool)
  set pool_patterns {u_pool/g_bank*.u_sram/u_macro}
  set chain_patterns {g_lane*.u_chain/u_*/u_macro}
  if {[info exists ::env(STAGE_POOL_MACROS)]} {
    set pool_patterns $::env(STAGE_POOL_MACROS)
  }
  if {[info exists ::env(STAGE_CHAIN_MACROS)]} {
    set chain_patterns $::env(STAGE_CHAIN_MACROS)
  }
  set pool [expr {$pool_patterns == "" ? {} : [get_cells -quiet $pool_patterns]}]
  set pool_address [expr {$pool == "" ? {} : [get_pins -of_objects $pool -filter "name =~ addr_in* || name =~ ce_in"]}]
  set chains [expr {$chain_patterns == "" ? {} : [get_cells -quiet $chain_patterns]}]
  set chain_address [expr {$chains == "" ? {} : [get_pins -of_objects $chains -filter "name =~ addr_in* || name =~ ce_in"]}]

  # whole design, slow corner for setup and fast for hold
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -digits 1 \
    > $reports/${stage}_hold.rpt

  # walk loops, from a pool or chain bank's read data to the next address and enable
  if {$pool != ""} {
    report_checks -path_delay max -corner slow -from $pool -to $pool_address -group_path_count 4 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_walk_loop.rpt
  }
  if {$chains != ""} {
    report_checks -path_delay max -corner slow -from $chains -to $chain_address -group_path_count 4 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_chain_loop.rpt
  }

  # hold into the pool's address and enable pins
  if {$pool != ""} {
    report_checks -path_delay min -corner fast -to $pool_address -group_path_count 4 \
      -format full_clock_expanded -digits 1 > $reports/${stage}_pool_address_hold.rpt
  }

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "setup WNS slow          %.1f ps" [sta::worst_slack -max -corner slow]]
  puts $summary [format "setup TNS slow          %.1f ps" [sta::total_negative_slack -max -corner slow]]
  puts $summary [format "hold WNS fast           %.1f ps" [sta::worst_slack -min -corner fast]]
  puts $summary [format "hold WNS slow           %.1f ps" [sta::worst_slack -min -corner slow]]
  if {$pool != ""} {
    puts $summary "walk loop slack slow     [worst_path_slack -path_delay max -corner slow -from $pool -to $pool_address] ps"
  }
  if {$chains != ""} {
    puts $summary "chain loop slack slow    [worst_path_slack -path_delay max -corner slow -from $chains -to $chain_address] ps"
  }
  if {$pool != ""} {
    puts $summary "pool address hold fast   [worst_path_slack -path_delay min -corner fast -to $pool_address] ps"
  }
  set on_loop [hold_cells_on_paths -path_delay max -corner slow -from [concat $pool $chains] \
    -to [concat $pool_address $chain_address]]
  puts $summary "hold cells on the 200 worst loop paths: [llength $on_loop] $on_loop"

  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]]} {
      incr hold_cells
    }
  }
  puts $summary "hold cells              $hold_cells"

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set sram_arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      }
    }
    set register_arrivals {}
    set largest_slew 0
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin is_register_clock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
      }
      set largest_slew [expr {max($largest_slew, [get_property $pin slew_max_rise])}]
    }
    set register_arrivals [lsort -real $register_arrivals]
    set sram_arrivals [lsort -real $sram_arrivals]
    puts $summary [format "register clock arrival   %.1f to %.1f ps (slow, late)" \
      [lindex $register_arrivals 0] [lindex $register_arrivals end]]
    puts $summary [format "SRAM clock arrival       %.1f to %.1f ps (slow, late)" \
      [lindex $sram_arrivals 0] [lindex $sram_arrivals end]]
    puts $summary [format "largest clock pin slew   %.1f ps (slow)" $largest_slew]
  }
  close $summary
  report_design_area
}
