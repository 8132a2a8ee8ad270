# Balance of the trunk's branches after the tree (the trunk is described in
# cts_trunk.tcl). Each branch is driven by a tap buffer of its own next to
# its leaf's delay line, and the tap's input hangs on the line's stage that
# brings the branch nearest to one target arrival at the slow corner. The
# taps keep the branches' wires off the line, so that moving one branch
# leaves the line's stage delays as they were. Arrivals are balanced as:
# - registers behind a head buffer or a clock gate: their mean arrival;
# - a tile: its clock pin's arrival plus its internal latency, the largest
#   max_clock_tree_path of its slow view;
# - an SRAM: its clock pin's arrival plus the lead that covers its 50 ps
#   input hold (BALANCE_SRAM_LEAD), so that it is clocked that much ahead
#   of the registers.

namespace eval balance {
  # a strong line and taps of small input: a tap adds about 0.4 ps to its
  # stage, so that moving one branch leaves the others in place
  variable line_cell BUFx16f_ASAP7_75t_L
  variable tap_cell BUFx12_ASAP7_75t_L
  # branch index -> its tap buffer
  variable taps [dict create]
  variable sram_lead 60.0
  if {[info exists ::env(BALANCE_SRAM_LEAD)]} {
    set sram_lead $::env(BALANCE_SRAM_LEAD)
  }
  # leaf index -> nets of its delay line, the leaf's own net first
  variable lines [dict create]
  # leaf index -> y of its delay line, in um
  variable line_y [dict create]
  # branch index -> stage
  variable stage [dict create]
  variable tile_latency ""
  variable target ""
}

