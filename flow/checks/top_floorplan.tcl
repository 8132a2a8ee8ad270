# openroad -exit flow/checks/top_floorplan.tcl, with DATABASE set to a
# floorplanned or later ltm_top database, from the repository's root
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

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# flow settings
set settings {}
set config [open flow/top/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 SCAN_CHAINS {clk_core 32 4 clk_apb 36 1}} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fail "setting $name is not $value"
  }
}
if {![dict exists $settings TILE_CHANNEL] || [dict get $settings TILE_CHANNEL] > 10.0} {
  fail "setting TILE_CHANNEL is over 10 um"
}
puts "scan chains not judged beyond SCAN_CHAINS: the top's scan flush traces them"

# outline: a strip about 28 times as long as high, along x
set length [$die dx]
set height [$die dy]
set aspect [expr {double($length) / $height}]
puts [format "strip %s x %s um, aspect %.1f" [um $length] [um $height] $aspect]
if {$aspect < 26.0 || $aspect > 30.0} {
  fail [format "strip aspect %.1f is not about 28" $aspect]
}

# hardened tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ltm_tile"} {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
      fail "tile [$inst getName] has no index"
      continue
    }
    dict set tiles $index $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {u_bank_(\d+)\.} [$inst getName] -> index]} {
      fail "SRAM [$inst getName] has no bank index"
      continue
    }
    dict set srams $index $inst
  }
}
if {[dict size $tiles] != 8} {
  fail "[dict size $tiles] tiles, not 8"
}
if {[dict size $srams] != 20} {
  fail "[dict size $srams] SRAMs, not 20"
}
foreach inst [concat [dict values $tiles] [dict values $srams]] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}

# Tiles: R0, T0 to T3 left of the center block and T4 to T7 right of it,
# outer long edges on the front-end band, the corridor above their inner edges.
set band_top {}
set corridor_bottom {}
for {set t 0} {$t < 8 && [dict exists $tiles $t]} {incr t} {
  set inst [dict get $tiles $t]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "T$t is [$inst getOrient], not R0"
  }
  lappend band_top [expr {[$box yMin] - [$die yMin]}]
  lappend corridor_bottom [expr {[$die yMax] - [$box yMax]}]
  if {$t > 0 && $t != 4 && [dict exists $tiles [expr {$t - 1}]]} {
    set channel [expr {[$box xMin] - [[[dict get $tiles [expr {$t - 1}]] getBBox] xMax]}]
    puts "channel T[expr {$t - 1}] to T$t: [um $channel] um"
    if {$channel <= 0 || $channel > 10 * $dbu} {
      fail "channel T[expr {$t - 1}] to T$t is [um $channel] um"
    }
  }
}
if {[llength [lsort -unique $band_top]] > 1} {
  fail "tiles' outer edges are not in one line: [lmap value $band_top {um $value}] um above the edge"
} elseif {[lindex $band_top 0] < 2 * $dbu || [lindex $band_top 0] > 3 * $dbu} {
  fail "front-end band is [um [lindex $band_top 0]] um, not about 2 um"
}
foreach gap $corridor_bottom {
  if {$gap < 6 * $dbu} {
    fail "corridor above a tile is [um $gap] um, under 6 um"
    break
  }
}

# Center block between T3 and T4, with the channels to it within the limit.
# Its edge is the first and last SRAM's halo, so the channel counts from the
# tile to the parent's cells nearest it on the center block's side.
if {[dict exists $tiles 3] && [dict exists $tiles 4] && [dict size $srams] == 20} {
  set center_left [[[dict get $tiles 3] getBBox] xMax]
  set center_right [[[dict get $tiles 4] getBBox] xMin]
  puts "center block [um [expr {$center_right - $center_left}]] um"
  set sram_boxes [lmap index [lsort -integer [dict keys $srams]] {[dict get $srams $index] getBBox}]
  foreach box $sram_boxes {
    if {[$box xMin] < $center_left || [$box xMax] > $center_right} {
      fail "an SRAM lies outside the center block"
      break
    }
  }
  for {set t 0} {$t < 8} {incr t} {
    set box [[dict get $tiles $t] getBBox]
    if {($t < 4 && [$box xMax] > $center_left) || ($t >= 4 && [$box xMin] < $center_right)} {
      fail "T$t is on the wrong side of the center block"
    }
  }
}

