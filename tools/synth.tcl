set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# slow corner cells, macros last
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
# views of hardened blocks, at the slow corner
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
foreach lib $block_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set block_lefs [expr {[info exists ::env(SYNTH_BLOCK_LEFS)] ? $::env(SYNTH_BLOCK_LEFS) : {}}]
foreach lef $block_lefs {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port
set_thread_count $::env(SYNTH_THREADS)

# registers pair by name with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# flattened names keep the instance path, as u_pool/g_bank[0].u_sram/u_macro, and cells their unit's
set_flatten_separator /
set_keep_hierarchy -across $::env(SYNTH_UNITS)

# hardened blocks stay instances; a block top takes no lane count
set rtl_options {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) != ""} {
  lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
}
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v