proc balance::sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc balance::late {iterm} {
  set value [get_property [balance::sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || [string is alpha $value]} {
    utl::error FLW 50 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $value
}

# the tile's internal latency: the largest max_clock_tree_path in its slow view
proc balance::read_tile_latency {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach {all value} [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
    lappend found $value
  }
  if {[llength $found] == 0} {
    utl::error FLW 51 "No max_clock_tree_path in $path."
  }
  return [tcl::mathfunc::max {*}$found]
}

# registers below a clock net, through the tree's buffers
proc balance::registers_below {net} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < 16 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found $pin
        } elseif {[string match BUF* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# the head pin of branch index
proc balance::head_pin {index} {
  lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm $pin]
}

# the branch's arrival as balanced: registers' mean, or pin plus latency
proc balance::arrival {index} {
  variable tile_latency
  variable sram_lead
  variable sinks
  lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
  set head [balance::head_pin $index]
  switch $kind {
    tile {
      return [expr {[balance::late $head] + $tile_latency}]
    }
    sram {
      return [expr {[balance::late $head] + $sram_lead}]
    }
    default {
      set sum 0.0
      foreach sink [dict get $sinks $index] {
        set sum [expr {$sum + [balance::late $sink]}]
      }
      return [expr {$sum / [llength [dict get $sinks $index]]}]
    }
  }
}

# net of stage j on leaf's delay line, made as needed
proc balance::line_net {leaf j} {
  variable lines
  variable line_y
  variable line_cell
  while {[llength [dict get $lines $leaf]] <= $j} {
    set nets [dict get $lines $leaf]
    set x [expr {[trunk::leaf_x $leaf] + 1.2 * [llength $nets]}]
    set net [trunk::buffer $line_cell $x [dict get $line_y $leaf] [lindex $nets end] clk_core_line]
    dict lappend lines $leaf $net
  }
  return [lindex [dict get $lines $leaf] $j]
}

proc balance::hang {index} {
  variable stage
  variable taps
  set leaf [lindex $trunk::branches [expr {4 * $index + 3}]]
  set input [[dict get $taps $index] findITerm A]
  set net [balance::line_net $leaf [dict get $stage $index]]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

proc balance::run {tile_lib} {
  variable target
  variable taps
  variable tap_cell
  variable tile_latency
  variable sinks
  variable lines
  variable line_y
  variable stage
  set block [ord::get_db_block]
  set tile_latency [balance::read_tile_latency $tile_lib]
  utl::info FLW 52 [format "Tile internal latency %.1f ps at the slow corner." $tile_latency]

  # the SRAMs join the leaves nearest to them
  foreach {name original} $::sram_clock_nets {
    set pin [[$block findInst $name] findITerm clk]
    set leaf [trunk::nearest_leaf [trunk::pin_x $pin]]
    $pin connect [trunk::leaf_net $leaf]
    lappend trunk::branches sram $name clk $leaf
  }
  set count [expr {[llength $trunk::branches] / 4}]

  # registers of each branch, and each line's height: its heads' mean
  set sinks [dict create]
  set heights [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
    set inst [$block findInst $name]
    if {$kind eq "gate"} {
      dict set sinks $index [balance::registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {$kind eq "registers"} {
      dict set sinks $index [balance::registers_below [[$inst findITerm Y] getNet]]
    }
    if {[dict exists $sinks $index] && [llength [dict get $sinks $index]] == 0} {
      utl::warn FLW 53 "Branch $kind $name has no registers; it is left on its leaf."
      dict unset sinks $index
      set kind none
      lset trunk::branches [expr {4 * $index}] none
    }
    dict lappend heights $leaf [trunk::pin_y [balance::head_pin $index]]
    dict set stage $index 0
  }
  set leaf_count [expr {[llength $trunk::leaves] / 2}]
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    dict set lines $leaf [list [trunk::leaf_net $leaf]]
    if {[dict exists $heights $leaf]} {
      set values [dict get $heights $leaf]
      dict set line_y $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }

  # a tap buffer for each branch, beside its leaf's line
  set placed [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
    if {$kind eq "none"} {
      continue
    }
    set head [balance::head_pin $index]
    dict incr placed $leaf
    set x [expr {[trunk::leaf_x $leaf] - 1.5 * [dict get $placed $leaf]}]
    set tap_net [trunk::buffer $tap_cell $x [dict get $line_y $leaf] [trunk::leaf_net $leaf] clk_core_tap]
    $head disconnect
    $head connect $tap_net
    dict set taps $index [[balance::driver_pin $tap_net] getInst]
  }

  # target: the latest branch with every branch on its leaf
  estimate_parasitics -placement
  set target ""
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $trunk::branches [expr {4 * $index}]] eq "none"} {
      continue
    }
    set value [balance::arrival $index]
    if {$target eq "" || $value > $target} {
      set target $value
      set latest [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]]
    }
  }
  utl::info FLW 54 [format "Balance target %.1f ps at the slow corner, set by %s." $target $latest]

  # stage delay first guessed, then read off each line
  for {set round 0} {$round < 6} {incr round} {
    set steps [dict create]
    dict for {leaf nets} $lines {
      if {[llength $nets] > 2} {
        set first [balance::late [balance::driver_pin [lindex $nets 1]]]
        set last [balance::late [balance::driver_pin [lindex $nets end]]]
        dict set steps $leaf [expr {max(5.0, ($last - $first) / ([llength $nets] - 2))}]
      } else {
        dict set steps $leaf 12.0
      }
    }
    set moved 0
    set worst 0.0
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $trunk::branches [expr {4 * $index}]] eq "none"} {
        continue
      }
      set error [expr {[balance::arrival $index] - $target}]
      set worst [expr {max($worst, abs($error))}]
      set leaf [lindex $trunk::branches [expr {4 * $index + 3}]]
      # a branch within 0.6 of a stage stays, so that the last rounds
      # settle instead of trading neighbours back and forth
      set step [dict get $steps $leaf]
      set shift [expr {abs($error) > 0.6 * $step ? round(-$error / $step) : 0}]
      set new [expr {max(0, [dict get $stage $index] + $shift)}]
      if {$new != [dict get $stage $index]} {
        dict set stage $index $new
        balance::hang $index
        incr moved
      }
    }
    utl::info FLW 55 [format "Balance round %d: worst error %.1f ps before it, %d branches moved." $round $worst $moved]
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

