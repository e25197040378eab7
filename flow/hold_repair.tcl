# timing repair with the walk loops kept free of hold cells, after the tree and after global routing
source [file join [file dirname [info script]] eco_reserve.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

proc repair_with_loops_kept {} {
  set held [hold_port_nets]
  # hold repair may use the delay cells that the platform's list bars with the weak cells
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]

  # every net between a pool or chain bank's read data and the next address or enable takes no hold
  # cells, so that hold repair of short paths into the banks lands on their own branches
  set loop_patterns {u_pool/g_bank*.u_sram/u_macro g_lane*.u_chain/u_*/u_macro}
  if {[info exists ::env(LOOP_MACROS)]} {
    set loop_patterns $::env(LOOP_MACROS)
  }
  set loop_macros [get_cells $loop_patterns]
  set loop_starts [get_pins -of_objects $loop_macros -filter "name =~ rd_out*"]
  set loop_ends [get_pins -of_objects $loop_macros -filter "name =~ addr_in* || name =~ ce_in"]
  set ahead {}
  foreach pin [get_fanout -from $loop_starts] {
    dict set ahead [get_full_name $pin] 1
  }
  set loop_pins {}
  foreach pin [get_fanin -to $loop_ends] {
    if {[dict exists $ahead [get_full_name $pin]]} {
      lappend loop_pins $pin
    }
  }
  set loop_nets [lsort -unique [get_nets -quiet -of_objects $loop_pins]]
  utl::info FLW 941 "[llength $loop_nets] walk-loop nets kept free of hold cells"
  set_dont_touch $loop_nets

  # Macro inputs may keep a hold margin of their own. Their views are typical only, and sign-off's
  # extraction read their hold about 2.5 ps below the flow's, so the constraints' 8 ps of hold uncertainty
  # is raised on their clock pins alone while hold is repaired.
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
  if {$::env(MACRO_HOLD_MARGIN) > 0} {
    set_clock_uncertainty -hold [expr {8 + $::env(MACRO_HOLD_MARGIN)}] $macro_clocks
  }
  repair_timing_helper -max_buffer_percent 40 {*}[env_var_or_empty HOLD_REPAIR_ARGS]
  if {$::env(MACRO_HOLD_MARGIN) > 0} {
    unset_clock_uncertainty -hold $macro_clocks
  }
  unset_dont_touch $loop_nets

  # A design may bar the delay cells again once hold is repaired (DELAY_CELLS_AFTER_HOLD = 0), so that the
  # setup and slew repairs below buffer long nets with buffers: on the eight-lane top they put 165 weak delay
  # cells on long nets, two of them 290 ps of its worst path after the tree.
  if {[info exists ::env(DELAY_CELLS_AFTER_HOLD)] && !$::env(DELAY_CELLS_AFTER_HOLD)} {
    set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]
  }

  # the loop nets themselves may then be buffered and sized for setup
  set reserved [eco_reserve_on]
  repair_timing -setup -repair_tns 100 -verbose
  eco_reserve_off $reserved

  # a weak delay cell that hold repair put on a long net can break the slew limit at the slow corner
  repair_design_helper
  release_port_nets $held
}
