# Signal nets that the detailed router's final report names.
# Returns a dict of net name to dbNet; fails on a missing report or on a
# net that the database does not hold.
proc drc_nets {block report} {
  if {![file exists $report]} {
    error "drc_nets: no report $report"
  }
  set nets [dict create]
  set violations 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          # the parent's bus nets keep their escapes in the database, the
          # tile's do not
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set name [string map {\\ {}} $name]
            set net [$block findNet $name]
          }
          if {$net eq "NULL"} {
            error "drc_nets: net $name of the report is not in the database"
          }
          if {![$net isSpecial]} {
            dict set nets $name $net
          }
        }
      }
    }
  }
  close $stream
  utl::info FLW 70 "$violations violations in the router's report, [dict size $nets] signal nets named."
  return $nets
}