proc balance::driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  utl::error FLW 56 "No driver on [$net getName]."
}

# one line per branch: kind, instance, leaf, stage, arrival against target
proc balance::report {path} {
  variable stage
  variable target
  set file [open $path w]
  set count [expr {[llength $trunk::branches] / 4}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
    if {$kind eq "none"} {
      puts $file [format "%-9s %-44s leaf %2d  no registers" $kind $name $leaf]
      continue
    }
    puts $file [format "%-9s %-44s leaf %2d stage %2d  %+7.1f ps" $kind $name $leaf \
      [dict get $stage $index] [expr {[balance::arrival $index] - $target}]]
  }
  close $file
}

# Useful skew on the clock gates' branches. A gate whose enable or whose
# registers' inputs miss setup, while every path that its registers launch
# has slack to spare, is hung on a later stage of its line: the gate's clock
# pin and its registers then arrive later, which gives the enable and the
# inputs that much more time and takes it from the launched paths. The shift
# keeps the launched paths at least margin ps positive and is at most
# max_stages stages. Hold at the inputs loses the same, and is repaired
# after. Read with the constraints of the balanced tree.
proc balance::pin_slack {iterm} {
  set value [get_property [balance::sta_pin $iterm] slack_max]
  if {$value eq "" || [string is alpha $value]} {
    return 1e9
  }
  return $value
}

proc balance::skew {margin max_stages} {
  variable stage
  variable lines
  set block [ord::get_db_block]
  set count [expr {[llength $trunk::branches] / 4}]
  # each line's stage delay, read off the line
  set steps [dict create]
  dict for {leaf nets} $lines {
    if {[llength $nets] > 2} {
      set first [balance::late [balance::driver_pin [lindex $nets 1]]]
      set last [balance::late [balance::driver_pin [lindex $nets end]]]
      dict set steps $leaf [expr {max(5.0, ($last - $first) / ([llength $nets] - 2))}]
    } else {
      dict set steps $leaf 12.0
    }
  }
  set shifted 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $trunk::branches [expr {4 * $index}] [expr {4 * $index + 3}]] kind name pin leaf
    if {$kind ne "gate"} {
      continue
    }
    set gate [$block findInst $name]
    set capture [balance::pin_slack [$gate findITerm ENA]]
    set launch 1e9
    foreach clock_pin [balance::registers_below [[$gate findITerm GCLK] getNet]] {
      foreach term [[$clock_pin getInst] getITerms] {
        if {$term eq $clock_pin || [$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$term isOutputSignal]} {
          set launch [expr {min($launch, [balance::pin_slack $term])}]
        } elseif {[$term isInputSignal]} {
          set capture [expr {min($capture, [balance::pin_slack $term])}]
        }
      }
    }
    if {$capture >= 0 || $launch <= $margin} {
      continue
    }
    set step [dict get $steps $leaf]
    set wanted [expr {int(ceil(-$capture / $step))}]
    set allowed [expr {int(floor(($launch - $margin) / $step))}]
    set shift [expr {min($wanted, $allowed, $max_stages)}]
    if {$shift <= 0} {
      continue
    }
    dict set stage $index [expr {[dict get $stage $index] + $shift}]
    balance::hang $index
    incr shifted
    utl::info FLW 57 [format "Skew: gate %s on leaf %d later by %d stages (%.1f ps), input slack %.1f ps, launch slack %.1f ps." \
      $name $leaf $shift [expr {$shift * $step}] $capture $launch]
  }
  utl::info FLW 58 "Skew: $shifted clock gate branches moved later."
  estimate_parasitics -placement
}