# SRAMs: ten mirrored pairs in bank order along x, MY then R0, pin edges
# (the master's left edge) facing the pair's channel, banks of tile pairs 0
# and 1 in the left half, 2 and 3 in the right half
if {[dict size $srams] == 20} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set previous {}
  for {set bank 0} {$bank < 20} {incr bank} {
    set inst [dict get $srams $bank]
    set box [$inst getBBox]
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "bank $bank SRAM is [$inst getOrient], not $expected"
    }
    if {$previous ne "" && [$box xMin] <= [$previous xMax]} {
      fail "bank $bank SRAM is not right of bank [expr {$bank - 1}]"
    }
    if {($bank < 10) != ([$box xMax] < $middle)} {
      fail "bank $bank SRAM is in the wrong half of the center block"
    }
    if {$bank % 2} {
      set channel [expr {[$box xMin] - [$previous xMax]}]
      if {$channel < 5 * $dbu} {
        fail "pair channel before bank $bank is [um $channel] um"
      }
    }
    set previous $box
  }
}

# pins: front end on the lower edge, clk_core at its middle, the adapter's
# ports on the upper edge within 100 um of the middle, all up to M7
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set counts {front_end 0 adapter 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    fail "port $name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match fe_* $name] || $name eq "clk_core"} {
    if {[$box yMin] != [$die yMin]} {
      fail "port $name is not on the front-end edge"
    }
    dict incr counts front_end
  } else {
    if {[$box yMax] != [$die yMax]} {
      fail "port $name is not on the adapter edge"
    } elseif {abs($x - $middle) > 100 * $dbu} {
      fail "port $name is [um [expr {$x - $middle}]] um from the adapter edge's middle"
    }
    dict incr counts adapter
  }
}
if {[$block findBTerm clk_core] ne "NULL"} {
  set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 10 * $dbu} {
    fail "clk_core is not at the middle of the front-end edge"
  }
}
puts "ports: [dict get $counts front_end] on the front-end edge, [dict get $counts adapter] on the adapter edge"

# band: once placed, every front-end port's buffer stands below the tiles
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed_cells
  }
}
set tile_bottom [expr {[$die yMin] + [lindex $band_top 0]}]
set buffers 0
foreach bterm [$block getBTerms] {
  if {![string match fe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr buffers
    if {[[$inst getBBox] yMax] > $tile_bottom} {
      fail "port buffer [$inst getName] of [$bterm getName] is above the band"
    }
  }
}
if {$placed_cells == 0} {
  puts "front-end band not judged: no logic cell is placed"
} elseif {$buffers == 0} {
  fail "no front-end port buffer is placed"
} else {
  puts "front-end port cells in the band: $buffers"
}

# keep-outs: a halo of SRAM_HALO round every SRAM with no logic cell in it,
# and a placement blockage over the top row under the adapter's ports
if {![dict exists $settings SRAM_HALO]} {
  fail "setting SRAM_HALO is missing"
} else {
  set halo_width [expr {round([dict get $settings SRAM_HALO] * $dbu)}]
  set keep_boxes {}
  dict for {bank inst} $srams {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "bank $bank SRAM has no halo"
      continue
    }
    if {[lsort -unique [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]] ne $halo_width} {
      fail "bank $bank SRAM's halo is not [um $halo_width] um on every side"
    }
    set box [$inst getBBox]
    lappend keep_boxes [list $bank [expr {[$box xMin] - $halo_width}] [expr {[$box yMin] - $halo_width}] \
      [expr {[$box xMax] + $halo_width}] [expr {[$box yMax] + $halo_width}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep $keep_boxes {
      lassign $keep bank x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] lies in bank $bank SRAM's halo"
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in SRAM halos"
  }
}
set adapter_left {}
set adapter_right {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      set adapter_left [expr {$adapter_left eq "" ? [$box xMin] : min($adapter_left, [$box xMin])}]
      set adapter_right [expr {$adapter_right eq "" ? [$box xMax] : max($adapter_right, [$box xMax])}]
    }
  }
}
set core_top [[$block getCoreArea] yMax]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$adapter_left ne "" && [$box yMax] == $core_top && [$box xMin] <= $adapter_left && [$box xMax] >= $adapter_right} {
    set covered 1
  }
}
if {$adapter_left eq ""} {
  fail "no port on the adapter edge to keep the top row clear under"
} elseif {!$covered} {
  fail "no placement blockage covers the top row under the adapter's ports"
} else {
  puts "keep-outs: SRAM halos of [dict get $settings SRAM_HALO] um, top row clear under the adapter's ports"
}

# layers: signal wires up to M7, supply straps alone on M8 and M9
set top_signal [[$tech findLayer M7] getRoutingLevel]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        fail "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wires"
  }
}
if {$routed_nets == 0} {
  puts "signal wire layers not judged: no signal net is routed"
} else {
  puts "$routed_nets routed signal nets"
}
foreach net {VDD VSS} {
  set layers {}
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
    continue
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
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
  puts "top floorplan: $failures failures"
  exit 1
}
puts "top floorplan: all checks passed"
