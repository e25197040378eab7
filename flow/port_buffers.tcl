# Every port meets the logic through a buffer, which sign-off's electrical check asks for. In the fast grade the
# repairs took the buffer off rst_n more than once (run s11c: timing-driven global placement's own design repair
# left rst_n on a NAND2 of the logic reset's bypass; after the buffer was put back, hold repair after the tree
# moved the synchronizer's first flop onto the port's net again).
#
# restore_port_buffers gives each input whose net reaches a logic gate directly a buffer again, of the kind that
# port buffering used, with every load of the port behind it. Buffers, inverters, delay cells and flops may sit
# on a port net; clock inputs are left to the tree, and the inputs that sign-off holds by case analysis
# (PORT_BUFFER_SKIP) are left as they are. hold_port_nets keeps the nets of the ports that PORT_NETS_HELD names
# out of a repair. Holding every port's net was tried on that base and left hold at -32.4 ps, since hold repair
# then could not delay the scan inputs, which drive their chains' first flops directly.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
  set skipped [concat clk reg_clk [expr {[info exists ::env(PORT_BUFFER_SKIP)] ? $::env(PORT_BUFFER_SKIP) : ""}]]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || [$bterm getName] in $skipped || $net == "NULL"} {
      continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB|DFF|SDF|DHL|DLL|ICG)} $name]} {
        set gate "[[$iterm getInst] getName] ($name)"
        break
      }
    }
    if {$gate == ""} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "port_buffer_[$bterm getName]"]
    set output [odb::dbNet_create $block "port_net_[$bterm getName]"]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::info FLW 944 "[$bterm getName] met $gate directly and takes a port buffer again"
    incr restored
  }
  if {$restored > 0} {
    global_connect
    utl::info FLW 945 "$restored input ports buffered again after global placement"
  }
}

proc hold_port_nets {} {
  if {![info exists ::env(PORT_NETS_HELD)] || [llength $::env(PORT_NETS_HELD)] == 0} {
    return {}
  }
  set nets [get_nets -quiet -of_objects [get_ports $::env(PORT_NETS_HELD)]]
  set_dont_touch $nets
  return $nets
}

proc release_port_nets {nets} {
  if {[llength $nets] > 0} {
    unset_dont_touch $nets
  }
}
