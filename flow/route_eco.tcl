source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] hold_repair.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set platform $::env(PLATFORM_DIR)

# extracted parasitics for both corners
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The stage's port delays count from the register that stood nearest the mean clock arrival when the tree was
# built, and repair and routing have moved that mean since. Where ROUTED_PORT_REFERENCE is 1 the delays are set
# again on the extracted routed tree, as sign-off sets them, so that the port paths are repaired against the
# same reference as sign-off's.
if {$::env(ROUTED_PORT_REFERENCE)} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}

set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
utl::info FLW 951 [format "routed: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  $setup_before $hold_before]

# A repair is judged on estimated wires for the nets that it changes, and their detailed routes can take
# the margin back (hold at FF fell from +5.1 to +1.2 ps on one pool write-data pin, -0.6 ps at sign-off).
# Each round therefore extracts again, and the repair is repeated until the margin holds, three times at most.
proc extract_both_corners {platform spef} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Sign-off's extraction read one routed output's slew 3.7% above the flow's (324.4 ps against 312.9 ps at SS,
# for a limit of 320 ps), so where ROUTED_SLEW_MARGIN is set every pin keeps that many percent of its limit,
# and the slew repair of each round keeps the same margin.
set slew_margin [expr {[info exists ::env(ROUTED_SLEW_MARGIN)] ? $::env(ROUTED_SLEW_MARGIN) : 0}]
if {$slew_margin > 0} {
  set ::env(SLEW_MARGIN) $slew_margin
}
proc slew_short {margin} {
  return [expr {[sta::max_slew_check_slack] < [sta::max_slew_check_limit] * $margin / 100.0}]
}
utl::info FLW 955 [format "routed: worst slew slack %.1f ps against a limit of %.1f ps" \
  [sta::max_slew_check_slack] [sta::max_slew_check_limit]]

set block [ord::get_db_block]
set setup $setup_before
set hold $hold_before
set round 0
close [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt w]
set rounds [expr {[info exists ::env(ROUTED_REPAIR_ROUNDS)] ? $::env(ROUTED_REPAIR_ROUNDS) : 3}]
while {($setup < 0 || $hold < $::env(HOLD_SLACK_MARGIN) || [slew_short $slew_margin]) && $round < $rounds} {
  incr round

  # places before the repair, so that the nets of moved cells can be routed again
  array unset placed
  array set placed {}
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [$inst getLocation]
  }

  remove_fillers
  global_route -start_incremental
  repair_with_loops_kept
  detailed_placement
  check_placement -verbose

  # wires of nets whose cells are new or have moved are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) == [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 953 "round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  extract_both_corners $platform $spef
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  utl::info FLW 954 [format "round %d: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, slew slack %.1f ps" \
    $round $setup $hold [sta::max_slew_check_slack]]
}
if {$round == 0} {
  utl::info FLW 952 "routed database kept as it is"
}

# the final report takes the repaired database in place of the fill step's
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
