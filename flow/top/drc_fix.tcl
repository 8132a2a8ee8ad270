# Routing ECO on the routed top: the router's last violations, as a stage
# of its own. From this folder's 5_route.odb and the router's final report
# (DRC_REPORT): the edge pins are cleared of the grid again with the
# current clearances (edge_pins.tcl), the wires of every net that a
# violation names or a moved pin carries are removed, and those nets are
# routed again. The result is written as this folder's 5_route.odb, which
# finish and GDS take up.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

# nets named by the router's final report
if {![file exists $::env(DRC_REPORT)]} {
  error "drc_fix: no report $::env(DRC_REPORT)"
}
set nets [dict create]
set violations 0
set stream [open $::env(DRC_REPORT)]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "drc_fix: net $name of the report is not in the database"
        }
        if {![$net isSpecial]} {
          dict set nets $name $net
        }
      }
    }
  }
}
close $stream
utl::info FLW 70 "$violations violations in the router's report, [dict size $nets] signal nets named."

# edge pins, and the nets of pins that move
set pins_before [dict create]
foreach bterm [$block getBTerms] {
  set bbox [$bterm getBBox]
  dict set pins_before [$bterm getName] [list [$bbox xMin] [$bbox yMin]]
}
source [file join [file dirname [info script]] edge_pins.tcl]
foreach bterm [$block getBTerms] {
  set bbox [$bterm getBBox]
  if {[dict get $pins_before [$bterm getName]] ne [list [$bbox xMin] [$bbox yMin]]} {
    dict set nets [[$bterm getNet] getName] [$bterm getNet]
  }
}

foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 71 "[dict size $nets] nets to route again."

set_thread_count $::env(NUM_CORES)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_fix.rpt \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "drc_fix: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
