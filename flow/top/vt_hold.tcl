# Hold ECO on the routed top by threshold-voltage swaps only: a cell on a
# path that misses hold at the fast corner takes the same cell of a higher
# threshold (SLVT to LVT, LVT to RVT). ASAP7's flavors of a cell have the
# same outline and pins and differ only in their threshold layers, so no
# wire changes and the routed database stays routed; the stage writes this
# folder's 5_route.odb, which the flow's finish and GDS steps take up.
#
# A path's cells are taken from its endpoint back to its start (the
# launching register last), and a path is left once its hold slack
# reaches VT_HOLD_MARGIN. A cell is swapped only where the worst setup
# slack through it, over both corners, is at least VT_SETUP_MARGIN +
# VT_SETUP_RESERVE before the round's swaps; after them, swapped cells on
# paths under VT_SETUP_MARGIN go back.
#
# VT_SPEF_SS, VT_SPEF_FF: sign-off's parasitics of the routed top (one
#   SPEF a corner); without them (VT_SPEF_SS empty) the database's own
#   estimates are used, for trials only
# VT_HOLD_MARGIN, VT_SETUP_MARGIN, VT_SETUP_RESERVE (default 25): ps
# VT_STAGE: the results name to start from (default 5_route)
# VT_ROUNDS: passes over the endpoints that still miss (default 8)
# VT_REPORT: the list of swaps and the figures before and after
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(VT_STAGE)] ? $::env(VT_STAGE) : "5_route"}]
load_design $stage.odb $stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
# the RVT masters, unless the database has them already
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  utl::error FLW 80 "vt_hold: no RVT masters after reading the RVT LEF."
}
if {[get_lib_cells -quiet */BUFx2_ASAP7_75t_R] eq ""} {
  utl::error FLW 81 "vt_hold: no RVT Liberty loaded (ASAP7_USE_VT must name RVT)."
}

# The parasitics, read again after each round's swaps: the estimator
# drops the parasitics of every net on a swapped cell, by replace_cell
# and by dbInst swapMaster alike (after 3,932 swaps on global route
# estimates, the session read setup +16.60 ps and hold -47.2 ps, and a
# fresh read of the written database +6.15 ps and +14.78 ps).
set spef_ss [expr {[info exists ::env(VT_SPEF_SS)] ? $::env(VT_SPEF_SS) : ""}]
proc vt_parasitics {} {
  global spef_ss
  if {$spef_ss ne ""} {
    foreach {corner spef} [list wc $::env(VT_SPEF_SS) bc $::env(VT_SPEF_FF)] {
      if {![file exists $spef]} {
        utl::error FLW 82 "vt_hold: no parasitics $spef."
      }
      log_cmd read_spef -corner $corner $spef
    }
    return "sign-off SPEF"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route estimates"
  } else {
    estimate_parasitics -placement
    return "placement estimates"
  }
}
set parasitics [vt_parasitics]

set hold_margin $::env(VT_HOLD_MARGIN)
set setup_margin $::env(VT_SETUP_MARGIN)
set rounds [expr {[info exists ::env(VT_ROUNDS)] ? $::env(VT_ROUNDS) : 8}]
set report [open $::env(VT_REPORT) w]

proc vt_figures {} {
  return [format "setup WNS %.2f ps, TNS %.1f ps, setup endpoints under 0 %d; hold WNS %.2f ps, hold endpoints under 0 %d; slew violations %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# the next slower flavor of a master, or "" where there is none
proc vt_slower {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    set next ${base}_ASAP7_75t_R
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

proc vt_pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string is alpha $slack]} {
    return 1e9
  }
  return $slack
}

# a swap by the database (dbInst swapMaster), which the timer follows
proc vt_swap {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 88 "vt_hold: cannot swap $inst_name to $master_name."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 89 "vt_hold: swapMaster refused $inst_name to $master_name."
  }
}

# a pin or port by its name: brackets in a cell's name are not a
# pattern's character class, while a bus port's bit is found by its
# unescaped name
proc vt_pin {name} {
  set escaped [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  foreach {command pattern} [list get_pins $escaped get_ports $name get_ports $escaped get_pins $name] {
    foreach object [$command -quiet $pattern] {
      if {[get_full_name $object] eq $name} {
        return $object
      }
    }
  }
  utl::error FLW 86 "vt_hold: no pin or port $name."
}

proc vt_endpoint_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || [string is alpha $slack]} {
    return 1e9
  }
  return $slack
}

puts $report "Hold ECO by threshold swaps on $stage ($parasitics), hold margin $hold_margin ps, setup margin $setup_margin ps"
puts $report "before: [vt_figures]"
utl::info FLW 83 "vt_hold before: [vt_figures]"

