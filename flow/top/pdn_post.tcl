# drop the M6 blockages that kept the parent's straps off the tiles
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getName] eq "M6" && $rect in $tiles} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "removed $removed M6 blockages over the tiles"

# the band's top VSS rail, which no strap reaches under the tiles
source [file join [file dirname [info script]] band_rail.tcl]
band_rail::link
band_rail::check 5.4
