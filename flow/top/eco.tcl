# Timing ECO on the routed top, as a stage of its own: from 5_route.odb and
# sign-off's extracted parasitics of the same layout (one SPEF a corner),
# repair of slew and load, then of setup and hold; legalization of the new
# and resized cells only; the changed nets' wires are removed and routed
# again, together with those of pins whose access points moved and the
# nets that the router's final report names; the
# band's top VSS rail gets its links under the tiles (band_rail.tcl); filler
# cells go back, and the result is written as this folder's 5_route.odb,
# which the flow's finish and GDS steps take up.
#
# ECO_DRC_REPORT: the detailed router's final report of the routed top
# ECO_SPEF_SS, ECO_SPEF_FF: sign-off's parasitics of the routed top
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN: ps kept above zero by the repair
# ECO_DRC_NETS, ECO_RAIL_LINKS: 0 leaves out the report's nets or the links
# ECO_HOLD_SETUP_MARGIN: ps of setup slack that hold repair keeps (default 0)
# ECO_ROUTE_PINS: pins whose cells' nets are routed again as well
# ECO_SKEW_PINS, ECO_SKEW_CELL, ECO_SKEW_COUNT: clock pins delayed by buffers
#   (patterns of one pin each; '?' stands for a '$', which the flow's shell
#   would expand)
# ECO_REPAIR=0: no repair_design or repair_timing, only the named edits
# ECO_RESIZE: INST=MASTER, cells that take another master by name
# ECO_BUFFERS: PIN=CELL@F, a buffer of CELL ahead of the load pin PIN, at
#   the fraction F of the way from the net's driver to the pin
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# load_design leaves the flow's don't-use list out (the first run of this
# stage took HB4xp67 for its hold buffers)
set_dont_use $::env(DONT_USE_CELLS)

# Placement estimates first, then sign-off's parasitics over them: a net
# that an edit touches loses its SPEF parasitics, and without an estimate
# to fall back on it is timed with no wire at all. On build/top_route_vt,
# a buffer put after access_address[5]'s flop left the flop's old net
# (13.27 fF of wire in the SPEF) with 0.00 fF of wire, and with the
# estimate first with 16.44 fF. The second ECO on the fifth machine ran
# without it: sign-off read its hold buffer hold38206 at 104 ps where the
# session had read setup +15.3 ps, and its SRAM skew buffers at about
# 130 ps for two where about 25 ps were meant.
# ECO_SIGNAL_LAYER, ECO_CLOCK_LAYER: the layers whose values the estimates
# take in place of the platform's wire values (32 ohm and 0.173 fF a
# micron for signals, 51 ohm for clocks), which the long routed nets on M4
# to M6 lie well under; the tree stage sets the clock's to M5 likewise
if {[info exists ::env(ECO_SIGNAL_LAYER)] && $::env(ECO_SIGNAL_LAYER) ne ""} {
  set_wire_rc -signal -layer $::env(ECO_SIGNAL_LAYER)
}
if {[info exists ::env(ECO_CLOCK_LAYER)] && $::env(ECO_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(ECO_CLOCK_LAYER)
}
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach {corner spef} [list wc $::env(ECO_SPEF_SS) bc $::env(ECO_SPEF_FF)] {
    if {![file exists $spef]} {
      error "eco: no parasitics $spef"
    }
    log_cmd read_spef -corner $corner $spef
  }
}
eco_parasitics

proc eco_summary {label} {
  utl::info FLW 60 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_worst_slack -max
report_worst_slack -min
eco_summary "before the ECO"

set block [ord::get_db_block]
# what every cell is and where it stands before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}


remove_fillers
global_route -start_incremental

# slew and load first: the first routed strip had 72 pins over the 320 ps
# slew limit at SS, the worst 932 ps, on long nets that global route had
# estimated shorter
set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$eco_repair} {
  log_cmd repair_design -verbose
  eco_summary "after slew and load repair"
} else {
  utl::info FLW 79 "ECO_REPAIR=0: no repair_design or repair_timing; named edits only."
}

