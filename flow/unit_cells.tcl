# standard cells by the first level of the instance path, without taps, fill and macros
proc write_unit_cells {path} {
  array set cells {}
  array set area {}
  array set unit_slvt {}
  set total 0
  set total_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} {
      continue
    }
    set name [string map {"\\" ""} [$inst getName]]
    if {[regexp {^g_lane\[\d+\]\.(u_\w+)/} $name -> walker]} {
      set unit "g_lane\[*\].$walker"
    } elseif {[regexp {^(u_\w+)/} $name -> unit]} {
    } else {
      set unit "(top and added by layout)"
    }
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells($unit)
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $cell_area : $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
      incr unit_slvt($unit)
    }
  }

  set out [open $path w]
  puts $out [format "%-28s %8s %10s %8s" unit cells area_um2 slvt]
  foreach unit [lsort [array names cells]] {
    set unit_count [expr {[info exists unit_slvt($unit)] ? $unit_slvt($unit) : 0}]
    puts $out [format "%-28s %8d %10.1f %8d" $unit $cells($unit) $area($unit) $unit_count]
  }
  puts $out [format "%-28s %8d %10.1f %8d" total $total $total_area $slvt]
  puts $out [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max(1, $total)}]]
  close $out
}
