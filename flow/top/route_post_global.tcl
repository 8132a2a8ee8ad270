# After global route: the clock branches balanced again on the route's
# parasitics (grt_balance.tcl), then repair on those parasitics in the order
# of the flow's own incremental repair: slew and load, then setup and hold,
# each followed by legalization and an incremental route of what moved.
namespace eval trunk {
  variable branches {}
}
source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] grt_balance.tcl]

set_propagated_clock [all_clocks]
gbal::run $::env(TILE_VIEWS)/ltm_tile_ss.lib $::env(REPORTS_DIR)/4_cts_balance.txt \
  $::env(REPORTS_DIR)/4_cts_skew.txt $::env(GRT_BALANCE_ROUNDS)
gbal::report $::env(REPORTS_DIR)/5_grt_balance.txt

# the port budgets follow the tree
read_sdc $::env(TIMING_SDC)
log_cmd estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

if {$::env(GRT_REPAIR)} {
  repair_design_helper
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -resistance_aware
  log_cmd estimate_parasitics -global_routing
  repair_timing_helper
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -resistance_aware
  log_cmd estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -min
}
