# Clock insertion delay and skew of the top (the specification, section
# "Clock distribution", and the inner-edge budget of section "Timing
# budgets"), at the slow corner, where the tree is balanced. Run through the
# flow (route_flow.mk clock-check), with CLOCK_STAGE the results name of a
# database after the clock tree (default 6_final).
#
# Parasitics: CLOCK_SPEF (one file, read for the slow corner) where given,
# else the stage's own SPEF where the stage has one (6_final.spef), else the
# global route's or placement's estimates, as the report says.
#
# Targets:
# - each tile's internal register arrival (its clock pin's arrival plus the
#   tile's internal latency, the largest max_clock_tree_path of its slow
#   view) lies within 60 ps of the mean arrival of the parent's clk_core
#   registers: the 60 ps left for skew and OCV on the inner edge;
# - each SRAM clock pin arrives before that mean, by at most 120 ps (the
#   plan is 60 ps before it, so that the SRAMs' input hold needs few
#   buffers);
# - every parent register, tile clock pin and SRAM clock pin has a clock
#   arrival.
# The spread of the parent's register arrivals is reported, not judged:
# useful skew at clock gates moves some branches later on purpose.
#
# TILE_LATENCY_LIB: the tile's slow view to read the internal latency from
# (default the flow's TILE_VIEWS/ltm_tile_ss.lib).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne "" ? $::env(CLOCK_STAGE) : "6_final"}]
foreach suffix {odb sdc} {
  if {![file exists $::env(RESULTS_DIR)/$stage.$suffix]} {
    utl::error FLW 90 "No $::env(RESULTS_DIR)/$stage.$suffix."
  }
}
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

set slow [lindex $::env(CORNERS) 0]
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set spef $::env(RESULTS_DIR)/$stage.spef
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    utl::error FLW 91 "No parasitics file $spef."
  }
  read_spef -corner $slow $spef
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock check of $stage at corner $slow, parasitics: $parasitics"

set lib [expr {[info exists ::env(TILE_LATENCY_LIB)] && $::env(TILE_LATENCY_LIB) ne "" ?
  $::env(TILE_LATENCY_LIB) : "$::env(TILE_VIEWS)/ltm_tile_ss.lib"}]
if {![file exists $lib]} {
  utl::error FLW 92 "No tile view $lib."
}
set file [open $lib]
set text [read $file]
close $file
set found {}
foreach {all value} [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
  lappend found $value
}
if {[llength $found] == 0} {
  utl::error FLW 93 "No max_clock_tree_path in $lib."
}
# the views are written in ps
set tile_latency [tcl::mathfunc::max {*}$found]
puts [format "tile internal latency %.1f ps (%s)" $tile_latency $lib]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# latest clock arrival at a pin, in the libraries' unit (ps); the max
# arrival over the corners is the slow corner's
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    return ""
  }
  return $value
}
proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return [lsort -unique $names]
}

# Every cell with signal pins needs a timing model, or the clock stops at
# it: on the ECO layout, two RVT skew buffers ahead of a register's clock
# pin left the register with no clock while the flow's default views (LVT
# and SLVT) were the only ones loaded.
set unmodeled {}
set modeled [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $modeled $name]} {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    dict set modeled $name [expr {!$signal || [get_lib_cells -quiet */$name] ne ""}]
  }
  if {![dict get $modeled $name]} {
    lappend unmodeled [$inst getName]
  }
}
if {[llength $unmodeled] > 0} {
  fail "[llength $unmodeled] cells have no timing model, such as [lindex $unmodeled 0]"
}

# the parent's registers, the tiles' and SRAMs' clock pins
set parent {}
set apb {}
set tiles {}
set srams {}
set unclocked {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {$cell eq "ltm_tile"} {
    lappend tiles $name [get_pins $name/clk_core]
  } elseif {[string match fakeram* $cell]} {
    lappend srams $name [get_pins $name/clk]
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    set pin [get_pins $name/CLK]
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
      lappend unclocked $name
    } elseif {[lsearch -exact $clocks clk_core] >= 0} {
      lappend parent $pin
    } elseif {[lsearch -exact $clocks clk_apb] >= 0} {
      lappend apb $pin
    }
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers have no clock, such as [lindex $unclocked 0]"
}
if {[llength $parent] == 0} {
  utl::error FLW 94 "No clk_core register in the parent."
}
if {[llength $tiles] != 16} {
  fail "[expr {[llength $tiles] / 2}] tiles, not 8"
}
if {[llength $srams] != 40} {
  fail "[expr {[llength $srams] / 2}] SRAMs, not 20"
}

proc spread {pins label} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    return ""
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  puts [format "%s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $label [llength $values] $min $mean $max [expr {$max - $min}]]
  return [list $mean $values]
}

lassign [spread $parent "parent clk_core"] mean values
set outside 0
foreach value $values {
  if {abs($value - $mean) > 60.0} {
    incr outside
  }
}
puts "parent clk_core registers more than 60 ps from the mean (useful skew among them): $outside"
if {[llength $apb] > 0} {
  spread $apb "parent clk_apb"
} else {
  fail "no clk_apb register in the parent"
}

foreach {name pin} $tiles {
  set value [arrival $pin]
  if {$value eq ""} {
    fail "no clock arrival at $name/clk_core"
    continue
  }
  set inner [expr {$value + $tile_latency}]
  set offset [expr {$inner - $mean}]
  puts [format "%s: clock pin %.1f ps, internal registers %.1f ps, %+.1f ps against the parent's mean" \
    $name $value $inner $offset]
  if {abs($offset) > 60.0} {
    fail [format "%s's registers arrive %+.1f ps from the parent's mean, outside 60 ps" $name $offset]
  }
}

foreach {name pin} $srams {
  set value [arrival $pin]
  if {$value eq ""} {
    fail "no clock arrival at $name/clk"
    continue
  }
  set offset [expr {$value - $mean}]
  puts [format "%s: clock pin %.1f ps, %+.1f ps against the parent's mean" $name $value $offset]
  if {$offset >= 0.0 || $offset < -120.0} {
    fail [format "%s's clock pin arrives %+.1f ps from the parent's mean, not within 0 to 120 ps before it" \
      $name $offset]
  }
}

if {$failures > 0} {
  puts "top clocks: $failures failures"
  exit 1
}
puts "top clocks: all checks passed"
