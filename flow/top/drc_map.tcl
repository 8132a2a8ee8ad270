# Where the detailed router's violations lie: counts by type, by layer and
# by slice of the strip, from a report that detailed_route wrote
# (-output_drc), to find what makes routing slow or leaves violations.
# usage: tclsh flow/top/drc_map.tcl REPORT [SLICE_UM]
# Fails on a missing report and on any line it cannot read; an empty
# report, which the router writes when nothing is left, reads as 0.
if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh drc_map.tcl REPORT \[SLICE_UM\]"
  exit 2
}
set report [lindex $argv 0]
set slice [expr {[llength $argv] == 2 ? double([lindex $argv 1]) : 100.0}]
if {![file exists $report]} {
  puts stderr "drc_map: no report $report"
  exit 1
}

set stream [open $report]
set number 0
set violations 0
set pending ""
array set by_type {}
array set by_layer {}
array set by_slice {}
array set by_source {}
set bad 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
    if {$pending ne ""} {
      puts stderr "drc_map: line $number: violation without a box before it"
      incr bad
    }
    set pending $type
    set sources ""
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    if {$pending eq ""} {
      puts stderr "drc_map: line $number: sources outside a violation"
      incr bad
    }
  } elseif {[regexp {^\s*bbox = \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) - \(\s*([-0-9.e]+),\s*([-0-9.e]+)\s*\) on Layer (\S+)\s*$} \
      $line -> x0 y0 x1 y1 layer]} {
    if {$pending eq ""} {
      puts stderr "drc_map: line $number: box outside a violation"
      incr bad
      continue
    }
    incr violations
    incr by_type($pending)
    incr by_layer($layer)
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set bin [expr {int(floor($x / $slice))}]
    incr by_slice($bin)
    # what the violation lies against: another net, a cell, a pin, the grid
    set kinds {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^(net|iterm|bterm|inst|obstruction):} $source -> kind]} {
        if {$kind eq "net" && [regexp {^net:(VDD|VSS)$} $source]} {
          set kind supply
        }
        if {$kind eq "inst" && [regexp {u_tile_|ram|sram} $source]} {
          set kind macro
        }
        lappend kinds $kind
      }
    }
    incr by_source([join [lsort -unique $kinds] +])
    set pending ""
  } elseif {[string trim $line] eq ""} {
    continue
  } else {
    puts stderr "drc_map: line $number not read: $line"
    incr bad
  }
}
close $stream
if {$pending ne ""} {
  puts stderr "drc_map: the last violation has no box"
  incr bad
}
if {$bad > 0} {
  puts stderr "drc_map: $bad lines not read"
  exit 1
}
if {$violations == 0} {
  # the router writes an empty report when nothing is left
  puts "0 violations in $report (empty report)"
  exit 0
}

proc table {title name} {
  upvar #0 $name counts
  puts "\n$title"
  set rows {}
  foreach key [array names counts] {
    lappend rows [list $key $counts($key)]
  }
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "  %-40s %8d" {*}$row]
  }
}
puts "$violations violations in $report"
table "by type" by_type
table "by layer" by_layer
table "by what they lie against" by_source
puts "\nby slice of the strip ($slice um)"
foreach bin [lsort -integer [array names by_slice]] {
  puts [format "  %8.1f - %8.1f um %8d" [expr {$bin * $slice}] [expr {($bin + 1) * $slice}] $by_slice($bin)]
}