# The data path's cells of a path, endpoint first, back to the launching
# register (names only). The expanded path begins with the clock network
# (propagated clocks), whose cells must not change: the walk stops at the
# first register, macro or port on the way back. The first trial of this
# stage did not stop there, took 15 clock buffers among its swaps and read
# setup -4,274 ps afterwards.
proc vt_path_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  # the path lists its pins from the endpoint back
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    # a port has no cell
    if {$cell eq ""} {
      break
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      break
    }
    lappend cells [list $name [get_full_name $pin]]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
      break
    }
  }
  return $cells
}

# Paths found before an edit or a query must not be read after it: a swap
# rebuilds the cell's timing arcs, and the second trial of this stage
# stopped in an assertion of the timer (TableBlock<Edge>) when it read a
# path found before its swaps. A round therefore reads the parasitics
# again, records the endpoints under VT_HOLD_MARGIN with their paths'
# cells by name, and the setup slack through each cell, before any swap.
# Then each such endpoint gets one step on one cell: the first from the
# endpoint back whose setup slack is at least VT_SETUP_MARGIN +
# VT_SETUP_RESERVE, and none where a cell of its path already stepped in
# this round. After the round's swaps and a fresh read, the cells that
# stepped and lie on a path under VT_SETUP_MARGIN step back and are not
# swapped again.
set reserve [expr {[info exists ::env(VT_SETUP_RESERVE)] ? $::env(VT_SETUP_RESERVE) : 25}]
puts $report "setup reserve $reserve ps"
set swaps 0
set undone 0
set barred [dict create]
# every cell swapped: its first master
set swapped [dict create]
# (the parasitics are read again at the end of each round)
for {set round 1} {$round <= $rounds} {incr round} {
  set work {}
  foreach end [find_timing_paths -path_delay min -corner bc -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend work [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] \
                    [vt_path_cells [$end path]]]
  }
  set setup_slack [dict create]
  foreach item $work {
    foreach cell [lindex $item 2] {
      lassign $cell name pin_name
      if {![dict exists $setup_slack $name]} {
        dict set setup_slack $name [vt_pin_setup_slack [vt_pin $pin_name]]
      }
    }
  }
  set stepped [dict create]
  foreach item $work {
    lassign $item endpoint_name hold cells
    set done 0
    foreach cell $cells {
      if {[dict exists $stepped [lindex $cell 0]]} {
        set done 1
        break
      }
    }
    if {$done} {
      continue
    }
    foreach cell $cells {
      set name [lindex $cell 0]
      if {[dict exists $barred $name] ||
          [dict get $setup_slack $name] < $setup_margin + $reserve} {
        continue
      }
      set old [[[$block findInst $name] getMaster] getName]
      set new [vt_slower $old]
      if {$new eq ""} {
        continue
      }
      vt_swap $name $new
      dict set stepped $name $old
      if {![dict exists $swapped $name]} {
        dict set swapped $name $old
      }
      incr swaps
      puts $report [format "round %d: %-60s %-26s -> %-26s for %s (hold %.2f ps, setup through the cell %.2f ps)" \
        $round $name $old $new $endpoint_name $hold [dict get $setup_slack $name]]
      break
    }
  }
  vt_parasitics
  set back {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach cell [vt_path_cells [$end path]] {
      if {[dict exists $stepped [lindex $cell 0]]} {
        lappend back [lindex $cell 0]
      }
    }
  }
  foreach name [lsort -unique $back] {
    set previous [dict get $stepped $name]
    puts $report [format "round %d: %-60s back to %-26s for setup" $round $name $previous]
    vt_swap $name $previous
    if {$previous eq [dict get $swapped $name]} {
      dict unset swapped $name
    }
    dict set barred $name 1
    incr undone
  }
  if {[llength $back] > 0} {
    vt_parasitics
  }
  utl::info FLW 84 "vt_hold round $round: [llength $work] endpoints under the margin, [dict size $stepped] steps, [llength [lsort -unique $back]] back; [vt_figures]"
  puts $report "round $round: [llength $work] endpoints under the hold margin, [dict size $stepped] steps, [llength [lsort -unique $back]] back for setup; [vt_figures]"
  flush $report
  if {[dict size $stepped] == 0} {
    break
  }
}
set kept_back $undone

set left {}
foreach end [find_timing_paths -path_delay min -corner bc -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  lappend left [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
}
puts $report "after: $swaps swaps in [dict size $swapped] cells, $kept_back cells back for setup; [vt_figures]"
puts $report "hold endpoints under 0 at the fast corner after the swaps: [llength $left]"
foreach item [lrange $left 0 19] {
  puts $report [format "  %-70s %.2f ps" {*}$item]
}
close $report
# the worst paths as this session reads them after the swaps, for the log
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -corner bc -group_path_count 2 -format end
utl::info FLW 85 "vt_hold after: $swaps swaps, $kept_back taken back; [vt_figures]"

set out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "5_route"}]
orfs_write_db $::env(RESULTS_DIR)/$out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$out.sdc
