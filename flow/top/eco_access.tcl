# Pin access of an edited layout, in a session of its own (eco.tcl runs it
# with exec): the access points that the database holds from the routed
# layout are read, pin access is run again as the router will run it, and
# every signal pin whose access point changed is written to ACCESS_OUT, one
# "INST/PIN" a line. In the ECO's own session, with global routing in its
# incremental mode, pin access took the wires of every signal net off
# (63,048 of them; the ECO route was then a full route).
#
# ACCESS_DB: the edited layout; ACCESS_OUT: the list; ACCESS_THREADS
read_db $::env(ACCESS_DB)
set block [ord::get_db_block]

proc access_points {block} {
  set points [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set aps {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend aps [list {*}[$ap getPoint] [[$ap getLayer] getName]]
      }
      dict set points [$inst getName]/[[$iterm getMTerm] getName] $aps
    }
  }
  return $points
}

set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
set before [access_points $block]
set_thread_count $::env(ACCESS_THREADS)
pin_access -verbose 0
set moved {}
# a macro's pins have no preferred access point before or after
foreach {pin aps} [access_points $block] {
  if {![dict exists $before $pin] || [dict get $before $pin] ne $aps} {
    lappend moved $pin
  }
}
set f [open $::env(ACCESS_OUT) w]
foreach pin $moved {
  puts $f $pin
}
close $f
utl::info FLW 75 "[dict size $before] signal pins, $wired nets with wires; [llength $moved] pins with new access points."
