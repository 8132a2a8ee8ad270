# inputs: TILE_ODB, LEF_OUT, optional SUPPLY_LAYER (default M6)
read_db $::env(TILE_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set supply_layer M6
if {[info exists ::env(SUPPLY_LAYER)]} {
  set supply_layer $::env(SUPPLY_LAYER)
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return "RECT [um [expr {[$box xMin] - $::origin_x}]] [um [expr {[$box yMin] - $::origin_y}]]\
    [um [expr {[$box xMax] - $::origin_x}]] [um [expr {[$box yMax] - $::origin_y}]] ;"
}

set lef [open $::env(LEF_OUT) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# signal pins as placed on the tile's edges
set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 1 "pin [$bterm getName] of $name is not placed"
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach box $boxes {
    puts $lef "      LAYER [[$box getTechLayer] getName] ;"
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# supply straps on the top supply layer become the supply pins
set straps {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $supply_layer} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 2 "net [$net getName] of $name has no straps on $supply_layer"
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_layer ;"
  foreach box $boxes {
    puts $lef "        [rect $box]"
    lappend straps $box
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
  puts "[$net getName]: [llength $boxes] straps on $supply_layer"
}

# Every layer below the supply layer is blocked over the whole tile. The
# supply layer's straps are its pins and get no blockage of their own: global
# routing copies a macro's blockages on the layer below the top routing layer
# onto the top layer, which closed M7 over every strap row.
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  set type [$layer getType]
  if {$type eq "ROUTING" && $level < $supply_level} {
    puts $lef "    LAYER [$layer getName] ;"
    puts $lef "      [rect $die]"
  }
  if {$type eq "CUT"} {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "ROUTING" && [$below getRoutingLevel] < $supply_level} {
      puts $lef "    LAYER [$layer getName] ;"
      puts $lef "      [rect $die]"
    }
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "$name: [um [$die dx]] x [um [$die dy]] um, $signal_pins signal pins, [llength $straps] supply straps"
