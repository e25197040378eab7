add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top's straps stop at the blocks, which hold their own grid up to M8, and they keep off the blocks' north
# edges, where the blocks' pins stand on M5 and M7 tracks and are reached straight from the north. Obstructions
# hold the grid off both while it is built, and flow/mqe8/pdn_post.tcl removes them. The blocks' abstracts keep
# their own shapes on M6, so that the top routes over them there.
set ::pdn_holds {}
set pin_clearance [ord::microns_to_dbu $::env(BLOCK_PIN_CLEARANCE)]
set tech [[ord::get_db] getTech]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "mqe_chain_walker"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M5 M8} {
    lappend ::pdn_holds [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer {M5 M6 M7} {
    lappend ::pdn_holds [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
      [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_clearance}]]
  }
}

# As in the released block: rails, M5 straps, and the M8/M9 mesh whose M9 straps are the supply pins. The
# straps stop at the hardened blocks, which hold their own grid up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 0.5 -pitch 10.8 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 and V7 cuts need 45 nm of space, V8 cuts a 114 nm pitch
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The blocks' supply pins are M8 straps. The top's M9 straps cross them at any x and join them there.
define_pdn_grid -name walkers -voltage_domains CORE -macro -cells mqe_chain_walker -grid_over_boundary
add_pdn_connect -grid walkers -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}
