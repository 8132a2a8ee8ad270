# a clock net whose path up to the clock port passes no clock gate
proc ungated_clock_net {net} {
  for {set level 0} {$level < 30} {incr level} {
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# registers below a gated clock net, through its own tree's buffers
proc gated_registers {net} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < 12 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $pin
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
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

# register tree: ungated nets from the root of the registers' tree to its leaves
set block [ord::get_db_block]
set ::tree_nets {}
foreach net [$block getNets] {
  if {[string match clknet_*clk_core_regs [$net getName]] && [ungated_clock_net $net]} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend ::tree_nets $net $pin
      }
    }
  }
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# slow-corner arrival of a pin's rising clock edge
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# the register tree's net near a pin whose arrival comes closest to a target
proc tree_net_for {pin target radius} {
  lassign [pin_center $pin] pin_x pin_y
  set chosen ""
  set error ""
  foreach {net driver} $::tree_nets {
    lassign [pin_center $driver] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} {
      continue
    }
    set miss [expr {abs([dict get $::tree_arrivals [$net getName]] - $target)}]
    if {$error eq "" || $miss < $error} {
      set error $miss
      set chosen $net
    }
  }
  return $chosen
}

# arrivals with the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
log_cmd estimate_parasitics -placement
set ::tree_arrivals {}
foreach {net driver} $::tree_nets {
  dict set ::tree_arrivals [$net getName] [late_arrival $driver]
}
set ungated {}
foreach {net driver} $::tree_nets {
  if {[string match clknet_leaf_* [$net getName]]} {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
        lappend ungated [late_arrival $pin]
      }
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
utl::info FLW 22 [format "Ungated registers: %d, mean slow arrival %.1f ps." [llength $ungated] $register_mean]

# The tree builder balances the clock gates with the tiles' clock pins, ahead
# of the tiles' internal latency, so the gated registers came out about 200 ps
# early. Each gate moves to the register tree's net whose arrival puts its
# registers' mean on the ungated registers' mean.
set report [open $::env(REPORTS_DIR)/4_cts_clock_gates.txt w]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[$clock_pin getNet] eq "NULL" || $gated_net eq "NULL" || ![ungated_clock_net [$clock_pin getNet]]} {
    continue
  }
  # already on the register tree; the tree's wire repair renames some of
  # the macro tree's nets, so the name alone does not tell
  if {[dict exists $::tree_arrivals [[$clock_pin getNet] getName]]} {
    continue
  }
  set gate_arrival [late_arrival $clock_pin]
  set gated {}
  foreach sink [gated_registers $gated_net] {
    lappend gated [late_arrival $sink]
  }
  if {[llength $gated] == 0} {
    continue
  }
  set below [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - $gate_arrival}]
  set target [expr {$register_mean - $below}]
  set net [tree_net_for $clock_pin $target 60000]
  if {$net eq ""} {
    set net [tree_net_for $clock_pin $target 200000]
  }
  if {$net eq ""} {
    puts $report [format "%-40s no register-tree net within 150 um" [$inst getName]]
    continue
  }
  set old [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  puts $report [format "%-40s %-34s -> %-34s target %7.1f net %7.1f" [$inst getName] $old [$net getName] $target [dict get $::tree_arrivals [$net getName]]]
}
close $report
utl::info FLW 23 "Moved $moved clock gates onto the register tree."

# Each SRAM's clock pin hangs on the register tree, which is later than the
# macro tree that the tree builder would give it, at the net nearby that
# arrives closest to the ungated registers' mean less the SRAM's lead. The
# lead covers the SRAM's 50 ps input hold, which would otherwise take about
# five hold buffers on every input, and the bank's short input paths keep
# their setup slack. Most of a bank's registers sit behind its clock gate,
# and the gated clock cannot serve a memory that the APB side also reads.
set sram_lead 60.0
set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.txt w]
foreach {name original} $::sram_clock_nets {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set target [expr {$register_mean - $sram_lead}]
  set chosen [tree_net_for $clock_pin $target 60000]
  if {$chosen eq ""} {
    set chosen [tree_net_for $clock_pin $target 200000]
  }
  if {$chosen eq ""} {
    utl::error FLW 21 "No register-tree net within 200 um of $name."
  }
  $clock_pin connect $chosen
  puts $report [format "%-24s %-34s target %7.1f net %7.1f" $name [$chosen getName] $target \
    [dict get $::tree_arrivals [$chosen getName]]]
}
close $report

# setup, then hold at both corners, then legalize
log_cmd estimate_parasitics -placement
repair_timing_helper -setup

# endpoints under the hold margin before repair, by kind
set margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  if {[string match *u_ram* $cell]} {
    set kind sram
  } elseif {$port eq "SI"} {
    set kind scan_in
  } elseif {[string match u_tile_* $cell]} {
    set kind tile
  } else {
    set kind other
  }
  dict incr kinds $kind
}
utl::info FLW 26 "Hold endpoints under $margin ps before repair: $kinds."
if {[info exists ::env(CTS_DEBUG_ODB)]} {
  write_db $::env(CTS_DEBUG_ODB)
}

repair_timing_helper -hold
log_cmd detailed_placement
utl::info FLW 24 "Placement violations [check_placement -verbose]."

log_cmd estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# insertion delay with the tiles' internal latency, and the SRAMs' worst hold
report_clock_latency -include_internal_latency -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -to [get_pins -of_objects [get_cells *u_sram.u_ram] -filter "direction == input"]
