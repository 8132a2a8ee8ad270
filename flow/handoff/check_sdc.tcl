# openroad -exit flow/handoff/check_sdc.tcl, with the inputs of write_sdc.tcl
# and SDC set to either the mode's SDC or its hand-off copy; prints the worst
# and total negative slack of each corner, which must be the same for both
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach corner {ss tt ff} {
  foreach {check side} {setup -max hold -min} {
    puts [format "%s %s worst %.2f ps, total %.2f ps, %d endpoints" [string toupper $corner] $check \
      [worst_slack -corner $corner $side] [total_negative_slack -corner $corner $side] \
      [llength [find_timing_paths -corner $corner -path_delay [string range $side 1 end] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]]
  }
}
