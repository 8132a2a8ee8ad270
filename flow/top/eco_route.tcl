# Routing of the timing ECO again, from the database that eco.tcl writes
# before its router (5_4_eco_unrouted.odb), after the router stopped with
# DRT-1231 (a pin without an access point) on a net that still had its
# wires. Every net of the named pins' cells, and of the runs of abutting
# cells that hold them, loses its wires too; then detailed routing, fill,
# and this folder's 5_route.odb as in eco.tcl.
#
# ECO_STOP_LOGS: logs of the stopped routers; each "[ERROR DRT-1231] Pin
# INST/PIN does not have access point" line names a pin
# ECO_ROUTE_RESUME=1: the router's run again with no pin named, after a
# router that was stopped from outside (the first ECO router on the fifth
# machine was killed for memory, beside a sign-off run)
# ECO_ROUTE_ALL=1: every signal net loses its wires and is routed anew
# along its global route guides. The router stops with DRT-1231 when a
# net's old wire meets a pin in a routing window that none of the pin's
# new access points lies in; with no old wires it cannot meet that.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_unrouted.odb 5_route.sdc
set block [ord::get_db_block]

set pins {}
foreach log $::env(ECO_STOP_LOGS) {
  set f [open $log]
  foreach line [split [read $f] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $f
}
set pins [lsort -unique $pins]
set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME) == 1}]
if {[llength $pins] == 0 && !$resume && !([info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1)} {
  error "eco_route: no DRT-1231 pin in $::env(ECO_STOP_LOGS)"
}

proc eco_signal_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend result $net
    }
  }
  return $result
}

# the named cells, then the runs of abutting cells that hold them
set named [dict create]
foreach pin $pins {
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  # the database keeps the escapes of bus names (the log's form); the
  # unescaped form is tried as well
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_route: no cell $inst_name (pin $pin)"
  }
  dict set named $inst_name $inst
}
set nets [dict create]
foreach {name inst} $named {
  set y [lindex [$inst getLocation] 1]
  set cells {}
  foreach other [$block getInsts] {
    if {[lindex [$other getLocation] 1] == $y && ![[$other getMaster] isBlock] &&
        [llength [eco_signal_nets $other]] > 0} {
      lappend cells [list [[$other getBBox] xMin] [[$other getBBox] xMax] $other]
    }
  }
  set cells [lsort -integer -index 0 $cells]
  set at [lsearch -exact -index 2 $cells $inst]
  set lo $at
  while {$lo > 0 && [lindex $cells [expr {$lo - 1}] 1] >= [lindex $cells $lo 0]} {
    incr lo -1
  }
  set hi $at
  while {$hi < [llength $cells] - 1 && [lindex $cells [expr {$hi + 1}] 0] <= [lindex $cells $hi 1]} {
    incr hi
  }
  foreach cell [lrange $cells $lo $hi] {
    foreach net [eco_signal_nets [lindex $cell 2]] {
      dict set nets [$net getName] $net
    }
  }
  utl::info FLW 70 "$name: [expr {$hi - $lo + 1}] cells in its run."
}
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) == 1} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
set unguided 0
foreach {name net} $nets {
  if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unguided
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 71 "[llength $pins] pins named; [dict size $nets] nets, $destroyed of them with wires, to route again."
if {$unguided > 0} {
  error "eco_route: $unguided nets to route have no global route guides"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

set_thread_count $::env(NUM_CORES)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 63 "Placement violations after fill [check_placement -verbose]."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
