# strip geometry in database units, derived from the tile and SRAM masters
# and the margins set in config.mk
proc strip_geometry {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set tile [$db findMaster ltm_tile]
  set sram [$db findMaster fakeram_256x64]
  if {$tile eq "NULL" || $sram eq "NULL"} {
    utl::error FLW 10 "ltm_tile or fakeram_256x64 has no LEF"
  }
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set row [$site getHeight]
  set column [$site getWidth]

  set tile_width [$tile getWidth]
  set tile_height [$tile getHeight]
  set sram_width [$sram getWidth]
  set sram_height [$sram getHeight]

  # The rows start one row above the die's edge, so that the edge rails and
  # their vias lie inside the die. Heights snap to whole rows, lengths to
  # whole sites.
  set margin $row
  set band [expr {int(ceil($::env(FE_BAND_HEIGHT) * $dbu / double($row))) * $row}]
  set gap [expr {int(round($::env(TILE_ROW_GAP) * $dbu))}]
  set tile_y [expr {$margin + $band + $gap}]
  set corridor_bottom [expr {$margin + int(ceil(($tile_y + $tile_height - $margin) / double($row))) * $row}]
  set corridor [expr {int(ceil($::env(CORRIDOR_HEIGHT) * $dbu / double($row))) * $row}]
  set height [expr {$corridor_bottom + $corridor + $margin}]
  set channel [expr {int(ceil($::env(TILE_CHANNEL) * $dbu / double($column))) * $column}]

  # Each tile's origin lies on a multiple of 0.432 um, common to the sites
  # and to the M3 and M5 pitches, so that the parent's tracks meet every
  # tile's pins as they meet T0's. Channels grow by less than 0.432 um.
  set phase [expr {int(round(0.144 * $dbu))}]
  set grid [expr {$column * $phase / [gcd $column $phase]}]
  set tiles {}
  set x 0
  for {set t 0} {$t < 4} {incr t} {
    lappend tiles [list $x $tile_y]
    set x [expr {int(ceil(($x + $tile_width + $channel) / double($grid))) * $grid}]
  }
  set side [expr {[lindex $tiles 3 0] + $tile_width}]
  set center_left [expr {$side + $channel}]
  set target [expr {$::env(STRIP_ASPECT) * $height}]
  set center [expr {int(round(($target - 2 * $side - 2 * $channel) / double($column))) * $column}]
  set center_right [expr {$center_left + $center}]
  set x [expr {int(ceil(($center_right + $channel) / double($grid))) * $grid}]
  for {set t 4} {$t < 8} {incr t} {
    lappend tiles [list $x $tile_y]
    set last $x
    set x [expr {int(ceil(($x + $tile_width + $channel) / double($grid))) * $grid}]
  }
  set length [expr {$last + $tile_width}]

  # Ten mirrored pairs, pin edges facing the pair's own channel, five spread
  # evenly along each half of the center block. The middle is kept free of
  # SRAMs for the controller and collector, because every lengthwise bus
  # passes there and an SRAM blocks M1 to M4 over most of the strip's height.
  set pair_channel [expr {int(ceil($::env(SRAM_PAIR_CHANNEL) * $dbu / double($column))) * $column}]
  set pair_width [expr {2 * $sram_width + $pair_channel}]
  set middle_gap [expr {int(ceil($::env(CENTER_GAP) * $dbu / double($column))) * $column}]
  set half [expr {($center - $middle_gap) / 2.0}]
  set slot [expr {$half / 5.0}]
  set core_height [expr {$height - 2 * $margin}]
  set sram_y [expr {$margin + int(round(($core_height - $sram_height) / 2.0 / $row)) * $row}]
  set srams {}
  for {set pair 0} {$pair < 10} {incr pair} {
    set start [expr {$pair < 5 ? $pair * $slot : $half + $middle_gap + ($pair - 5) * $slot}]
    set x [expr {$center_left + int(round(($start + ($slot - $pair_width) / 2.0) / $column)) * $column}]
    lappend srams [list $x $sram_y MY]
    lappend srams [list [expr {$x + $sram_width + $pair_channel}] $sram_y R0]
  }

  # one bump row on the center line, alternating VDD and VSS
  set pitch [expr {int(round($::env(BUMP_PITCH) * $dbu))}]
  set count [expr {$length / $pitch}]
  set first [expr {($length - ($count - 1) * $pitch) / 2}]
  set bumps {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bumps [list [expr {$i % 2 ? "VSS" : "VDD"}] [expr {$first + $i * $pitch}] [expr {$height / 2}]]
  }

  return [dict create dbu $dbu row $row column $column margin $margin \
    length $length height $height band $band gap $gap \
    corridor_bottom $corridor_bottom center_left $center_left center_right $center_right \
    tile_width $tile_width tile_height $tile_height tiles $tiles \
    sram_width $sram_width sram_height $sram_height srams $srams \
    bumps $bumps]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
