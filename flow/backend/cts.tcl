# Partition clock trees
set input $::env(LEVEL_DIR)/6_stitch.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# A net must not take a cell's name, or the netlist declares it twice.
proc add_net {name} {
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  return $net
}

proc add_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# sink groups by halving, each {x y iterm name}
proc leaf_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [leaf_groups [lrange $sorted $half end] $size $span]]
}

proc centroid {sinks} {
  set count [llength $sinks]
  return [list [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]]
}

# per-clock setting first
proc setting {clock name} {
  if {[info exists ::env(CTS_${name}_$clock)]} {
    return $::env(CTS_${name}_$clock)
  }
  return $::env(CTS_$name)
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_xy $iterm] $iterm [[$iterm getInst] getName]]
    }
  }
  # name order for repeatable ties
  return [lsort -index 3 $sinks]
}

# Each clock gate is cloned for each leaf cluster of its registers and drives it itself, so that gated and free
# registers both sit three clock cells below the root buffers.
proc build_tree {clock} {
  set clock_net [$::block findNet $clock]
  set free {}
  set gates {}
  foreach sink [sinks_of $clock_net] {
    set inst [[lindex $sink 2] getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free $sink
    }
  }

  # clock gates
  set gate_master [[ord::get_db] findMaster [setting $clock GATE_MASTER]]
  set gate_leaves {}
  set copies 0
  foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set copy 0
    foreach group [leaf_groups [sinks_of $gated] [setting $clock GATE_LEAF_SIZE] [setting $clock GATE_LEAF_SPAN]] {
      if {$copy == 0} {
        set gate $inst
        $gate swapMaster $gate_master
      } else {
        set gate [odb::dbInst_create $::block $gate_master [$inst getName]_leaf_$copy]
        foreach pin {ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [add_net [$gated getName]_leaf_$copy]
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 2] disconnect
          [lindex $sink 2] connect $net
        }
        incr copies
      }
      lassign [centroid $group] x y
      $gate setLocation [um $x] [um $y]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] disconnect
      lappend gate_leaves [list $x $y [$gate findITerm CLK]]
      incr copy
    }
  }
  puts "cts: $clock, [llength $gates] clock gates and $copies copies"

  # free register leaves
  set leaves {}
  set index 0
  foreach group [leaf_groups $free [setting $clock LEAF_SIZE] [setting $clock LEAF_SPAN]] {
    lassign [centroid $group] x y
    set net [add_net ${clock}_leaf_$index]
    set buffer [add_cell ${clock}_leaf_$index [setting $clock LEAF_BUFFER] $x $y]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    lappend leaves [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "cts: $clock, [llength $free] free registers in $index leaf clusters"

  # root position
  set core [$::block getCoreArea]
  set pin [[lindex [[$::block findBTerm $clock] getBPins] 0] getBBox]
  set root_x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $::dbu}]
  set root_y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $::dbu}]
  set root_x [expr {min(max($root_x, double([$core xMin]) / $::dbu + 1.0), double([$core xMax]) / $::dbu - 2.0)}]
  set root_y [expr {min(max($root_y, double([$core yMin]) / $::dbu + 0.5), double([$core yMax]) / $::dbu - 1.0)}]

  # branches
  # A gate's branch takes fewer leaves than a free one, to make up the gate's slower stage.
  set gate_groups [leaf_groups $gate_leaves [setting $clock GATE_BRANCH_SIZE] [setting $clock BRANCH_SPAN]]
  set branch_groups [concat $gate_groups [leaf_groups $leaves [setting $clock BRANCH_SIZE] [setting $clock BRANCH_SPAN]]]
  set gate_points {}
  set free_points {}
  set index 0
  foreach group $branch_groups {
    lassign [centroid $group] x y
    if {$index < [llength $gate_groups]} {
      lappend gate_points [list $x $y $index branch_$index]
    } else {
      lappend free_points [list $x $y $index branch_$index]
    }
    incr index
  }

  # roots
  # Root wires end at branch buffers only, so that the long wires carry no leaf load. The gates' roots take
  # fewer branches to keep their slower leaves level with the free ones.
  set roots 0
  set root_groups [concat [leaf_groups $gate_points [setting $clock GATE_ROOT_LOADS] 100000] \
    [leaf_groups $free_points [setting $clock ROOT_LOADS] 100000]]
  foreach root_group $root_groups {
    set root [add_cell ${clock}_root_$roots [setting $clock ROOT_BUFFER] [expr {$root_x + 1.7 * $roots}] $root_y]
    [$root findITerm A] connect $clock_net
    set root_net [add_net ${clock}_root_$roots]
    [$root findITerm Y] connect $root_net
    foreach point $root_group {
      lassign $point x y index
      set pull [expr {$index < [llength $gate_groups] ? [setting $clock GATE_BRANCH_PULL] : [setting $clock BRANCH_PULL]}]
      set x [expr {$x + $pull * ($root_x - $x)}]
      set y [expr {$y + $pull * ($root_y - $y)}]
      set net [add_net ${clock}_branch_$index]
      set buffer [add_cell ${clock}_branch_$index [setting $clock BRANCH_BUFFER] $x $y]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      foreach leaf [lindex $branch_groups $index] {
        [lindex $leaf 2] connect $net
      }
    }
    incr roots
  }
  puts "cts: $clock, [llength $branch_groups] branches under $roots root buffers"
}

# link clock gates apart
# We set the receive buffer's 40 entry gates on a grid at the centre of their registers, because the placer
# stacks them at the buffer's west edge and the router took some first-level nets far around that spot (295 um
# for a 34 um span on backend-04).
proc spread_gates {clock columns pitch_x pitch_y} {
  set gates {}
  set sinks {}
  foreach sink [sinks_of [$::block findNet $clock]] {
    set inst [[lindex $sink 2] getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      lappend gates $inst
      lappend sinks {*}[sinks_of [[$inst findITerm GCLK] getNet]]
    }
  }
  lassign [centroid $sinks] x y
  set rows [expr {([llength $gates] + $columns - 1) / $columns}]
  set index 0
  foreach gate $gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $gate setLocation [um [expr {$x + ($column - ($columns - 1) / 2.0) * $pitch_x}]] \
      [um [expr {$y + ($row - ($rows - 1) / 2.0) * $pitch_y}]]
    incr index
  }
  puts [format "cts: %s, %d clock gates on a grid of %d by %d at %.1f, %.1f" $clock [llength $gates] $columns $rows $x $y]
}
spread_gates clk_lnk {*}$::env(CTS_GATE_GRID_clk_lnk)
detailed_placement

# tree builder, both clocks
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_BUILDER_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# clk_core builder buffers out
# We run the builder on both clocks and then take its clk_core buffers out, because with -clk_nets it leaves
# the gated nets of clk_lnk unbuffered.
set removed 0
set unloaded {}
set restore [dict create]
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[string match "BUF*" $master] || [string match "*INV*" $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        lappend unloaded $inst
        continue
      }
      lappend pending $output
      dict set restore $output $net
    }
  }
}
dict for {output net} $restore {
  while {[dict exists $restore $net]} {
    set net [dict get $restore $net]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
dict for {output net} $restore {
  foreach iterm [$output getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $output
}
foreach inst $unloaded {
  odb::dbInst_destroy $inst
  incr removed
}
puts "cts: $removed clk_core buffers of the tree builder removed"

# clk_core by hand
build_tree clk_core

# legalization
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# reports
set reports $::env(LEVEL_DIR)/reports
estimate_parasitics -placement
clock_figures $reports/7_cts_clocks.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(LEVEL_DIR)/7_cts.odb
