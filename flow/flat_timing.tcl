set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER must be SS, TT or FF, not $corner"
}

# cells of the corner, and the macros' typical views, which the constraints derate
# The register libraries come from run-time copies (FLAT_SEQ_DIR) in which the clock gates' arc from CLK
# to GCLK has no condition on ENA and SE. With the stock condition OpenSTA passes no rising edge once SE is
# held at 1, as in shift mode, and leaves every gated register untimed.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
  }
  read_liberty [lindex [glob $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib] 0]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# both levels as netlists
# No model of the block is read, so each of its instances in the top links to the block's own netlist.
set block mqe_chain_walker
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mqe

# every instance of the block, and no other, gets the block's parasitics
set instances [get_cells -hierarchical -filter "ref_name == $block"]
set named $::env(FLAT_BLOCK_INSTANCES)
if {$instances == {}} {
  error "the top has no instance of $block"
}
foreach instance $instances {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] links to a model of $block, not to its netlist"
  }
  if {[get_full_name $instance] ni $named} {
    error "[get_full_name $instance] is an instance of $block and has no parasitics"
  }
}
foreach name $named {
  if {[get_cells -quiet $name] == {} || [get_property [get_cells $name] ref_name] != $block} {
    error "$name is not an instance of $block in the top"
  }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach name $named {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set summary_file $::env(FLAT_SUMMARY)
set reports [file rootname $summary_file]
file mkdir [file dirname $summary_file]
set summary [open $summary_file.part w]
puts $summary "FLAT corner $corner"
puts $summary "FLAT mode $::env(FLAT_MODE)"
puts $summary "FLAT block_instances [llength $instances]"

# drivers with loads and no parasitics, which leaves out the spare cells' open outputs
proc has_load {driver} {
  set pins [$driver connected_pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

report_parasitic_annotation -report_unannotated > $reports.annotation
set unannotated 0
set partial 0
set list ""
foreach line [split [exec cat $reports.annotation] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set list [expr {$partially == "" ? "unannotated" : "partial"}]
    if {$list == "partial"} {
      set partial $count
    }
    continue
  }
  set name [string trim $line]
  if {$list == "unannotated" && $name != "" && [has_load [sta::get_port_pin_error driver $name]]} {
    incr unannotated
  }
}
puts $summary "FLAT unannotated_drivers $unannotated"
puts $summary "FLAT partially_annotated_drivers $partial"

check_setup -verbose -unconstrained_endpoints > $reports.unconstrained
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} [exec cat $reports.unconstrained] -> unconstrained
puts $summary "FLAT unconstrained_endpoints $unconstrained"

# worst path of all, and of those that enter or leave an instance of the block
proc worst {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {$ends == {}} {
    return "none"
  }
  set end [lindex $ends 0]
  return [format "%.1f %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
}

set block_inputs [get_pins -of_objects $instances -filter "direction == input"]
set block_outputs [get_pins -of_objects $instances -filter "direction == output"]
foreach {side kind} {max setup min hold} {
  puts $summary "FLAT ${kind}_worst_ps [worst -path_delay $side]"
  puts $summary [format "FLAT %s_tns_ps %.1f" $kind [sta::total_negative_slack -$side]]
  puts $summary "FLAT ${kind}_into_block_ps [worst -path_delay $side -through $block_inputs]"
  puts $summary "FLAT ${kind}_out_of_block_ps [worst -path_delay $side -through $block_outputs]"
}

# the summary takes its name only once the session has ended well
close $summary
file rename -force $summary_file.part $summary_file
puts [exec cat $summary_file]
