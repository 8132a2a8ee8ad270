# Probe of the timing ECO's wire guard (flow/top/eco_guard.tcl) on a routed
# database (PROBE_DB), in two cases: the ECO's removal alone (wires taken
# off 100 signal nets), where the guard must pass; and the same with wires
# taken off a further fifth of the nets, as global routing would if it
# dropped wires that the ECO kept, where the guard must stop. Nothing is
# written. Exits 1 unless both cases behave so.
# openroad -no_init -no_splash -exit tests/eco/wire_guard_probe.tcl
source [file join [file dirname [info script]] .. .. flow top eco_guard.tcl]
set db [ord::get_db]
odb::read_db $db $::env(PROBE_DB)
set block [[$db getChip] getBlock]

proc strip {block count} {
  set taken 0
  foreach net [$block getNets] {
    if {$taken >= $count} {
      break
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

set wired [eco_wired $block]
set destroyed [strip $block 100]
puts "probe: $wired nets with wires, $destroyed lose them in the ECO's removal"
set status 0
if {[catch {eco_wire_guard $block $wired $destroyed} message]} {
  puts "probe: FAIL, the guard stopped on the removal alone: $message"
  set status 1
} else {
  puts "probe: the guard passes on the removal alone"
}
set further [strip $block [expr {($wired - $destroyed) / 5}]]
puts "probe: $further more nets lose their wires"
if {[catch {eco_wire_guard $block $wired $destroyed} message]} {
  puts "probe: the guard stops: $message"
} else {
  puts "probe: FAIL, the guard passed with $further more nets unrouted"
  set status 1
}
exit $status
