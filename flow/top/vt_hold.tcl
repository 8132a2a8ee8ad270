# Timing ECO on the routed top by threshold-voltage swaps only: a cell on
# a path that misses setup takes the same cell of a lower threshold (RVT
# to LVT, LVT to SLVT), and one on a path that misses hold at the fast
# corner one of a higher threshold (SLVT to LVT, LVT to RVT). ASAP7's
# flavors of a cell have the
# same outline and pins and differ only in their threshold layers, so no
# wire changes and the routed database stays routed; the stage writes this
# folder's 5_route.odb, which the flow's finish and GDS steps take up.
#
# A path's cells are taken from its endpoint back to its start (the
# launching register last); the rounds are described at vt_pass below.
#
# VT_SPEF_SS, VT_SPEF_FF: sign-off's parasitics of the routed top (one
#   SPEF a corner); without them (VT_SPEF_SS empty) the database's own
#   estimates are used, for trials only
# VT_HOLD_MARGIN, VT_SETUP_MARGIN, VT_RESERVE (default 25): ps
# VT_STEPS: steps a path a round (default 2); VT_PASSES: see below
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

# the next faster flavor of a master, or "" where there is none
proc vt_faster {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
    set next ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    set next ${base}_ASAP7_75t_SL
  } else {
    return ""
  }
  if {[[ord::get_db] findMaster $next] eq "NULL" || [get_lib_cells -quiet */$next] eq ""} {
    return ""
  }
  return $next
}

proc vt_pin_hold_slack {pin} {
  return [vt_endpoint_hold_slack $pin]
}

# endpoints under a margin, with their paths' cells by name: setup over
# both corners, hold at the fast corner
proc vt_misses {kind margin} {
  set work {}
  if {$kind eq "hold"} {
    set ends [find_timing_paths -path_delay min -corner bc -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
  } else {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
  }
  foreach end $ends {
    lappend work [list [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]] \
                    [vt_path_cells [$end path]]]
  }
  return $work
}

# Paths found before an edit or a query must not be read after it: a swap
# rebuilds the cell's timing arcs, and the second trial of this stage
# stopped in an assertion of the timer (TableBlock<Edge>) when it read a
# path found before its swaps. A round therefore records the endpoints
# under the pass's margin with their paths' cells by name, and the other
# check's slack through each cell, before any swap. Then each such
# endpoint gets up to VT_STEPS steps, on the cells from the endpoint back
# whose other slack is at least that check's margin + VT_RESERVE, and none
# where a cell of its path already stepped in this round. After the
# round's swaps the parasitics are read again, and the cells that stepped
# and lie on a path under the other check's margin step back and are not
# swapped again in this pass.
#
# kind hold: slower flavors for paths under VT_HOLD_MARGIN at the fast
# corner, guarded by setup; kind setup: faster flavors for paths under
# VT_SETUP_MARGIN, guarded by hold.
set steps_per_path [expr {[info exists ::env(VT_STEPS)] ? $::env(VT_STEPS) : 2}]
set reserve [expr {[info exists ::env(VT_RESERVE)] ? $::env(VT_RESERVE) : 25}]
puts $report "reserve $reserve ps, up to $steps_per_path steps a path a round"
set swaps 0
set undone 0
# every cell swapped: its first master
set swapped [dict create]
proc vt_pass {kind} {
  global hold_margin setup_margin reserve rounds steps_per_path swaps undone swapped report block
  if {$kind eq "hold"} {
    set margin $hold_margin
    set other setup
    set other_margin $setup_margin
  } else {
    set margin $setup_margin
    set other hold
    set other_margin $hold_margin
  }
  set barred [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set work [vt_misses $kind $margin]
    set guard [dict create]
    foreach item $work {
      foreach cell [lindex $item 2] {
        lassign $cell name pin_name
        if {![dict exists $guard $name]} {
          if {$kind eq "hold"} {
            dict set guard $name [vt_pin_setup_slack [vt_pin $pin_name]]
          } else {
            dict set guard $name [vt_pin_hold_slack [vt_pin $pin_name]]
          }
        }
      }
    }
    set stepped [dict create]
    foreach item $work {
      lassign $item endpoint_name slack cells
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
      set taken 0
      foreach cell $cells {
        if {$taken >= $steps_per_path} {
          break
        }
        set name [lindex $cell 0]
        if {[dict exists $barred $name] || [dict exists $stepped $name] ||
            [dict get $guard $name] < $other_margin + $reserve} {
          continue
        }
        set old [[[$block findInst $name] getMaster] getName]
        if {$kind eq "hold"} {
          set new [vt_slower $old]
        } else {
          set new [vt_faster $old]
        }
        if {$new eq ""} {
          continue
        }
        vt_swap $name $new
        dict set stepped $name $old
        if {![dict exists $swapped $name]} {
          dict set swapped $name $old
        }
        incr swaps
        incr taken
        puts $report [format "%s round %d: %-60s %-26s -> %-26s for %s (%s %.2f ps, %s through the cell %.2f ps)" \
          $kind $round $name $old $new $endpoint_name $kind $slack $other [dict get $guard $name]]
      }
    }
    vt_parasitics
    set back {}
    foreach item [vt_misses $other $other_margin] {
      foreach cell [lindex $item 2] {
        if {[dict exists $stepped [lindex $cell 0]]} {
          lappend back [lindex $cell 0]
        }
      }
    }
    set back [lsort -unique $back]
    foreach name $back {
      set previous [dict get $stepped $name]
      puts $report [format "%s round %d: %-60s back to %-26s for %s" $kind $round $name $previous $other]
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
    utl::info FLW 84 "vt_hold $kind round $round: [llength $work] endpoints under the margin, [dict size $stepped] steps, [llength $back] back; [vt_figures]"
    puts $report "$kind round $round: [llength $work] endpoints under the $kind margin, [dict size $stepped] steps, [llength $back] back for $other; [vt_figures]"
    flush $report
    if {[dict size $stepped] == 0} {
      break
    }
  }
}

# The pins over the slew limit, by name, from the timer's own report
proc vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  set counted [sta::max_slew_violation_count]
  if {[llength $pins] == 0 && $counted > 0} {
    utl::error FLW 98 "vt_hold: no slew pin read from the report, $counted counted."
  }
  utl::info FLW 100 "vt_hold slew: [llength $pins] pins read, $counted counted."
  return $pins
}

