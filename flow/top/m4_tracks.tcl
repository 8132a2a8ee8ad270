# The SRAMs' signal pins are 0.024 um squares on M4 at their outer edge, on
# a 0.048 um pitch from the macro's origin. With the SRAMs' row-aligned y,
# the M4 tracks ran 6 nm off the pins' centers, and the detailed router
# found no path into some of them (DRT-0255 on 15 nets of banks 0, 3 and 7).
# No other M4 pin exists in the parent: the tiles' pins and the ports are on
# other layers. The M4 tracks are laid again through the SRAM pins' centers.
proc m4_tracks_on_sram_pins {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  lassign [$grid getGridPatternY 0] origin count pitch
  set phases {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
        continue
      }
      set bbox [$pin getBBox]
      set center [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      lappend phases [expr {$center % $pitch}]
    }
  }
  set phases [lsort -unique -integer $phases]
  if {[llength $phases] == 0} {
    utl::info FLW 60 "No SRAM pins; the M4 tracks stay."
    return
  }
  if {[llength $phases] > 1} {
    utl::error FLW 61 "The SRAM pins lie on [llength $phases] phases of the M4 pitch: $phases."
  }
  set phase [lindex $phases 0]
  if {$phase == $origin % $pitch} {
    utl::info FLW 62 "The M4 tracks already run through the SRAM pins."
    return
  }
  set height [[$block getDieArea] yMax]
  set x_patterns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend x_patterns [$grid getGridPatternX $i]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $m4]
  foreach pattern $x_patterns {
    $grid addGridPatternX {*}$pattern
  }
  set count [expr {($height - $phase) / $pitch + 1}]
  $grid addGridPatternY $phase $count $pitch
  utl::info FLW 63 "M4 tracks laid from y = $phase nm instead of $origin nm, $count tracks."
}