# Useful skew at named clock pins (ECO_SKEW_PINS): ECO_SKEW_COUNT buffers
# of ECO_SKEW_CELL in series ahead of each pin, beside its register, before
# the timing repair, so that hold repair sees the later capture. On the
# routed top after the threshold swaps, setup repair could not mend
# cfg_return_data[114] (-10.3 ps at SS; its path from T7's cfg_rdata[2] is
# eight SLVT BUFx12f repeaters across the strip), while the paths that the
# register launches had 672 ps to spare at SS and the scan shift into it
# 14 ps of hold at FF.
set skew_pins [expr {[info exists ::env(ECO_SKEW_PINS)] ? $::env(ECO_SKEW_PINS) : ""}]
if {$skew_pins ne ""} {
  set skew_cell [lindex [get_lib_cells */$::env(ECO_SKEW_CELL)] 0]
  if {$skew_cell eq ""} {
    error "eco: no cell $::env(ECO_SKEW_CELL)"
  }
  set skew_index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $skew_pins {
    # PIN=N: N buffers ahead of this pin in place of ECO_SKEW_COUNT
    set count $::env(ECO_SKEW_COUNT)
    set name $entry
    regexp {^(.*)=([0-9]+)$} $entry -> name count
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco: no pin $name"
    }
    if {[llength $pin] != 1} {
      error "eco: $name matches [llength $pin] pins"
    }
    set clock_iterm [sta::sta_to_db_pin $pin]
    set inst [$clock_iterm getInst]
    # the buffers stand at the pin (an SRAM's clock pin lies on its edge,
    # far from the macro's origin)
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "eco: $name has no shape"
    }
    # a register's data pin, whose path is reported before and after; an
    # SRAM's clock pin has none
    set data_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/D]
    if {$data_pin ne ""} {
      report_checks -to $data_pin -path_delay max -format full_clock_expanded
    }
    set x $pin_x
    set y $pin_y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $skew_cell -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_skew_$skew_index -net_name eco_skew_net_$skew_index
      # the buffer is the new driver of the clock pin's net
      set buffer "NULL"
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::env(ECO_SKEW_CELL)} {
        error "eco: the clock pin $name is not driven by a $::env(ECO_SKEW_CELL) after insert_buffer"
      }
      lassign [$buffer getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) > 20 * $dbu} {
        error "eco: [$buffer getName] stands at ($bx, $by), its register at ($x, $y)"
      }
      incr skew_index
    }
    utl::info FLW 69 "$name: $count x $::env(ECO_SKEW_CELL) ahead of it, the last [$buffer getName]."
    if {$data_pin ne ""} {
      report_checks -to $data_pin -path_delay max -format full_clock_expanded
    }
  }
  eco_summary "after the skew buffers"
}

# Named edits, for paths whose repair the estimates misjudge. On the fourth
# ECO's layout sign-off read setup -40.2 ps into clock_gate_1_12's enable:
# on the estimate of its nets that session had sized rebuffer37790 up to
# BUFx10 where the second ECO had taken BUFx12f (about 30 ps slower on its
# routed net), and the last net, 110 um to the gate, runs 95 um on M2
# (2,817 ohm in one segment), which brings a slew of 161 ps to the enable.
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: $name matches [llength $pin] pins"
  }
  return $pin
}
set buffers [expr {[info exists ::env(ECO_BUFFERS)] ? $::env(ECO_BUFFERS) : ""}]
set resizes [expr {[info exists ::env(ECO_RESIZE)] ? $::env(ECO_RESIZE) : ""}]
# With no repair_design before them (ECO_REPAIR=0), the first
# insert_buffer stopped with EST-0104 (nets left invalid by the steps
# above): the estimates and the parasitics are read again first.
if {!$eco_repair && [llength $resizes] + [llength $buffers] > 0} {
  eco_parasitics
}
set buffer_index 0
set dbu [$block getDbUnitsPerMicron]
foreach entry $buffers {
  if {![regexp {^(.+)=([^=@]+)@([0-9.]+)$} $entry -> name cell_name fraction] || $fraction > 1.0} {
    error "eco: ECO_BUFFERS entry $entry is not PIN=CELL@F with F from 0 to 1"
  }
  set pin [eco_pin $name]
  if {[get_lib_cells -quiet */$cell_name] eq ""} {
    error "eco: no cell $cell_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver "NULL"
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    error "eco: the net of $name has no driving cell"
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found_pin px py
  if {!$found || !$found_pin} {
    error "eco: $name or its driver has no shape"
  }
  set x [expr {($dx + $fraction * ($px - $dx)) / double($dbu)}]
  set y [expr {($dy + $fraction * ($py - $dy)) / double($dbu)}]
  insert_buffer -buffer_cell $cell_name -load_pins $pin -location [list $x $y] \
    -buffer_name eco_buf_$buffer_index -net_name eco_buf_net_$buffer_index
  set new_driver "NULL"
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set new_driver [$other getInst]
    }
  }
  if {$new_driver eq "NULL" || [[$new_driver getMaster] getName] ne $cell_name} {
    error "eco: $name is not driven by a $cell_name after insert_buffer"
  }
  utl::info FLW 92 [format "%s: %s %s ahead of it at (%.2f, %.2f) um." $name $cell_name [$new_driver getName] $x $y]
  incr buffer_index
}
foreach entry $resizes {
  if {![regexp {^(.+)=([^=]+)$} $entry -> name master_name]} {
    error "eco: ECO_RESIZE entry $entry is not INST=MASTER"
  }
  set name [string map {? $} $name]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || [get_lib_cells -quiet */$master_name] eq ""} {
    error "eco: cannot resize $name to $master_name"
  }
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "eco: swapMaster refused $name to $master_name"
  }
  utl::info FLW 91 "$name: $old resized to $master_name."
}
# A swap outside the resizer leaves the estimator with invalid nets, and
# the next insert_buffer or repair stops with EST-0104; so the resizes come
# after the buffers, and the estimates and sign-off's parasitics are read
# again after them (the resized cells' nets keep their routed values; a
# net that a buffer split is estimated)
if {[llength $resizes] > 0} {
  eco_parasitics
}
if {[llength $resizes] + [llength $buffers] > 0} {
  eco_summary "after the named edits"
}