# Slew: the driver of each net with a pin over the slew limit steps to a
# faster flavor (up to two steps), where the hold slack through it is at
# least VT_HOLD_MARGIN + VT_RESERVE; then the parasitics are read again.
# A faster flavor drives a little harder; a pin that stays over needs a
# larger cell or a buffer, which moves wires.
proc vt_slew_pass {} {
  global hold_margin reserve swaps swapped report block
  set drivers [dict create]
  foreach pin_name [vt_slew_pins] {
    set pin [vt_pin $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] [list $pin_name [get_full_name $driver]]
      }
    }
  }
  set guard [dict create]
  dict for {name item} $drivers {
    dict set guard $name [vt_pin_hold_slack [vt_pin [lindex $item 1]]]
  }
  set stepped 0
  dict for {name item} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict get $guard $name] < $hold_margin + $reserve} {
      puts $report [format "slew: %-60s not stepped (hold through it %.2f ps) for %s" $name [dict get $guard $name] [lindex $item 0]]
      continue
    }
    for {set step 0} {$step < 2} {incr step} {
      set old [[$inst getMaster] getName]
      set new [vt_faster $old]
      if {$new eq ""} {
        break
      }
      vt_swap $name $new
      if {![dict exists $swapped $name]} {
        dict set swapped $name $old
      }
      incr swaps
      incr stepped
      puts $report [format "slew: %-60s %-26s -> %-26s for %s" $name $old $new [lindex $item 0]]
    }
  }
  vt_parasitics
  utl::info FLW 99 "vt_hold slew: [dict size $drivers] drivers, $stepped steps; [vt_figures]"
  puts $report "slew: [dict size $drivers] drivers, $stepped steps; [vt_figures]"
  flush $report
}

# VT_SWAPS: INST=MASTER, swaps named by hand ahead of the passes, each to
# another flavor of the same cell (a cell that the passes do not take: an
# endpoint's own cell, such as a clock gate whose enable misses setup, or
# one whose other check's slack is under the passes' reserve). On the
# fifth ECO's layout after its passes, clock_gate_1_12's enable missed
# setup by 3.28 ps with every cell of its path at SLVT, and
# u_csr.read_data[1] missed hold at FF by 1.97 ps.
set named_swaps [expr {[info exists ::env(VT_SWAPS)] ? $::env(VT_SWAPS) : ""}]
foreach entry $named_swaps {
  if {![regexp {^(.+)=([^=]+)$} $entry -> name master_name]} {
    utl::error FLW 101 "vt_hold: VT_SWAPS entry $entry is not INST=MASTER."
  }
  set name [string map {? $} $name]
  set inst [$block findInst $name]
  # the database keeps a bus bit's brackets escaped in a register's name
  if {$inst eq "NULL"} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 102 "vt_hold: no cell $name."
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $old "" old_base
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "" new_base
  if {$old_base ne $new_base || [get_lib_cells -quiet */$master_name] eq ""} {
    utl::error FLW 103 "vt_hold: $master_name is not another flavor of $name's $old."
  }
  vt_swap $name $master_name
  if {![dict exists $swapped $name]} {
    dict set swapped $name $old
  }
  incr swaps
  puts $report [format "named: %-60s %-26s -> %s" $name $old $master_name]
}
if {[llength $named_swaps] > 0} {
  vt_parasitics
  utl::info FLW 104 "vt_hold named swaps: [llength $named_swaps]; [vt_figures]"
  puts $report "named swaps: [llength $named_swaps]; [vt_figures]"
}

# VT_PASSES: the passes in order (default "slew setup hold"): slew and
# setup first, since their faster cells take hold slack that the hold
# pass then mends
set passes [expr {[info exists ::env(VT_PASSES)] ? $::env(VT_PASSES) : "slew setup hold"}]
foreach kind $passes {
  if {$kind eq "slew"} {
    vt_slew_pass
  } elseif {$kind in {setup hold}} {
    vt_pass $kind
  } else {
    utl::error FLW 97 "vt_hold: unknown pass $kind."
  }
}

set left {}
foreach end [find_timing_paths -path_delay min -corner bc -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  lappend left [list hold [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  lappend left [list setup [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]]
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}
puts $report "after: $swaps swaps in [dict size $swapped] cells, $undone steps back; [vt_figures]"
puts $report [format "SLVT share of the standard cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $report "endpoints under 0 after the swaps: [llength $left]"
foreach item [lrange $left 0 39] {
  puts $report [format "  %-5s %-70s %.2f ps" {*}$item]
}
close $report
# the worst paths as this session reads them after the swaps, for the log
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -corner bc -group_path_count 2 -format end
utl::info FLW 85 "vt_hold after: $swaps swaps, $undone back; [vt_figures]"

set out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "5_route"}]
orfs_write_db $::env(RESULTS_DIR)/$out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$out.sdc
