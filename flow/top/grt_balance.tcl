# Balance of the clock branches again, on the global route's parasitics.
#
# The tree stage balances the branches on estimated clock wires (one layer's
# resistance and capacitance, straight lines). The global route gives each
# trunk and line net its own layers, vias and detours, and on the first
# global route of the strip the branches came apart by up to about 150 ps.
# Here the tree's structure is read back from the database (the taps, the
# delay lines and the branch heads that cts_balance.tcl made), and each tap
# moves along its existing line to the stage that brings its branch to the
# target on global-route parasitics. The moved taps' input nets are routed
# again incrementally. Useful skew given to clock gates in the tree stage
# (the difference between its two reports, 4_cts_balance.txt and
# 4_cts_skew.txt) is kept as each branch's offset from the target. No buffer
# is added: a branch that wants a stage beyond its line's end stays at the
# end, and is reported.

namespace eval gbal {
  # leaf net name -> line nets, the leaf's own net first
  variable lines [dict create]
  # branch index -> {tap, head iterm, kind, line key, stage}
  variable branches {}
  # branch name -> offset from the target, ps
  variable offsets [dict create]
}

proc gbal::driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# the line that holds net: walk up through line buffers to the leaf net,
# then down again
proc gbal::line_of {net} {
  variable lines
  set top $net
  while {1} {
    set inst [gbal::driver $top]
    if {$inst eq "NULL" || ![string match clk_core_line_* [$inst getName]]} {
      break
    }
    set top [[$inst findITerm A] getNet]
  }
  set key [$top getName]
  if {![dict exists $lines $key]} {
    set nets [list $top]
    set current $top
    while {1} {
      set next ""
      foreach pin [$current getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match clk_core_line_* [$inst getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend nets $next
      set current $next
    }
    dict set lines $key $nets
  }
  return $key
}

# offsets that the tree stage's useful skew gave: after minus before
proc gbal::read_offsets {before after} {
  variable offsets
  set errors [dict create]
  foreach {path slot} [list $before 0 $after 1] {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\S+\s+(\S+)\s+leaf\s+\d+\s+stage\s+(\d+)\s+([-+0-9.]+) ps} $line all name stage error]} {
        dict set errors $name $slot [list $stage $error]
      }
    }
    close $file
  }
  dict for {name pair} $errors {
    if {[dict exists $pair 0] && [dict exists $pair 1]} {
      lassign [dict get $pair 0] stage_before error_before
      lassign [dict get $pair 1] stage_after error_after
      if {$stage_after != $stage_before} {
        dict set offsets $name [expr {$error_after - $error_before}]
      }
    }
  }
}

proc gbal::collect {} {
  variable branches
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match clk_core_tap_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set head ""
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        set head $pin
      }
    }
    if {$head eq "" || $input eq "NULL"} {
      utl::warn FLW 60 "Tap [$inst getName] drives no branch; left out."
      continue
    }
    set master [[[$head getInst] getMaster] getName]
    if {$master eq "ltm_tile"} {
      set kind tile
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[string match fakeram* $master]} {
      set kind sram
    } else {
      set kind registers
    }
    set key [gbal::line_of $input]
    set stage [lsearch -exact [dict get $gbal::lines $key] $input]
    lappend branches [list $inst $head $kind $key $stage]
  }
  utl::info FLW 61 "Rebalance: [llength $branches] branches on [dict size $gbal::lines] lines."
}

proc gbal::sinks {head kind} {
  set inst [$head getInst]
  if {$kind eq "gate"} {
    return [::balance::registers_below [[$inst findITerm GCLK] getNet]]
  }
  return [::balance::registers_below [[$inst findITerm Y] getNet]]
}

proc gbal::arrival {index} {
  variable branches
  variable sink_cache
  lassign [lindex $branches $index] tap head kind key stage
  switch $kind {
    tile {
      return [expr {[::balance::late $head] + $::balance::tile_latency}]
    }
    sram {
      return [expr {[::balance::late $head] + $::balance::sram_lead}]
    }
    default {
      set sinks [dict get $sink_cache $index]
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [::balance::late $sink]}]
      }
      return [expr {$sum / [llength $sinks]}]
    }
  }
}