if {$eco_repair} {
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
# Hold buffers keep ECO_HOLD_SETUP_MARGIN of setup slack on the paths
# through them. Their new nets are judged by estimates: on the routed top
# after the threshold swaps, a BUFx2 hold buffer (hold38201) that repair
# with no setup margin put at a register's output drove 17 fF of routed
# load in 105 ps, and sign-off read setup -62.7 ps where this stage had
# read +5.2 ps.
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] && $::env(ECO_HOLD_SETUP_MARGIN) ne "" ?
  $::env(ECO_HOLD_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $hold_setup_margin -verbose
eco_summary "after repair, on the old parasitics and estimates for new nets"
}

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 61 "Placement violations [check_placement -verbose]."

# nets with a new, resized or moved cell lose their wires and are routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    set moved [expr {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]}]
  }
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 62 "[llength $changed] cells new or resized, [dict size $nets] of their nets to route again."

# Pin access again on the edited layout, as the router will run it, in a
# session of its own (eco_access.tcl): every net with a pin whose access
# point differs from the routed layout's loses its wires. The router stops
# with DRT-1231 when a net's old wire meets a pin in a routing window that
# none of the pin's new access points lies in (three runs of this stage
# stopped so, on pins of cells that no edit touched).
set access_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
set access_out $::env(REPORTS_DIR)/eco_access_moved.txt
orfs_write_db $access_db
set ::env(ACCESS_DB) $access_db
set ::env(ACCESS_OUT) $access_out
set ::env(ACCESS_THREADS) $::env(NUM_CORES)
file delete $access_out
exec openroad -exit -no_init -no_splash [file join [file dirname [info script]] eco_access.tcl] \
  >@ stdout 2>@ stderr
if {![file exists $access_out]} {
  error "eco: pin access wrote no $access_out"
}
set f [open $access_out]
set access_moved 0
foreach pin [split [string trim [read $f]] "\n"] {
  if {$pin eq ""} {
    continue
  }
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for $pin"
  }
  if {[dict exists $before [$inst getName]]} {
    incr access_moved
  }
  set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
  dict set nets [$net getName] $net
}
close $f
file delete $access_db
utl::info FLW 73 "$access_moved pins of cells that were there before have new access points; [dict size $nets] nets with theirs."

# ECO_NEIGHBOURS=1: the nets of cells near an edited cell and of the runs
# of abutting cells that hold one are routed again as well (the rule of
# this stage before the pin access comparison above)
if {[info exists ::env(ECO_NEIGHBOURS)] && $::env(ECO_NEIGHBOURS) == 1} {
# The first run of this stage on the routed top stopped in the router's
# third iteration (DRT-1231: command_rdata[2]'s flop had lost the access
# point of its SE pin, a net that no edit touched). Cells beside an edited
# cell, in its row and the rows above and below and within 1 um, also have
# their nets routed again, so that their pins are reached afresh.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set edited [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  set box [$inst getBBox]
  dict lappend edited [expr {[$box yMin] / $row_height}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set near 0
  foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $edited $r]} {
      continue
    }
    foreach span [dict get $edited $r] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 65 "$neighbours cells beside them; [dict size $nets] nets with theirs."

