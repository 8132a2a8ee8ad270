# Clock trunk of clk_core, built ahead of the tree builder.
#
# The tree builder balanced the strip at the slow corner with branches of
# different make-up: some reached their sinks through buffers, some through
# long wires and heavily loaded leaves. Wire delay does not scale with the
# corner as buffer delay does, so the branches came apart by up to about
# 300 ps at the fast corner. Here every branch has the same make-up:
#
# - a binary trunk along the strip: from its middle, each level halves the
#   stretch and runs to the middle of each half, with repeaters at most
#   TRUNK_SEGMENT um apart, so every leaf is reached through the same wire
#   lengths and the same buffers (16 leaves, one every 121.9 um);
# - at each leaf, branches: the tile whose clock pin lies nearest, each
#   clock gate, the ungated registers (through one head buffer), and each
#   SRAM (hung after the tree in cts_balance.tcl);
# - below a branch head the tree builder builds a local tree
#   (clock_tree_synthesis -clk_nets), short in wire;
# - after the tree, each branch hangs on a delay line of buffers at its leaf,
#   at the stage that brings its registers' mean to one target arrival at
#   the slow corner (cts_balance.tcl). The tiles' internal latency is made
#   of buffers too, so the padding scales with it across corners.

namespace eval trunk {
  variable segment 100.0
  variable levels 4
  variable cell BUFx16f_ASAP7_75t_L
  variable head_cell BUFx12f_ASAP7_75t_L
  variable count 0
  # leaf nets and their x, in um, from left to right
  variable leaves {}
  # branches: kind, instance name, head pin name, leaf index
  variable branches {}
}

proc trunk::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 40 "No cell $name in the libraries."
  }
  return $master
}

# a buffer at (x, y) um driven by net input; returns its output net
proc trunk::buffer {master_name x y input prefix} {
  variable count
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set name [format "%s_%d" $prefix $count]
  incr count
  set master [trunk::master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# the net driven at the middle of stretch [a, b]; builds both halves below it
proc trunk::grow {net a b y depth} {
  variable segment
  variable cell
  variable leaves
  set middle [expr {($a + $b) / 2.0}]
  if {$depth == 0} {
    lappend leaves $net $middle
    return
  }
  set quarter [expr {($b - $a) / 4.0}]
  set stages [expr {int(ceil($quarter / $segment - 1e-6))}]
  foreach side {-1 1} {
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$middle + $side * $quarter * $stage / $stages}]
      set input [trunk::buffer $cell $x $y $input clk_core_trunk]
    }
    if {$side < 0} {
      trunk::grow $input $a $middle $y [expr {$depth - 1}]
    } else {
      trunk::grow $input $middle $b $y [expr {$depth - 1}]
    }
  }
}

# index of the leaf nearest to x um
proc trunk::nearest_leaf {x} {
  variable leaves
  set best 0
  set best_distance ""
  set index 0
  foreach {net leaf_x} $leaves {
    set distance [expr {abs($leaf_x - $x)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

proc trunk::leaf_net {index} {
  variable leaves
  return [lindex $leaves [expr {2 * $index}]]
}

proc trunk::leaf_x {index} {
  variable leaves
  return [lindex $leaves [expr {2 * $index + 1}]]
}

proc trunk::pin_x {pin} {
  set box [$pin getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
}

proc trunk::pin_y {pin} {
  set box [$pin getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Builds the trunk on clock net root_name and moves its sinks to the leaves.
# Returns the nets that the tree builder is to build below.
proc trunk::build {root_name y} {
  variable levels
  variable cell
  variable head_cell
  variable leaves
  variable branches
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  set sinks [$root getITerms]
  foreach pin $sinks {
    $pin disconnect
  }
  # the root buffer next to the port, then the trunk's middle node
  set width [expr {[[$block getDieArea] xMax] / double($units)}]
  set port_box [[lindex [$root getBTerms] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
  set net [trunk::buffer $cell $port_x 1.0 $root clk_core_trunk]
  set net [trunk::buffer $cell [expr {$width / 2.0}] $y $net clk_core_trunk]
  trunk::grow $net 0.0 $width $y $levels

  # sinks by kind and leaf
  set groups [dict create]
  foreach pin $sinks {
    set inst [$pin getInst]
    set master [$inst getMaster]
    set leaf [trunk::nearest_leaf [trunk::pin_x $pin]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      set kind [expr {[$master isBlock] ? "tile" : "gate"}]
      $pin connect [trunk::leaf_net $leaf]
      lappend branches $kind [$inst getName] [[$pin getMTerm] getName] $leaf
    } else {
      dict lappend groups $leaf $pin
    }
  }
  set tree_nets {}
  foreach leaf [lsort -integer [dict keys $groups]] {
    set pins [dict get $groups $leaf]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set sum_x [expr {$sum_x + [trunk::pin_x $pin]}]
      set sum_y [expr {$sum_y + [trunk::pin_y $pin]}]
    }
    set count [llength $pins]
    set head [trunk::buffer $head_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [trunk::leaf_net $leaf] clk_core_head]
    foreach pin $pins {
      $pin connect $head
    }
    foreach pin [$head getITerms] {
      if {[$pin isOutputSignal]} {
        set head_inst [$pin getInst]
      }
    }
    lappend branches registers [$head_inst getName] A $leaf
    lappend tree_nets [$head getName]
    utl::info FLW 41 [format "Leaf %d at %.1f um: %d ungated registers." $leaf [trunk::leaf_x $leaf] $count]
  }
  utl::info FLW 42 "Trunk of [expr {[llength $leaves] / 2}] leaves, $trunk::count buffers in all, [expr {[llength $branches] / 4}] branches."
  return $tree_nets
}
