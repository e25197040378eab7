set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(VIEWS_CORNER)

# One corner alone in the session: with several loaded, every view takes the slow corner's clock to output.
# The macros have typical views only, which stand in at every corner.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# the SDC has no driving cell, which the model would otherwise count into every arc
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The layout tool's own settings for the model's timing, kept with the tools (VIEWS_HOOK): the sign-off
# timer is the reference that the models must follow.
if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
  source $::env(VIEWS_HOOK)
}

set cell [expr {[info exists ::env(VIEWS_CELL)] ? $::env(VIEWS_CELL) : "mqe"}]
set name ${cell}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $cell $::env(VIEWS_LIBERTY)
