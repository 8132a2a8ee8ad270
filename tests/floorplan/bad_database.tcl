# openroad -exit tests/floorplan/bad_database.tcl with DATABASE, OUT and
# PROBE_EDIT: fe_pin (a tile's fe_rx_data[40] on the inner edge), scan_link
# (a tile's chain 2 cut before its 500th flop) or sram_orient (bank 0's SRAM
# in R0)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

switch $::env(PROBE_EDIT) {
  fe_pin {
    set bpin [lindex [[$block findBTerm "fe_rx_data\[40\]"] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
    puts "probe: fe_rx_data\[40\] moved to the inner edge"
  }
  scan_link {
    set found ""
    set chains [open $::env(SCAN_REPORT)]
    while {[gets $chains line] >= 0} {
      lassign [split $line " "] chain position name
      if {$chain == 2 && $position == 500} {
        set found $name
      }
    }
    close $chains
    set inst [$block findInst $found]
    [$inst findITerm SI] disconnect
    puts "probe: scan input of $found, chain 2 position 500, disconnected"
  }
  sram_orient {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_bank_0\.} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "probe: [$inst getName] turned to R0"
      }
    }
  }
}
write_db $::env(OUT)
