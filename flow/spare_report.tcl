set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

define_corners typical slow
foreach {corner tag} {typical TT slow SS} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(SPARE_DB)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# area by kind, and the core's utilization with and without the spares
array set count {}
array set area {}
set spare_area 0.0
set cell_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match "CORE*" $type] && $type != "BLOCK"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $size}]
  if {[string match "spare_*" [$inst getName]]} {
    set kind [$master getName]
    incr count($kind)
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) + $size : $size}]
    set spare_area [expr {$spare_area + $size}]
    lappend spares [sta::find_instance [$inst getName]]
  }
}

set out [open $::env(SPARE_REPORT) w]
puts $out [format "%-22s %6s %10s" kind cells area_um2]
foreach kind [lsort [array names count]] {
  puts $out [format "%-22s %6d %10.2f" $kind $count($kind) $area($kind)]
}
puts $out [format "%-22s %6d %10.2f" total [llength $spares] $spare_area]
puts $out [format "utilization with spares %.2f%%, without %.2f%% (cells and macros over the core, taps and fill aside)" \
  [expr {100.0 * $cell_area / $core_area}] [expr {100.0 * ($cell_area - $spare_area) / $core_area}]]

# leakage of every spare, and the internal power of the spare flops, whose clock toggles every cycle
foreach corner {typical slow} {
  set leakage 0.0
  set flop_internal 0.0
  foreach inst $spares {
    lassign [sta::instance_power $inst [sta::find_corner $corner]] internal switching leak total
    set leakage [expr {$leakage + $leak}]
    if {[string match "SDF*" [get_property $inst ref_name]]} {
      set flop_internal [expr {$flop_internal + $internal}]
    }
  }
  puts $out [format "%s: spare leakage %.3f uW, spare flop clock and internal power %.3f uW" \
    $corner [expr {$leakage * 1e6}] [expr {$flop_internal * 1e6}]]
}
close $out
puts [exec cat $::env(SPARE_REPORT)]
