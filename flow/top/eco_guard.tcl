# The timing ECO's guard on the nets that keep their wires (eco.tcl):
# global routing may take a few more wires off than the ECO removed, but a
# session whose pin access took every wire off must stop before the router.
# Sourced by eco.tcl and by tests/eco/wire_guard_probe.tcl.

# signal nets of the block that have a routed wire
proc eco_wired {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# stops when fewer than 95% of the nets left with wires after the removal
# (wired - destroyed) still have them
proc eco_wire_guard {block wired destroyed} {
  set kept [eco_wired $block]
  utl::info FLW 76 "$kept nets keep their wires, of [expr {$wired - $destroyed}] left after the removal."
  if {$kept < 0.95 * ($wired - $destroyed)} {
    error "eco: only $kept nets keep their wires"
  }
  return $kept
}
