# sta -exit flow/timing/flat.tcl, with FLOW_HOME, TILE_NETLIST, TILE_SPEF,
# TOP_NETLIST, TOP_SPEF, SDC and REPORT set, and CORNER (SS or FF, default SS)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {SS FF}} {
  puts "FAIL corner $corner is neither SS nor FF"
  exit 1
}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the RVT FF library of the simple cells is also linked under the other
# libraries' date, so the glob finds it twice
foreach library [lsearch -all -inline -not [lsort [glob $libraries/asap7sc7p5t_*_{LVT,SLVT,RVT}_${corner}_nldm_2*.lib*]] *_250407.*] {
  read_liberty $library
}
read_liberty $libraries/fakeram_256x64.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ltm_top

# the budgets count from the built trees, so the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set tiles [lsort -dictionary [lmap cell [get_cells u_tile_*] {get_full_name $cell}]]
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

set report [open $::env(REPORT) w]
proc say {report line} {
  puts $line
  puts $report $line
}

# worst path through a set of tile pins
proc worst {pins delay} {
  if {[llength $pins] == 0} {
    return [list "" "" "no pins"]
  }
  set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $path] == 0} {
    return [list "" "" "unconstrained"]
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  return [list $from $to [format %.1f $slack]]
}

say $report [format "%-10s %-10s %-6s %9s  %s" tile pins check slack path]
set failed 0
foreach tile $tiles {
  set groups [list \
    res_out "$tile/res_*" \
    cfg_out "$tile/cfg_rdata* $tile/cfg_rvalid" \
    cfg_in "$tile/cfg_valid $tile/cfg_write $tile/cfg_step $tile/cfg_addr* $tile/cfg_wdata*" \
    dwl_in "$tile/dwl_*"]
  foreach {group patterns} $groups {
    set pins [get_pins -quiet $patterns]
    foreach {check delay} {setup max hold min} {
      lassign [worst $pins $delay] from to slack
      if {![string is double -strict $slack] || $slack < 0} {
        incr failed
      }
      say $report [format "%-10s %-10s %-6s %9s  %s -> %s" $tile $group $check $slack $from $to]
    }
  }
}
say $report "paths failing or unconstrained: $failed"
close $report
if {$failed > 0} {
  exit 1
}
