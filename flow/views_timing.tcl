set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(VIEWS_CORNER)
set top [expr {[info exists ::env(VIEWS_TOP)] ? $::env(VIEWS_TOP) : "mqe"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$::env(VIEWS_MODEL) ne ""} {
  # the block as its views: the abstract and the Liberty model inside a wrapper with the same ports
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_NETLIST)
  link_design ${top}_view
} else {
  # the block itself: its netlist on the corner's cells, with the extracted parasitics
  foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] {
    read_lef $lef
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)

# Every compared port gets a zero delay to its clock's edge at the clock pin, and no uncertainty, so that a
# setup slack reads as the period less the setup time, a hold slack as the hold time negated, and an output's
# arrival as its clock to output. The same slew drives every input and both clock pins.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $::env(VIEWS_SLEW) [all_inputs]
proc port_clock {port} {
  expr {[string match reg_* $port] ? "reg_clk" : "clk"}
}
foreach port $::env(VIEWS_PORTS) {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock [port_clock $port] $object
  } else {
    set_output_delay 0 -clock [port_clock $port] $object
  }
}

# a search frees the paths of the one before, so each value is read at once
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_arrival {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set table [open $::env(VIEWS_TIMING) w]
puts $table "port\tclock\tcheck\tedge\tps"
foreach port $::env(VIEWS_PORTS) {
  set object [get_ports $port]
  set clock [port_clock $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {[get_property $object direction] eq "input"} {
      set setup [worst_slack -${edge}_from $object -path_delay max]
      set hold [worst_slack -${edge}_from $object -path_delay min]
      set values [list setup [expr {$setup eq "none" ? $setup : $period - $setup}] \
                       hold [expr {$hold eq "none" ? $hold : -$hold}]]
    } else {
      set values [list late [worst_arrival -${edge}_to $object -path_delay max] \
                       early [worst_arrival -${edge}_to $object -path_delay min]]
    }
    foreach {check value} $values {
      puts $table [format "%s\t%s\t%s\t%s\t%s" $port $clock $check $edge \
        [expr {$value eq "none" ? $value : [format %.2f $value]}]]
    }
  }
}
close $table