proc gbal::offset {index} {
  variable branches
  variable offsets
  set name [[[lindex $branches $index 1] getInst] getName]
  if {[dict exists $offsets $name]} {
    return [dict get $offsets $name]
  }
  return 0.0
}

proc gbal::run {tile_lib before after rounds} {
  variable branches
  variable lines
  variable sink_cache
  set ::balance::tile_latency [::balance::read_tile_latency $tile_lib]
  gbal::read_offsets $before $after
  gbal::collect
  set sink_cache [dict create]
  set count [llength $branches]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $branches $index] tap head kind key stage
    if {$kind in {gate registers}} {
      set sinks [gbal::sinks $head $kind]
      if {[llength $sinks] == 0} {
        set kind none
        lset branches $index 2 none
      }
      dict set sink_cache $index $sinks
    }
  }

  estimate_parasitics -global_routing
  # the timing graph is built by a timing report, not by a property query
  report_worst_slack -max
  set target ""
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $branches $index 2] eq "none"} {
      continue
    }
    set value [expr {[gbal::arrival $index] - [gbal::offset $index]}]
    if {$target eq "" || $value > $target} {
      set target $value
      set latest [[[lindex $branches $index 1] getInst] getName]
    }
  }
  utl::info FLW 62 [format "Rebalance target %.1f ps at the slow corner, set by %s." $target $latest]

  for {set round 0} {$round < $rounds} {incr round} {
    # each line's stage delay, read off the line
    set steps [dict create]
    dict for {key nets} $lines {
      if {[llength $nets] > 2} {
        set first [::balance::late [::balance::driver_pin [lindex $nets 1]]]
        set last [::balance::late [::balance::driver_pin [lindex $nets end]]]
        dict set steps $key [expr {max(5.0, ($last - $first) / ([llength $nets] - 2))}]
      } else {
        dict set steps $key 20.0
      }
    }
    set moves {}
    set worst 0.0
    set clamped 0
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $branches $index] tap head kind key stage
      if {$kind eq "none"} {
        continue
      }
      set error [expr {[gbal::arrival $index] - [gbal::offset $index] - $target}]
      set worst [expr {max($worst, abs($error))}]
      set step [dict get $steps $key]
      set shift [expr {abs($error) > 0.6 * $step ? round(-$error / $step) : 0}]
      set last [expr {[llength [dict get $lines $key]] - 1}]
      set new [expr {min($last, max(0, $stage + $shift))}]
      if {$new != $stage + $shift} {
        incr clamped
      }
      if {$new != $stage} {
        lappend moves $index $new
      }
    }
    utl::info FLW 63 [format "Rebalance round %d: worst error %.1f ps before it, %d branches to move, %d held at a line's end." \
      $round $worst [expr {[llength $moves] / 2}] $clamped]
    if {[llength $moves] == 0} {
      break
    }
    global_route -start_incremental
    foreach {index new} $moves {
      lassign [lindex $branches $index] tap head kind key stage
      set input [$tap findITerm A]
      $input disconnect
      $input connect [lindex [dict get $lines $key] $new]
      lset branches $index 4 $new
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# one line per branch: kind, head, stage, error against target plus offset
proc gbal::report {path} {
  variable branches
  set file [open $path w]
  set count [llength $branches]
  set target ""
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $branches $index 2] ne "none"} {
      set value [expr {[gbal::arrival $index] - [gbal::offset $index]}]
      if {$target eq "" || $value > $target} {
        set target $value
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $branches $index] tap head kind key stage
    set name [[$head getInst] getName]
    if {$kind eq "none"} {
      puts $file [format "%-9s %-44s no registers" $kind $name]
      continue
    }
    puts $file [format "%-9s %-44s stage %2d of %2d  offset %+6.1f  %+7.1f ps" $kind $name $stage \
      [expr {[llength [dict get $gbal::lines $key]] - 1}] [gbal::offset $index] \
      [expr {[gbal::arrival $index] - [gbal::offset $index] - $target}]]
  }
  close $file
}
