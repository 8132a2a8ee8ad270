# Trials of threshold swaps on the routed top, for choosing VT_SWAPS: each
# line of VT_TRIALS names one trial, swaps INST=MASTER separated by commas
# ('?' for '$'); the trial's swaps are made, sign-off's parasitics are read
# again, the figures and worst endpoints are printed, and the swaps are
# undone. Nothing is written.
#
# VT_SPEF_SS, VT_SPEF_FF: sign-off's parasitics of this folder's 5_route
# VT_TRIAL_ENDS: pins ('?' for '$') whose setup and hold slack each trial
#   reports as well
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
# the estimator drops a swapped cell's nets' parasitics: read them again
proc trial_parasitics {} {
  foreach {corner spef} [list wc $::env(VT_SPEF_SS) bc $::env(VT_SPEF_FF)] {
    if {![file exists $spef]} {
      utl::error FLW 105 "vt_trial: no parasitics $spef."
    }
    read_spef -corner $corner $spef
  }
}
proc trial_figures {label} {
  utl::info FLW 106 [format "%s: setup WNS %.2f ps, TNS %.2f ps, %d endpoints under 0; hold WNS %.2f ps, %d endpoints under 0" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}
proc trial_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 107 "vt_trial: cannot swap $name to $master_name."
  }
}
set ends [expr {[info exists ::env(VT_TRIAL_ENDS)] ? $::env(VT_TRIAL_ENDS) : ""}]
proc trial_ends {} {
  foreach name $::ends {
    set pin [get_pins -quiet [string map {? $ [ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 111 "vt_trial: VT_TRIAL_ENDS $name matches [llength $pin] pins."
    }
    # the property is in the SDC's unit already (ps)
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    utl::info FLW 112 [format "%s: setup slack %.2f ps, hold slack %.2f ps" $name $max $min]
  }
}
trial_parasitics
trial_figures "before"
trial_ends
set f [open $::env(VT_TRIALS)]
set trials [split [string trim [read $f]] "\n"]
close $f
if {[llength $trials] == 0} {
  utl::error FLW 108 "vt_trial: no trial in $::env(VT_TRIALS)."
}
foreach trial $trials {
  set undo {}
  foreach entry [split $trial ","] {
    if {![regexp {^(.+)=([^=]+)$} [string trim $entry] -> name master_name]} {
      utl::error FLW 109 "vt_trial: $entry is not INST=MASTER."
    }
    set name [string map {? $} $name]
    set inst [$block findInst $name]
    # the database keeps a bus bit's brackets escaped in a register's name
    if {$inst eq "NULL"} {
      set name [string map {[ \\[ ] \\]} $name]
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 110 "vt_trial: no cell $name."
    }
    set undo [linsert $undo 0 $name [[$inst getMaster] getName]]
    trial_swap $name $master_name
  }
  trial_parasitics
  trial_figures "trial $trial"
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -corner bc -group_path_count 3 -format end
  trial_ends
  foreach {name master_name} $undo {
    trial_swap $name $master_name
  }
  trial_parasitics
}
trial_figures "after undoing every trial"
