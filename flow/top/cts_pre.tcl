# clock wires on the tree's own layer
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# take the SRAMs' clock pins off the net until the tree is built
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 20 "Detached the clock pins of [expr {[llength $::sram_clock_nets] / 2}] SRAMs."

# Flat synthesis gives each enable one clock gate, however far apart its
# registers lie. A gate whose registers spread along the strip (the dwell
# registers copied towards each tile) is cloned once for each 150 um stretch
# that holds some of them, so that every gated branch stays local.
set block [ord::get_db_block]
set stretch [expr {150 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      dict lappend groups [expr {int($x / $stretch)}] $pin
    }
  }
  set keys [lsort -integer [dict keys $groups]]
  if {[lindex $keys end] - [lindex $keys 0] < 2} {
    continue
  }
  foreach key $keys {
    set pins [dict get $groups $key]
    if {$key == [lindex $keys 0]} {
      set placed $gate
      set net $gated_net
    } else {
      set placed [odb::dbInst_create $block $master "[$gate getName]_$key"]
      foreach input {CLK ENA SE} {
        [$placed findITerm $input] connect [[$gate findITerm $input] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$key"]
      [$placed findITerm GCLK] connect $net
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$net ne $gated_net} {
        $pin disconnect
        $pin connect $net
      }
    }
    $placed setPlacementStatus PLACED
    $placed setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  }
  utl::info FLW 25 "[$gate getName]: [llength $keys] stretches of the strip, [expr {[llength $keys] - 1}] clones."
}

# the trunk, its branches, and the nets that the tree builder builds below
source [file join [file dirname [info script]] cts_trunk.tcl]
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set units [$block getDbUnitsPerMicron]
set trunk_y [expr {($tile_top + [[$block getDieArea] yMax]) / 2.0 / $units}]
set tree_nets [trunk::build clk_core $trunk_y]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend tree_nets [$gated_net getName]
    }
  }
}
lappend tree_nets clk_apb
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 43 "The tree builder builds below [llength $tree_nets] nets."
log_cmd detailed_placement
