# Setup kept in reserve for the functional ECO, in every setup repair of the base. The registers whose inputs the
# ECO revision's patch changes (ECO_RESERVE_REGISTERS) are repaired against ECO_RESERVE_UNCERTAINTY ps of setup
# uncertainty, so that the slower spares and their longer wires still meet setup once the patch takes them, and
# the walk loop's banks (LOOP_MACROS, as for hold repair) against LOOP_RESERVE_UNCERTAINTY ps, so that the loop
# keeps the specification's margin for the ECO. 0 keeps the constraints' own uncertainty. Reports and sign-off
# time the constraints as written.
proc eco_reserve_pins {variable patterns pin_name} {
  if {![info exists ::env($variable)] || $::env($variable) <= 0} {
    return {}
  }
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -setup $::env($variable) $pins
  }
  return $pins
}

proc eco_reserve_on {} {
  set registers [eco_reserve_pins ECO_RESERVE_UNCERTAINTY \
    [expr {[info exists ::env(ECO_RESERVE_REGISTERS)] ? $::env(ECO_RESERVE_REGISTERS) : ""}] CLK]
  set loop_patterns {u_pool/g_bank*.u_sram/u_macro g_lane*.u_chain/u_*/u_macro}
  if {[info exists ::env(LOOP_MACROS)]} {
    set loop_patterns $::env(LOOP_MACROS)
  }
  set banks [eco_reserve_pins LOOP_RESERVE_UNCERTAINTY $loop_patterns clk]
  if {[llength $registers] + [llength $banks] > 0} {
    utl::info FLW 943 "setup repaired with [llength $registers] registers of the ECO's patch and [llength $banks] walk-loop banks in reserve"
  }
  return [concat $registers $banks]
}

proc eco_reserve_off {pins} {
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -setup $pins
  }
}
