# spare flops are sinks of the tree, and the tree builder stops on a dont_touch sink
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# the banks of one walk loop share their clock path down to a root buffer amid them, so that the
# variation of the tree above it cancels between launch and capture
proc shared_clock {name macros} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set source [[[lindex $macros 0] findITerm clk] getNet]
  set branch [odb::dbNet_create $block "${name}_clock"]
  $branch setSigType CLOCK
  set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_root"]
  [$root findITerm A] connect $source
  [$root findITerm Y] connect $branch

  set sum_x 0
  set sum_y 0
  set count 0
  # a leaf buffer beside each bank's clock pin
  foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaf_net [odb::dbNet_create $block "${name}_clock_$count"]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "${name}_clock_leaf_$count"]
    [$leaf findITerm A] connect $branch
    [$leaf findITerm Y] connect $leaf_net
    $pin disconnect
    $pin connect $leaf_net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $root setPlacementStatus PLACED
}

# a hardened chain walker has no pool and one pair of banks under its own names
if {[[ord::get_db_block] findInst "u_pool/g_bank\[0\].u_sram/u_macro"] != "NULL"} {
  shared_clock pool [lmap bank {0 1 2 3 4 5 6 7} {
    [ord::get_db_block] findInst "u_pool/g_bank\[$bank\].u_sram/u_macro"
  }]
}
if {[set even [[ord::get_db_block] findInst u_even/u_macro]] != "NULL"} {
  shared_clock chain [list $even [[ord::get_db_block] findInst u_odd/u_macro]]
}
set lane 0
while {[set even [[ord::get_db_block] findInst "g_lane\[$lane\].u_chain/u_even/u_macro"]] != "NULL"} {
  shared_clock "chain_$lane" [list $even [[ord::get_db_block] findInst "g_lane\[$lane\].u_chain/u_odd/u_macro"]]
  incr lane
}
global_connect
detailed_placement