# The router's pin access picks one access pattern for each run of
# abutting cells in a row (cells with routed pins; taps and gaps end a
# run), so an edited cell can change the access points of every cell in
# its run. All nets of such a run are routed again as well.
proc eco_signal_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend result $net
    }
  }
  return $result
}
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [llength [eco_signal_nets $inst]] == 0} {
    continue
  }
  dict lappend by_row [lindex [$inst getLocation] 1] [list [[$inst getBBox] xMin] $inst]
}
set run_cells 0
foreach {y cells} $by_row {
  set run {}
  set run_edited 0
  set end ""
  foreach cell [concat [lsort -integer -index 0 $cells] [list [list "" ""]]] {
    lassign $cell x inst
    if {$x eq "" || $end eq "" || $x > $end} {
      if {$run_edited} {
        foreach member $run {
          incr run_cells
          foreach net [eco_signal_nets $member] {
            dict set nets [$net getName] $net
          }
        }
      }
      set run {}
      set run_edited 0
    }
    if {$x eq ""} {
      break
    }
    lappend run $inst
    set name [$inst getName]
    if {![dict exists $before $name]} {
      set run_edited 1
    } else {
      lassign [dict get $before $name] master bx by
      if {$master ne [[$inst getMaster] getName] || [list $bx $by] ne [$inst getLocation]} {
        set run_edited 1
      }
    }
    set end [[$inst getBBox] xMax]
  }
}
utl::info FLW 66 "$run_cells cells in runs of abutting cells with an edited one; [dict size $nets] nets with theirs."
} else {
  utl::info FLW 74 "ECO_NEIGHBOURS=0: cells beside the edited ones keep their wires unless their access points moved."
}
# ECO_ROUTE_PINS: pins (patterns of one pin each, '?' for '$') whose
# cells' nets lose their wires as well, such as a pin on which an earlier
# ECO router of the same layout stopped with DRT-1231 (u_bank_4.data[45]'s
# SE pin stopped three of them, though its access point had not moved)
set route_pins [expr {[info exists ::env(ECO_ROUTE_PINS)] ? $::env(ECO_ROUTE_PINS) : ""}]
foreach name $route_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: ECO_ROUTE_PINS $name matches [llength $pin] pins"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
utl::info FLW 77 "[llength $route_pins] named pins' cells; [dict size $nets] nets with theirs."
if {$::env(ECO_DRC_NETS) == 1} {
  source [file join [file dirname [info script]] drc_nets.tcl]
  set nets [dict merge $nets [drc_nets $block $::env(ECO_DRC_REPORT)]]
} else {
  utl::info FLW 67 "ECO_DRC_NETS=0: the nets of the router's last report are not added."
}
source [file join [file dirname [info script]] eco_guard.tcl]
set wired [eco_wired $block]
set destroyed 0
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 64 "[dict size $nets] nets to route again, $destroyed of $wired nets with wires lose them."

# links on free M3 tracks only, so no routed wire needs to move for them
if {$::env(ECO_RAIL_LINKS) == 1} {
  source [file join [file dirname [info script]] band_rail.tcl]
  band_rail::link
  band_rail::check 5.4
} else {
  utl::info FLW 68 "ECO_RAIL_LINKS=0: no band rail link is drawn."
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# the other nets keep their wires (global routing may take a few more off
# the nets it routes again; the run whose in-session pin access took every
# wire off would have stopped here)
eco_wire_guard $block $wired $destroyed

# a database to start the routing again from
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
# ECO_NO_ROUTE=1: stop here; eco-route with ECO_ROUTE_RESUME=1 routes it
# (the router needs about 33 GB, which a sign-off run beside it may not
# leave)
if {[info exists ::env(ECO_NO_ROUTE)] && $::env(ECO_NO_ROUTE) == 1} {
  utl::info FLW 78 "ECO_NO_ROUTE=1: 5_4_eco_unrouted.odb written, no routing."
  exit 0
}

set_thread_count $::env(NUM_CORES)
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 63 "Placement violations after fill [check_placement -verbose]."

# sign-off extracts the result again; no slack is read here
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
