# Timing of one of the top's databases at both corners, on global-route
# parasitics where the database holds a global route and on placement
# estimates where it does not: worst setup and hold slack, endpoints under
# 0, slew pins over the limit, and the two worst paths of each kind.
# Run through the flow (route_flow.mk timing-read) with READ_STAGE set to
# a stage's results name, such as 4_cts or 5_1_grt.
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(READ_STAGE)]} {
  utl::error FLW 40 "READ_STAGE is not set."
}
set stage $::env(READ_STAGE)
foreach suffix {odb sdc} {
  if {![file exists $::env(RESULTS_DIR)/$stage.$suffix]} {
    utl::error FLW 41 "No $::env(RESULTS_DIR)/$stage.$suffix."
  }
}
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

puts "$stage, parasitics from $parasitics, corners: $::env(CORNERS)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "setup endpoints under 0: [sta::endpoint_violation_count max]"
puts "hold endpoints under 0: [sta::endpoint_violation_count min]"
puts "max slew violations: [sta::max_slew_violation_count]"
foreach corner $::env(CORNERS) {
  puts "\nworst setup paths at $corner"
  report_checks -path_delay max -corner $corner -group_path_count 2 -format end
  puts "\nworst hold paths at $corner"
  report_checks -path_delay min -corner $corner -group_path_count 2 -format end
}

# READ_THROUGH: pins (get_pins patterns: write ? for brackets and * for $,
# which make would expand) whose worst hold and setup paths are reported in full
# at each corner, such as a hold miss that repair left
if {[info exists ::env(READ_THROUGH)] && [string trim $::env(READ_THROUGH)] ne ""} {
  foreach name $::env(READ_THROUGH) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      utl::error FLW 42 "READ_THROUGH: no pin $name."
    }
    foreach corner $::env(CORNERS) {
      puts "\nhold and setup at $corner to $name"
      report_checks -to $pin -path_delay min -corner $corner -fields {slew cap fanout} -digits 1
      report_checks -to $pin -path_delay max -corner $corner -fields {slew cap fanout} -digits 1
    }
  }
}
