# tclsh tests/floorplan/bad_inputs.tcl, from the repository's root after
# make ci-flow: the floorplan checks must pass on the databases that CI
# makes and fail on each bad input, built under PROBE_DIR (outside the
# repository). Exits 1 unless every case behaves so.
set root [pwd]
set scratch /tmp/ltm_floorplan_probe
if {[info exists env(PROBE_DIR)]} {
  set scratch $env(PROBE_DIR)
}
file delete -force $scratch
file mkdir $scratch
set tile_db $root/build/tile/results/asap7/ltm_tile/base/3_3_place_gp.odb
set top_db $root/build/early_top/results/asap7/ltm_top/base/2_floorplan.odb
set status 0

proc bad_database {database edit out} {
  set ::env(DATABASE) $database
  set ::env(OUT) $out
  set ::env(PROBE_EDIT) $edit
  set ::env(SCAN_REPORT) $::root/build/tile/reports/asap7/ltm_tile/base/scan_chains.txt
  puts [exec openroad -no_init -no_splash -exit $::root/tests/floorplan/bad_database.tcl |& grep "^probe"]
}

# a copy of a level's config with one setting changed, in a folder of its own
proc bad_config {level name value folder} {
  file mkdir $folder/flow/$level
  set source [open $::root/flow/$level/config.mk]
  set text [read $source]
  close $source
  if {![regsub -line "^export $name = .*$" $text "export $name = $value" text]} {
    error "probe: no $name in flow/$level/config.mk"
  }
  set copy [open $folder/flow/$level/config.mk w]
  puts -nonewline $copy $text
  close $copy
  puts "probe: flow/$level/config.mk with $name = $value in $folder"
}

# expected is the FAIL line that the check must print, or "" for a pass
proc check {name script database folder expected} {
  set ::env(DATABASE) $database
  cd $folder
  set failed [catch {exec openroad -no_init -no_splash -exit $::root/flow/checks/$script 2>@1} output]
  cd $::root
  foreach line [split $output "\n"] {
    if {[string match FAIL* $line] || [string match "* not judged*" $line] || [string match "tile floorplan:*" $line] ||
        [string match "top floorplan:*" $line]} {
      puts "  $line"
    }
  }
  if {$expected eq ""} {
    set good [expr {!$failed}]
  } else {
    set good [expr {$failed && [lsearch -exact [split $output "\n"] $expected] >= 0}]
  }
  if {$good} {
    puts "probe: $name: as expected"
  } else {
    puts "probe: $name: NOT as expected"
    set ::status 1
  }
}

check "tile, global placement" tile_floorplan.tcl $tile_db $root ""

bad_config tile SCAN_CHAINS "clk_core 0 3" $scratch/tile_config
check "tile, three chains asked for" tile_floorplan.tcl $tile_db $scratch/tile_config \
  "FAIL setting SCAN_CHAINS does not ask for four chains"

bad_database $tile_db fe_pin $scratch/tile_fe_pin.odb
check "tile, front-end pin on the inner edge" tile_floorplan.tcl $scratch/tile_fe_pin.odb $root \
  "FAIL front-end port fe_rx_data\[40\] is not on the outer edge"

bad_database $tile_db scan_link $scratch/tile_scan_link.odb
check "tile, chain 2 cut" tile_floorplan.tcl $scratch/tile_scan_link.odb $root \
  "FAIL chain 2 breaks after 500 flops"

bad_database $tile_db empty_chain $scratch/tile_empty_chain.odb
check "tile, chain 1 without a flop" tile_floorplan.tcl $scratch/tile_empty_chain.odb $root \
  "FAIL chain 1 holds no flop"

bad_database $tile_db corner_pin $scratch/tile_corner_pin.odb
check "tile, front-end pin at the corner" tile_floorplan.tcl $scratch/tile_corner_pin.odb $root \
  "FAIL port fe_rx_data\[0\] is within 2 um of a corner"

check "top, early floorplan" top_floorplan.tcl $top_db $root ""

bad_config top MAX_ROUTING_LAYER M8 $scratch/top_config
check "top, signals up to M8" top_floorplan.tcl $top_db $scratch/top_config \
  "FAIL setting MAX_ROUTING_LAYER is not M7"

bad_database $top_db sram_orient $scratch/top_sram_orient.odb
check "top, bank 0 SRAM in R0" top_floorplan.tcl $scratch/top_sram_orient.odb $root \
  "FAIL bank 0 SRAM is R0, not MY"

bad_database $top_db sram_halo $scratch/top_sram_halo.odb
check "top, bank 0 SRAM without its halo" top_floorplan.tcl $scratch/top_sram_halo.odb $root \
  "FAIL bank 0 SRAM has no halo"

bad_database $top_db adapter_blockage $scratch/top_adapter_blockage.odb
check "top, no blockage under the adapter's ports" top_floorplan.tcl $scratch/top_adapter_blockage.odb $root \
  "FAIL no placement blockage covers the top row under the adapter's ports"

puts [expr {$status ? "probe: FAIL" : "probe: pass"}]
exit $status
