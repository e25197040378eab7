# The extraction depends on the Liberty files read before it, so every library of the design is read first.
# With none, the extracted net resistance came out a third lower, and with the LVT cells alone it still differed.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over the whole die, so the chip routes nothing across it, unless
# VIEWS_ABSTRACT gives other options (a hardened block that leaves a layer to its top).
set abstract_options {-bloat_occupied_layers}
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) ne ""} {
  set abstract_options $::env(VIEWS_ABSTRACT)
}
write_abstract_lef {*}$abstract_options $::env(VIEWS_LEF)

# netlist, physical-only cells left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# The kit's rules hold one model and no minimum or maximum, so the one extraction stands for every corner.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
