# slow corner libraries, macros last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# constraints: every object they name must exist, and every endpoint must be timed
read_sdc $::env(CHECK_SDC)
puts "CHECK constraints read"
check_setup -verbose
puts "CHECK timing setup done"

# placement legality, macros included
check_placement -verbose
puts "CHECK placement legal"

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "CHECK [llength $macros] macros inside the die"

# supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] == "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "FAIL supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "CHECK supplies connected"
puts "CHECK done"
