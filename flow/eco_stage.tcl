source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source [file join [file dirname [info script]] hold_repair.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]
set start [clock seconds]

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

proc reroute {nets} {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}

# patch on the routed base
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] eco_patch.tcl]
reroute $touched
lassign [extracted_timing 6_0_patched] setup hold

# repair of what the patch broke, with the cells that did not take part locked
if {$setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN)} {
  array set placed {}
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_with_loops_kept
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 1] == [[$inst getMaster] getName]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) == [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  reroute $touched
  extracted_timing 6_0_repaired
}

# clock leaves that took new flops, and the electrical limits after the patch
dict for {flop sink} $::eco_clock_sinks {
  set leaf [[[$block findInst $flop] findITerm CLK] getNet]
  set sinks [expr {[llength [$leaf getITerms]] - 1}]
  set slew [get_property [sta::find_pin "$flop/CLK"] slew_max_rise]
  utl::info FLW 974 [format "clock leaf %s drives %d sinks, %.1f ps of slew at %s" [$leaf getName] $sinks $slew $flop]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_0_eco_electrical.rpt
set electrical [open $::env(REPORTS_DIR)/6_0_eco_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
utl::info FLW 975 "$violations slew, capacitance or fanout violations after the patch"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
utl::info FLW 973 "ECO stage took [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
