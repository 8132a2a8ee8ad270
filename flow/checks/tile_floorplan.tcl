# openroad -exit flow/checks/tile_floorplan.tcl, with DATABASE set to a
# globally placed or later ltm_tile database; run from the repository's root.
# Utilization is judged only before the clock tree, since the specification
# sizes the outline from the placed cell area, before the clock tree and hold
# repair.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "FAIL no database given in DATABASE"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
set settings {}
set config [open flow/tile/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 TILE_UTILIZATION 58} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fail "setting $name is not $value"
  }
}
if {[llength [dict get $settings SCAN_CHAINS]] != 3 || [lindex [dict get $settings SCAN_CHAINS] 2] != 4} {
  fail "setting SCAN_CHAINS does not ask for four chains"
}

# outline: twice as long as high, long side along x
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.05} {
  fail [format "die aspect %.3f, not 2:1 along x" $aspect]
}

# utilization: placed cells and taps over the core, near the specification's 58%
set area 0.0
set unplaced 0
set tree_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%, core %.2f x %.2f um, die %.2f x %.2f um" $utilization \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {$tree_cells > 0} {
  puts "utilization not judged: the database holds a clock tree of $tree_cells buffers"
} elseif {abs($utilization - 58.0) > 4.0} {
  fail [format "utilization %.1f%% is not within 4 points of 58%%" $utilization]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# pins: front end on the outer edge (y = 0), the rest on the inner edge, on M3
# and M5, and 2 um clear of the corners
set outer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M3 M5}} {
    fail "port $name is on $layer"
  }
  if {[$box xMin] < [$die xMin] + 2 * $dbu || [$box xMax] > [$die xMax] - 2 * $dbu} {
    fail "port $name is within 2 um of a corner"
  }
  if {[string match fe_* $name]} {
    if {[$box yMin] != [$die yMin]} {
      fail "front-end port $name is not on the outer edge"
    }
    lappend outer [list [$box xMin] $name]
  } elseif {[$box yMax] != [$die yMax]} {
    fail "port $name is not on the inner edge"
  }
}

# outer edge order: w0 c0 w1 c1 w2 c2 w3 c3 w4 c4 w5
set widths {fe_rx_data 32 fe_rx_mon 32 fe_tx_data 32 fe_cmp_offset 6 fe_cmp_phase 5 fe_mon_phase 5 fe_mon_offset 4 fe_wire_eq 4 fe_wire_skew 5}
set groups {}
foreach item [lsort -integer -index 0 $outer] {
  regexp {^(\w+)\[(\d+)\]$} [lindex $item 1] -> bus bit
  set group [expr {[string match fe_wire_* $bus] ? "w" : "c"}][expr {$bit / [dict get $widths $bus]}]
  if {[lindex $groups end] ne $group} {
    lappend groups $group
  }
}
if {$groups ne {w0 c0 w1 c1 w2 c2 w3 c3 w4 c4 w5}} {
  fail "outer edge order is $groups"
}

# layers: no signal pin or wire above M5, and M6 for supply straps alone
set m6 [$tech findLayer M6]
set top_signal [[$tech findLayer M5] getRoutingLevel]
set routed_nets 0
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set top ""
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $segment]} {
      set layer [$segment cget -layer]
      set shape [$segment cget -shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getTopLayer]
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
        set top [$layer getName]
      }
    }
  }
  if {$top ne ""} {
    fail "signal net [$net getName] is routed on $top"
  }
}
if {$routed_nets == 0} {
  puts "signal wire layers not judged: no signal net is routed"
} else {
  puts "$routed_nets routed signal nets"
}

# supply straps: a quarter of M6 at most, and M5 half a micron clear of the pin slots on both long edges
set slot_bottom [$die yMin]
set slot_top [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} {
      set slot_bottom [expr {max($slot_bottom, [$box yMax])}]
    } else {
      set slot_top [expr {min($slot_top, [$box yMin])}]
    }
  }
}
set clearance [expr {round(0.5 * $dbu)}]
set m6_area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$layer eq $m6} {
        set m6_area [expr {$m6_area + double([$box getDX]) * [$box getDY]}]
      }
      if {[$layer getName] eq "M5" && ([$box yMin] < $slot_bottom + $clearance || [$box yMax] > $slot_top - $clearance)} {
        fail "an M5 strap of [$net getName] reaches into the pin slots"
      }
    }
  }
}
set m6_share [expr {100.0 * $m6_area / ([$die dx] * double([$die dy]))}]
puts [format "M6 straps cover %.1f%% of the tile" $m6_share]
if {$m6_share > 25.0} {
  fail [format "M6 straps take %.1f%% of M6" $m6_share]
}
if {$m6_share == 0.0} {
  fail "no M6 straps"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m6} {
        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# scan: four chains from scan_in to scan_out, through every scan flop, each on one clock
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The next flop of a chain from a net, through repeaters: a flop, "end" at the
# port, or "" where it breaks. Hold repair can put several buffers in a link.
proc next_stage {net port depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return end
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set found [next_stage [[signal_pin [$iterm getInst] 1] getNet] $port [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[$source findITerm GCLK] ne "NULL"} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set net [[signal_pin $source 0] getNet]
    }
  }
  expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
set visited 0
set lengths {}
set repeater_depth 12
for {set chain 0} {$chain < 4} {incr chain} {
  set port "scan_out\[$chain\]"
  set stage [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet] $port $repeater_depth]
  set length 0
  set clocks {}
  while {$stage ni {"" end} && $length <= $scan_flops} {
    incr length
    dict set clocks [clock_root $stage] 1
    set stage [next_stage [[$stage findITerm QN] getNet] $port $repeater_depth]
  }
  if {$stage eq ""} {
    fail "chain $chain breaks after $length flops"
  }
  if {[dict size $clocks] == 0} {
    fail "chain $chain holds no flop"
  } elseif {[dict size $clocks] > 1} {
    fail "chain $chain mixes clocks [dict keys $clocks]"
  }
  lappend lengths $length
  incr visited $length
}
puts "scan chains of $lengths flops, $scan_flops scan flops"
if {$visited != $scan_flops} {
  fail "the chains hold $visited of $scan_flops scan flops"
}

# SLVT share of the instances, taps, fill, decaps and macros aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
puts [format "SLVT %d of %d instances, %.1f%%" $slvt $cells $share]
if {$cells == 0} {
  fail "no standard cells to judge the SLVT share"
} elseif {$share > 35.0} {
  fail [format "SLVT share %.1f%% is over 35%%" $share]
}

if {$failures > 0} {
  puts "tile floorplan: $failures failures"
  exit 1
}
puts "tile floorplan: pass"
