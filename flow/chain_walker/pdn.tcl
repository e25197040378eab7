add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps, and M8 straps that are the block's supply pins. The top's M9 mesh crosses the M8 straps at
# any x, whatever the block's place against the top's strap pitch. M6 and M7 carry no straps: M6 is the top's
# over the block, and the block's wires to the north edge run over the banks on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 0.5 -pitch 10.8 -offset 2.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 and V7 cuts need 45 nm of space
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows $::env(PDN_STACK_ROWS)

# bank supply pins are M4 stripes under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}
