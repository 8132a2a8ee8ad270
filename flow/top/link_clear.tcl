# Removes the band rail's M3 links (band_rail.tcl) that the routed top's
# signal wires short to, as a stage of its own on this folder's
# 5_route.odb, which it writes again.
#
# The links are drawn in the floorplan on M3 tracks that are free at that
# time, ending 0.040 um below a tile's outline. A tile's bottom-edge pin
# can stand on the same track, and its net then has to climb that track
# to the pin: on the rebuilt top the router ended with 28 such shorts
# (M3, a signal net against VSS, each over a link's upper cut), which
# 64 iterations did not clear. Taking the link away removes the short
# without touching a signal wire; each tile keeps its other links.
#
# LINK_DRC_REPORT: the detailed router's final report of the routed top.
# Every violation in it must be a short on M3 between a signal net and a
# supply net over a link; anything else stops the stage, since removing
# links mends nothing else.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report $::env(LINK_DRC_REPORT)
if {![file exists $report]} {
  utl::error FLW 90 "link_clear: no report $report."
}
set f [open $report]
set violations {}
set type ""
set srcs {}
set unread 0
foreach line [split [read $f] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set srcs {}
  } elseif {[regexp {^srcs: (.*)$} $line -> text]} {
    set srcs $text
  } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
               $line -> x1 y1 x2 y2 layer]} {
    lappend violations [list $type $srcs $layer $x1 $y1 $x2 $y2]
  } else {
    incr unread
  }
}
close $f
if {$unread > 0} {
  utl::error FLW 91 "link_clear: $unread lines of $report not read."
}
utl::info FLW 92 "link_clear: [llength $violations] violations in $report."

# the link under each violation: a supply net's M3 box under 1 um tall
set links [dict create]
foreach v $violations {
  lassign $v type srcs layer x1 y1 x2 y2
  set supply ""
  foreach src $srcs {
    if {[regexp {^net:(VDD|VSS)$} $src -> name]} {
      set supply $name
    }
  }
  if {$type ne "Short" || $layer ne "M3" || $supply eq "" || [llength $srcs] != 2} {
    utl::error FLW 93 "link_clear: a violation that is not a signal short to a link: $v."
  }
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set bx2 [expr {round($x2 * $dbu)}]
  set by2 [expr {round($y2 * $dbu)}]
  set found 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      if {[$box yMax] - [$box yMin] >= $dbu} {
        continue
      }
      if {[$box xMin] <= $bx2 && [$box xMax] >= $bx1 && [$box yMin] <= $by2 && [$box yMax] >= $by1} {
        dict set links "$supply [$box xMin] [$box yMin]" [list $swire $box]
        set found 1
      }
    }
  }
  if {!$found} {
    utl::error FLW 94 "link_clear: no supply link on M3 under the violation $v."
  }
}

# each link goes with the cuts at its ends (boxes of the same supply wire
# that lie within the link's span)
set removed_boxes 0
set margin [expr {round(0.020 * $dbu)}]
dict for {key item} $links {
  lassign $item swire link
  set xlo [expr {[$link xMin] - $margin}]
  set xhi [expr {[$link xMax] + $margin}]
  set ylo [expr {[$link yMin] - $margin}]
  set yhi [expr {[$link yMax] + $margin}]
  set doomed {}
  foreach box [$swire getWires] {
    if {[$box xMin] >= $xlo && [$box xMax] <= $xhi && [$box yMin] >= $ylo && [$box yMax] <= $yhi} {
      lappend doomed $box
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed_boxes
  }
  utl::info FLW 95 "link_clear: link $key removed with [expr {[llength $doomed] - 1}] cuts."
}
utl::info FLW 96 "link_clear: [dict size $links] links removed ($removed_boxes shapes)."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
