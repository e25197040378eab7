add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, and the M8/M9 mesh whose M9 straps are the block's supply pins. M6 carries no
# straps: it is the only horizontal signal layer over the macro rows, and the M5 straps reach the M8
# mesh at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M8 straps stand at twice the M5 pitch. Between M8 crossings 32.4 um apart, the 0.12 um M5 straps
# alone dropped 24 mV at typical (3.4% of the supply).
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 0.5 -pitch 10.8 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 and V7 cuts need 45 nm of space, V8 cuts a 114 nm pitch.
# Each M5 to M8 stack keeps PDN_STACK_ROWS cuts a level. At three its M6 pad is 0.21 um tall and covers
# four M6 tracks, where the full array under the 0.5 um strap covers eight, and M6 is the only horizontal
# signal layer over the macros.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins are M4 stripes under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}
