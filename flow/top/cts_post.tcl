# the trunk's branches balanced on their delay lines (cts_balance.tcl)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] cts_balance.tcl]
balance::run $::env(TILE_VIEWS)/ltm_tile_ss.lib
balance::report $::env(REPORTS_DIR)/4_cts_balance.txt
log_cmd detailed_placement

# the port budgets follow the balanced tree
read_sdc $::env(TIMING_SDC)

# slew and load on the nets that the tree's stage changed (the clock gates'
# clones share their enable across the strip), then setup, then hold at
# both corners, then legalize
log_cmd estimate_parasitics -placement
repair_design_helper
log_cmd estimate_parasitics -placement

# useful skew on the clock gates' branches whose enable or inputs miss
# (cts_balance.tcl), then the budgets again
if {[info exists ::env(CTS_PRESKEW_ODB)]} {
  write_db $::env(CTS_PRESKEW_ODB)
}
if {$::env(CTS_SKEW_STAGES) > 0} {
  balance::skew $::env(CTS_SKEW_MARGIN) $::env(CTS_SKEW_STAGES)
  balance::report $::env(REPORTS_DIR)/4_cts_skew.txt
  read_sdc $::env(TIMING_SDC)
  log_cmd estimate_parasitics -placement
}
repair_timing_helper -setup

# endpoints under the hold margin before repair, by kind
set margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  if {[string match *u_ram* $cell]} {
    set kind sram
  } elseif {$port eq "SI"} {
    set kind scan_in
  } elseif {[string match u_tile_* $cell]} {
    set kind tile
  } else {
    set kind other
  }
  dict incr kinds $kind
}
utl::info FLW 26 "Hold endpoints under $margin ps before repair: $kinds."
if {[info exists ::env(CTS_DEBUG_ODB)]} {
  write_db $::env(CTS_DEBUG_ODB)
}

repair_timing_helper -hold
log_cmd detailed_placement
utl::info FLW 24 "Placement violations [check_placement -verbose]."

log_cmd estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# insertion delay with the tiles' internal latency, and the SRAMs' worst hold
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -to [get_pins -of_objects [get_cells *u_sram.u_ram] -filter "direction == input"]
