source [file join [file dirname [info script]] strip.tcl]
set strip [strip_geometry]
set dbu [dict get $strip dbu]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The parent's M6 pairs repeat at about 5.6 um, at a pitch chosen so that one
# pair lies in the front-end band and one in the corridor (offsets count from
# the core's lower edge).
set core_bottom [dict get $strip margin]
set core_top [expr {[dict get $strip height] - $core_bottom}]
set band_middle [expr {[dict get $strip band] / 2.0 / $dbu}]
set corridor_middle [expr {(([dict get $strip corridor_bottom] + $core_top) / 2.0 - $core_bottom) / $dbu}]
set m6_width 0.288
set m6_spacing 0.5
set m6_pairs [expr {round(($corridor_middle - $band_middle) / 5.4)}]
set m6_pitch [format %.3f [expr {($corridor_middle - $band_middle) / $m6_pairs}]]
set m6_offset [format %.3f [expr {$band_middle - $m6_width - $m6_spacing / 2.0}]]

# Over the tiles M6 is left to the tiles' straps and the parent's buses. The
# blockages keep the parent's M6 straps off the tiles, and pdn_post.tcl
# removes them once the grid is built.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_tile"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The topmost VSS rail loses its vias under the adapter pins, whose M5
# shapes leave no room for the via stack (PDN-0195), and its cells then
# drew from the M1 and M2 rails alone. The top row there is kept free.
set die [$block getDieArea]
set pins_left [$die xMax]
set pins_right [$die xMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M5"} {
        set pins_left [expr {min($pins_left, [$box xMin])}]
        set pins_right [expr {max($pins_right, [$box xMax])}]
      }
    }
  }
}
if {$pins_left < $pins_right} {
  set core [$block getCoreArea]
  set row [dict get $strip row]
  set clearance [expr {int(2.7 * $dbu)}]
  set keep_out [odb::dbBlockage_create $block [expr {$pins_left - $clearance}] [expr {[$core yMax] - $row}] \
    [expr {$pins_right + $clearance}] [$core yMax]]

  # no cell sits there, and the detailed placer counts a tap under a hard
  # blockage as placed outside the rows (DPL-0033)
  set keep_box [$keep_out getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keep_box xMin] && [$box xMin] < [$keep_box xMax] && [$box yMax] > [$keep_box yMin] && [$box yMin] < [$keep_box yMax]} {
      utl::info FLW 40 "Removed [$inst getName] under the adapter pins' keep-out."
      odb::dbInst_destroy $inst
    }
  }
}

define_pdn_grid -name strip -voltage_domains CORE

# rails
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# parent straps
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# M7 outside the tiles, a pair every 2.7 um. The parent routes little on M7,
# and the center block's drop was mostly between M8 and the rails.
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.675

# M8 and M9, power only. Straps this long need 1 um to their neighbours and
# may be at most 2 um wide, so M8 gives each net a third of the layer. M8 is
# the only lengthwise supply layer over the tiles.
add_pdn_stripe -grid strip -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0

# M9 is drawn in zones of 47 um, one a bump and all of the bump's net, so
# that every strap under a pad takes current and spreads it across the
# strip. Lengthwise the nets alternate on M8.
set core_left [[$block getCoreArea] xMin]
foreach bump [dict get $strip bumps] {
  lassign $bump net x y
  set zone_offset [expr {($x - $core_left) / double($dbu) - 23.5}]
  add_pdn_stripe -grid strip -layer M9 -width 2.0 -spacing 1.0 -pitch 3.0 -offset $zone_offset \
    -number_of_straps 16 -nets $net
}

# vias, above M6 at the cut pitches that the deck's via spacing needs
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 pairs over each tile, one pair straddling its middle, land on
# the tiles' M6 supply pins.
set tile_middle [expr {[dict get $strip tile_width] / 2.0 / $dbu}]
set m7_tile_offset [expr {fmod($tile_middle - 0.58, 10.8)}]
define_pdn_grid -name tiles -macro -cells ltm_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $m7_tile_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMs: M5 straps across the M4 supply pins, up to the parent's M6
set halo $::env(SRAM_HALO)
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
