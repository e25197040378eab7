set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {SS TT FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# each corner's cells, with the macros' typical views at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_verilog $::env(VIEWS_NETLIST)
link_design mqe
read_spef $::env(VIEWS_SPEF)

# The mode's constraints pick the register nearest each clock's mean arrival over all three corners. This runs
# on the timer of the comparison: in shift mode the layout tool's picked a register behind a clock gate, whose
# clock OpenSTA stops with the test enable at 1, and 528 more endpoints went unconstrained there.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set reference [open $::env(VIEWS_REFERENCE) w]
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
  # the netlist is flat, so a slash inside an instance's name is escaped
  set cell [get_full_name [get_cells -of_objects $pin]]
  puts $reference "$clock=[string map {/ \\/} $cell]/[get_property $pin lib_pin_name]"
  foreach corner $corners {
    puts "$clock mean arrival at $corner: [format %.1f [mean_clock_arrival $clock $corner]] ps"
  }
}
close $reference
