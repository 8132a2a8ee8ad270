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
source [file join [file dirname [info script]] drc_nets.tcl]
set nets [drc_nets $block $::env(DRC_REPORT)]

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
