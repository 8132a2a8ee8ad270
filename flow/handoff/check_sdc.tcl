# openroad -exit flow/handoff/check_sdc.tcl, with the inputs of write_sdc.tcl
# and SDC set to either the mode's SDC or its hand-off copy for CORNER;
# prints the worst and total negative slack at that corner, and the worst
# slack of the paths from the inputs and to the outputs, whose budgets
# count from the reference register; all must be the same for both
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach {check side} {setup -max hold -min} {
  puts [format "%s %s worst %.2f ps, total %.2f ps, %d endpoints" $upper $check \
    [worst_slack -corner $corner $side] [total_negative_slack -corner $corner $side] \
    [llength [find_timing_paths -corner $corner -path_delay [string range $side 1 end] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
}

# the port paths alone: a copy that named another reference register moves
# these even where the worst paths of the whole design lie inside it. The
# search gives the worst path of each path group, so the worst of them is
# taken.
proc port_slack {corner side ends} {
  set paths [find_timing_paths -corner $corner -path_delay [string range $side 1 end] {*}$ends -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format "%.2f ps" $worst]
}
foreach {check side} {setup -max hold -min} {
  puts [format "%s %s from inputs worst %s" $upper $check \
    [port_slack $corner $side [list -from [all_inputs]]]]
  puts [format "%s %s to outputs worst %s" $upper $check \
    [port_slack $corner $side [list -to [all_outputs]]]]
}
