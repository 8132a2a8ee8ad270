# Edge pins clear of the supply grid, ahead of detailed routing.
#
# The front-end pins (M3, bottom edge) stand every 0.144 to 0.216 um, and
# the first row's VSS rail, 0.27 um above the edge, carries an M2-to-M5 via
# stack under every VSS strap, 2.7 um apart, with an M3 landing 0.09 um
# wide. A pin below a landing has no straight way up on M3, and the first
# detailed route of the strip ended with about 420 spacing and end-of-line
# violations there. Likewise, the adapter pins (M5, top edge, 0.192 um apart)
# that fall on or beside an M5 strap left shorts and spacing violations
# where the strap ends at the core. Pins do not move during detailed
# routing, so each pin whose track passes closer than a clearance to such a
# shape moves along its edge to the next free track; the pins keep their
# order and at least MIN_PITCH between centres. A pin moves by a fraction of
# a micron, inside the guides that global routing gave its net.

# The clearance is the layer's spacing to a wide shape plus a margin: on M3
# 0.036 um; on M5, where metal wider than 0.025 um needs 0.072 um (the
# straps are 0.12 um), 0.084 um. With 0.036 um on M5 the route of the
# repaired global route (build/top_grt4) kept 13 spacing violations between
# adapter pins' wires and strap ends.
namespace eval edge_pins {
  variable reach 0.35
}

# Special-net shapes on a layer (wires, and vias with a landing on it) that
# come within the reach of the given edge: a list of {xMin xMax}.
proc edge_pins::obstacles {block layer edge_y side} {
  variable reach
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {$side eq "bottom" && [$sbox yMin] > $edge_y + $reach_dbu} {
          continue
        }
        if {$side eq "top" && [$sbox yMax] < $edge_y - $reach_dbu} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layer ni $layers} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        lappend spans [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $spans
}

# Move the pins of one edge and layer clear of the obstacles.
proc edge_pins::clear {layer side min_pitch clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edge_y [expr {$side eq "bottom" ? [$die yMin] : [$die yMax]}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set track_x [$grid getGridX]
  set origin [lindex $track_x 0]
  set pitch [expr {[lindex $track_x 1] - $origin}]

  # the pins of this edge and layer, by position
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {($side eq "bottom" && [$box yMin] == $edge_y) || ($side eq "top" && [$box yMax] == $edge_y)} {
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
            [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "edge_pins: no $layer pins on the $side edge"
  }
  set pins [lsort -integer -index 0 $pins]
  set half_width [expr {[lindex $pins 0 2] / 2}]

  # windows where no pin centre may stand, merged and in order
  set windows {}
  set margin [expr {$half_width + round($clearance * $dbu)}]
  foreach span [edge_pins::obstacles $block $layer $edge_y $side] {
    lassign $span low high
    lappend windows [list [expr {$low - $margin}] [expr {$high + $margin}]]
  }
  set merged {}
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $window
    }
  }

  set min_pitch_dbu [expr {round($min_pitch * $dbu)}]
  set previous [expr {-1 << 40}]
  set next_window 0
  set moved 0
  set largest 0
  foreach pin $pins {
    lassign $pin x name width height
    set new [expr {max($x, $previous + $min_pitch_dbu)}]
    while 1 {
      # onto a track, then past any window that holds it
      set new [expr {$origin + int(ceil(double($new - $origin) / $pitch)) * $pitch}]
      while {$next_window < [llength $merged] && [lindex $merged $next_window 1] <= $new} {
        incr next_window
      }
      if {$next_window < [llength $merged] && [lindex $merged $next_window 0] < $new} {
        set new [lindex $merged $next_window 1]
        continue
      }
      break
    }
    if {$new + $width / 2 > [$die xMax]} {
      error "edge_pins: $name would leave the die"
    }
    if {$new != $x} {
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {$new / double($dbu)}] [expr {$edge_y / double($dbu)}]] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
        -force_to_die_boundary
      incr moved
      set largest [expr {max($largest, $new - $x)}]
    }
    set previous $new
  }
  utl::info FLW 50 [format "%s pins on the %s edge: %d, %d moved clear of the grid, by at most %.3f um." \
    $layer $side [llength $pins] $moved [expr {$largest / double($dbu)}]]

  # every pin of the edge now clear, and apart by the minimum pitch
  set previous ""
  set bad 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {!(($side eq "bottom" && [$box yMin] == $edge_y) || ($side eq "top" && [$box yMax] == $edge_y))} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach window $merged {
          if {$centre > [lindex $window 0] && $centre < [lindex $window 1]} {
            incr bad
            utl::warn FLW 51 "[$bterm getName] at [expr {$centre / double($dbu)}] um is still beside the grid."
          }
        }
      }
    }
  }
  if {$bad} {
    error "edge_pins: $bad $layer pins on the $side edge beside the grid"
  }
}

edge_pins::clear M3 bottom 0.072 0.036
edge_pins::clear M5 bottom 0.096 0.084
edge_pins::clear M5 top 0.096 0.084
