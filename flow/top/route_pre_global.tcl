# The router finds no access point for the inner-edge pin cfg_addr[0] of T1
# to T7 (DRT-0073) while T0's pins all have one. T0's origin lies on a
# multiple of 0.144 um, the common multiple of the M3 and M5 pitches, and
# the other tiles' do not. Each tile moves to the nearest such x that keeps
# it inside the die, at most 0.09 um. A row-end tap cell that the tile then
# covers moves out by whole sites, and the other cells are legalized again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(0.144 * $dbu)}]
set die_right [[$block getDieArea] xMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ltm_tile"} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set below [expr {int(floor(double($x) / $step)) * $step}]
  set candidates [lsort -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : 1}}}} \
    [list [expr {$below - $x}] [expr {$below + $step - $x}]]]
  set shift ""
  foreach candidate $candidates {
    if {$x + $candidate >= 0 && $x + $candidate + $width <= $die_right} {
      set shift $candidate
      break
    }
  }
  if {$shift eq "" || $shift == 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  utl::info FLW 30 [format "%s moved by %+.3f um onto the track phase." [$inst getName] [expr {$shift / double($dbu)}]]

  # row-end taps under the moved edge
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match TAPCELL* [[$other getMaster] getName]]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    if {[$cell xMin] < [$box xMin]} {
      set overlap [expr {[$cell xMax] - [$box xMin]}]
      set move [expr {-int(ceil(double($overlap) / $site_width)) * $site_width}]
    } else {
      set overlap [expr {[$box xMax] - [$cell xMin]}]
      set move [expr {int(ceil(double($overlap) / $site_width)) * $site_width}]
    }
    lassign [$other getLocation] cell_x cell_y
    set cell_status [$other getPlacementStatus]
    $other setPlacementStatus PLACED
    $other setLocation [expr {$cell_x + $move}] $cell_y
    $other setPlacementStatus $cell_status
    utl::info FLW 32 [format "%s moved by %+.3f um clear of %s." [$other getName] [expr {$move / double($dbu)}] [$inst getName]]
  }
}
log_cmd detailed_placement
utl::info FLW 31 "Placement violations [check_placement -verbose]."

# M4 tracks through the SRAMs' pins
source [file join [file dirname [info script]] m4_tracks.tcl]
m4_tracks_on_sram_pins

# margins of the repair that follows global routing (route.mk)
foreach {name source} {SETUP_SLACK_MARGIN GRT_SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GRT_HOLD_SLACK_MARGIN
  SLEW_MARGIN GRT_SLEW_MARGIN CAP_MARGIN GRT_CAP_MARGIN} {
  if {![info exists ::env($source)] || ![string is double -strict $::env($source)]} {
    utl::error FLW 33 "$source is not set to a number."
  }
  set ::env($name) $::env($source)
  utl::info FLW 34 "$name set to $::env($name) for the repair after global routing."
}

# Global-route capacity held back by layer (GRT_LAYER_ADJUSTMENTS: pairs of
# a layer and its share), in place of the platform's 0.25 on every layer
# that the floorplan set. Unset, the platform's stand.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)] && [string trim $::env(GRT_LAYER_ADJUSTMENTS)] ne ""} {
  set pairs $::env(GRT_LAYER_ADJUSTMENTS)
  if {[llength $pairs] % 2 != 0} {
    utl::error FLW 35 "GRT_LAYER_ADJUSTMENTS is not a list of layer and share pairs: $pairs"
  }
  foreach {layer share} $pairs {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL" || ![string is double -strict $share]
        || $share < 0 || $share >= 1} {
      utl::error FLW 35 "GRT_LAYER_ADJUSTMENTS: $layer $share is not a routing layer and a share below 1."
    }
    set_global_routing_layer_adjustment $layer $share
    utl::info FLW 36 "Global-route capacity of $layer reduced by $share."
  }
}
