# openroad -exit tests/floorplan/bad_database.tcl with DATABASE, OUT and
# PROBE_EDIT: fe_pin (a tile's fe_rx_data[40] on the inner edge), scan_link
# (a tile's chain 2 cut before its 500th flop), empty_chain (a tile's
# scan_out[1] joined to scan_in[1]), corner_pin (a tile's
# fe_rx_data[0] at the corner), sram_orient (bank 0's SRAM in R0),
# sram_halo (bank 0's SRAM without its halo) or adapter_blockage (the
# top row under the adapter's ports open to cells)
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
  empty_chain {
    set out [$block findBTerm "scan_out\[1\]"]
    $out disconnect
    $out connect [[$block findBTerm "scan_in\[1\]"] getNet]
    puts "probe: scan_out\[1\] joined to scan_in\[1\]'s net, chain 1 without a flop"
  }
  corner_pin {
    set bpin [lindex [[$block findBTerm "fe_rx_data\[0\]"] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
    puts "probe: fe_rx_data\[0\] moved into the corner"
  }
  sram_halo {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_bank_0\.} [$inst getName]]} {
        odb::dbBox_destroy [$inst getHalo]
        puts "probe: [$inst getName] without its halo"
      }
    }
  }
  adapter_blockage {
    set core_top [[$block getCoreArea] yMax]
    foreach blockage [$block getBlockages] {
      if {[[$blockage getBBox] yMax] == $core_top} {
        odb::dbBlockage_destroy $blockage
        puts "probe: the placement blockage under the adapter's ports removed"
      }
    }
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
