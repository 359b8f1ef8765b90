# Top clk_core distribution (the specification, section Clock trees)
set input $::env(LEVEL_DIR)/6_stitch.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk_core]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# We legalize new buffers before any timing, because the legalizer moves them by up to tens of um in the crowded
# band and every balanced latency would move with them.
set ::moved 0
proc legalize {} {
  if {$::moved} {
    detailed_placement
    set ::moved 0
  }
  estimate_parasitics -placement
}

proc add_buffer {name master x y input output} {
  set ::moved 1
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A net must not take a cell's name, or the netlist declares it twice.
proc add_net {name} {
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SS pin latency in ps
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_core ss]} {
    error "cts: clk_core does not reach $name"
  }
  return [sta::time_sta_ui [dict get $found clk_core ss]]
}

proc register_mean {} {
  legalize
  return [mean_clock_arrival clk_core ss]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# sink groups by halving, each {x y iterm}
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

# macro clock pins off clk_core
set port_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "rmg_port"} {
    lappend port_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $port_pins $sram_pins] {
  $iterm disconnect
}
puts "cts: [llength $port_pins] partition and [llength $sram_pins] SRAM clock pins taken off clk_core"

# clock gates, one for each leaf cluster
# Each gate copy drives one cluster of its registers with no buffer between, and one of those registers stands in
# for it while the tree is built. Gated and free registers of a region get their own trees, balanced at their taps,
# so that they land together with no delay buffers below the taps.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
set gates {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_xy $iterm] $iterm]
    }
  }
  set groups [leaf_groups $sinks $::env(CTS_GATE_LEAF_SIZE) $::env(CTS_GATE_LEAF_SPAN)]
  set name [$inst getName]
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set gate $inst
      set net $gated
    } else {
      set gate [odb::dbInst_create $block $gate_master ${name}_leaf_$copy]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [add_net [$gated getName]_leaf_$copy]
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    if {[$gate getMaster] ne $gate_master} {
      $gate swapMaster $gate_master
    }
    lassign [centroid $group] x y
    $gate setLocation [um $x] [um $y]
    $gate setPlacementStatus PLACED
    set stand_in [lindex [lsort -real -index 0 [lmap sink $group {
      list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] [lindex $sink 2]
    }]] 0 1]
    $stand_in disconnect
    [$gate findITerm CLK] disconnect
    $stand_in connect $clock_net
    lappend gates [list $gate $stand_in $net]
    incr copy
  }
  incr gate_count
}
puts "cts: $gate_count clock gates drive [llength $gates] leaf clusters of at most $::env(CTS_GATE_LEAF_SIZE) registers"

# trunk, southwest pin to last column
# Partition clock pins and register regions hang on their nearest trunk node, and the early ones are delayed to the
# latest below.
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu + 4.0}]
set south [expr {double([$core yMin]) / $dbu + 4.0}]
set band_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set columns {}
foreach iterm $port_pins {
  lassign [pin_xy $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
}
set column_x [lsort -real [dict keys $columns]]
set east [lindex $column_x end]

set trunk_nodes {}
set net [add_net trunk_0]
add_buffer trunk_root $::env(CTS_TRUNK_BUFFER) $west $south $clock_net $net
lappend trunk_nodes [list $net $west $south]
set length [expr {($band_y - $south) + ($east - $west)}]
set stages [expr {int(ceil($length / $::env(CTS_TRUNK_REPEAT)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= $band_y - $south} {
    set x $west
    set y [expr {$south + $along}]
  } else {
    set x [expr {$west + $along - ($band_y - $south)}]
    set y $band_y
  }
  set next [add_net trunk_$stage]
  add_buffer trunk_$stage $::env(CTS_TRUNK_BUFFER) $x $y $net $next
  set net $next
  lappend trunk_nodes [list $net $x $y]
}
puts "cts: trunk of $stages repeaters over [format %.0f $length] um"

proc nearest_node {x y} {
  set best ""
  foreach node $::trunk_nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# branch buffers, keeping wires off the trunk
set branches [dict create]
proc branch_near {x y} {
  return [branch_of [lsearch -exact $::trunk_nodes [nearest_node $x $y]]]
}
# branch of at most CTS_BRANCH_LOADS
proc branch_of {index} {
  lassign [lindex $::trunk_nodes $index] node node_x node_y
  set name [$node getName]
  set count 0
  if {[dict exists $::branches $name]} {
    lassign [dict get $::branches $name] net node_x node_y index count
    if {[llength [$net getITerms]] <= $::env(CTS_BRANCH_LOADS)} {
      return [list $net $node_x $node_y $index]
    }
  }
  incr count
  set net [add_net ${name}_branch_$count]
  add_buffer ${name}_branch_$count $::env(CTS_TRUNK_BUFFER) $node_x [expr {$node_y + 1.0}] $node $net
  dict set ::branches $name [list $net $node_x $node_y $index $count]
  return [list $net $node_x $node_y $index]
}

# partition clock pins
# Each pin gets its own buffer beside it, so that it sees a sharp edge and the trunk carries no long stub.
set column_inputs {}
foreach x $column_x index {0 1 2 3} {
  set inputs {}
  lassign [branch_near $x $band_y] node node_x node_y
  foreach iterm [dict get $columns $x] {
    lassign [pin_xy $iterm] pin_x pin_y
    set side [expr {$pin_y < $band_y ? "south" : "north"}]
    set net [add_net trunk_column_${index}_$side]
    set buffer [add_buffer trunk_column_${index}_$side $::env(CTS_TRUNK_BUFFER) $pin_x \
      [expr {$pin_y + ($pin_y < $band_y ? 4.0 : -4.0)}] $node $net]
    $iterm connect $net
    lappend inputs [$buffer findITerm A]
  }
  lappend column_inputs $inputs
}

# register regions, south and north
set stand_ins [dict create]
foreach entry $gates {
  dict set stand_ins [lindex $entry 1] 1
}
set regions [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "trunk_root"} continue
  lassign [pin_xy $iterm] x y
  set region [format "%d_%s%s" [expr {int($x / $::env(CTS_REGION_WIDTH))}] [expr {$y < $band_y ? "south" : "north"}] \
    [expr {[dict exists $stand_ins $iterm] ? "_gates" : ""}]]
  dict lappend regions $region [list $x $y $iterm]
}
set tap_nets {}
set region_entries [dict create]
dict for {region sinks} $regions {
  set net [add_net tap_$region]
  lassign [branch_near {*}[centroid $sinks]] node node_x node_y
  set tap [add_buffer tap_$region $::env(CTS_ROOT_BUFFER) $node_x $node_y $node $net]
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  dict set region_entries $region [$tap findITerm A]
  puts "cts: region $region, [llength $sinks] sinks"
}

# register trees, one for each tap
legalize
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets $tap_nets
set_propagated_clock [all_clocks]

# gates replace their stand-ins
foreach entry $gates {
  lassign $entry gate stand_in gated
  [$gate findITerm CLK] connect [$stand_in getNet]
  $stand_in disconnect
  $stand_in connect $gated
}
puts "cts: [llength $gates] clock gates on their regions' trees"

# registers on inner tree nets
# We move each register to the nearest leaf buffer's output, because the tree builder hangs a few on nets up to
# 90 um long that also drive its leaf buffers, and their clock pins reached 111 ps of slew at SS.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set inner_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [is_leaf $output]} {
        lappend leaves [list {*}[pin_xy [$inst findITerm Y]] $output]
      }
    } elseif {[string match "*DF*" $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $registers {
    lassign [pin_xy $iterm] x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
      list [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}] [lindex $leaf 2]
    }]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
    incr inner_registers
  }
}
puts "cts: $inner_registers registers moved from inner tree nets to their nearest leaf"

# wide leaf nets
# We split a leaf wider than CTS_LEAF_SPAN um (half-perimeter) in two with a copy of its buffer, because in top-12
# one window-table leaf of 16 registers over 22 by 28 um reached 100 ps of clock-pin slew at TT after routing,
# against a limit of 60.
set leaves_split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "clkbuf_*" [$inst getName]] || ![string match "BUF*" [$master getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [[$iterm getInst] getMaster]
    if {[$load isBlock] || [string match "BUF*" [$load getName]] || [string match "ICG*" [$load getName]]} {
      set sinks {}
      break
    }
    lappend sinks [list {*}[pin_xy $iterm] $iterm]
  }
  if {[llength $sinks] < 4} continue
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $::env(CTS_LEAF_SPAN)} continue
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set name [$inst getName]
  set split_net [add_net ${name}_split]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  $inst setLocation [um [lindex [centroid [lindex $groups 0]] 0]] [um [lindex [centroid [lindex $groups 0]] 1]]
  add_buffer ${name}_split [$master getName] {*}[centroid [lindex $groups 1]] [[$inst findITerm A] getNet] $split_net
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  incr leaves_split
}
puts "cts: $leaves_split leaf nets wider than $::env(CTS_LEAF_SPAN) um split in two"

# weak leaf buffers
# A leaf buffer whose registers see more than CTS_LEAF_SLEW ps at SS takes the root buffer's master, because in
# the crowded west strip the legalizer leaves some leaf buffers far from their registers.
set ::moved 1
legalize
set weak [dict create]
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if {[get_property $pin slew_max] <= $::env(CTS_LEAF_SLEW)} continue
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]} {
    dict set weak [$driver getName] $driver
  }
}
dict for {name driver} $weak {
  $driver swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
}
set ::moved 1
puts "cts: [dict size $weak] leaf buffers sized up for clock-pin slew over $::env(CTS_LEAF_SLEW) ps"

# SRAM clock pins
# Write clock pins (wclk) and the banks' read clock pins sit at the registers' mean, and only the groups that
# CTS_SRAM_LEAD_GROUPS names lead it. A led group that lands more than 20 ps late moves its tap one trunk node back.
# unloaded delay buffers
proc remove_chain {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "*_delay_*" [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set sram_groups [dict create]
foreach iterm $sram_pins {
  set pin [[$iterm getMTerm] getName]
  regsub {\.u_sram_[a-z]+\.u_macro$} [[$iterm getInst] getName] "" owner
  dict lappend sram_groups "[string map {. _ \\ {} [ {} ] {}} $owner]_$pin" [list {*}[pin_xy $iterm] $iterm]
}
# Led groups hang on the trunk node itself, saving a branch buffer's delay toward their lead.
proc sram_feed {index lead} {
  if {$lead > 0} {
    return [lrange [lindex $::trunk_nodes $index] 0 2]
  }
  return [lrange [branch_of $index] 0 2]
}

proc move_sram {group index state} {
  lassign [dict get $::sram_entries $group] tap old lead pins
  lassign [sram_feed $index $lead] node node_x node_y
  set input [$tap findITerm A]
  set chain [$input getNet]
  $input disconnect
  $input connect $node
  $tap setLocation [um $node_x] [um $node_y]
  remove_chain $chain
  dict set ::sram_entries $group [list $tap $index $lead $pins $state]
  set ::moved 1
}

set sram_entries [dict create]
dict for {group sinks} $sram_groups {
  set lead 0
  foreach pattern $::env(CTS_SRAM_LEAD_GROUPS) {
    if {[string match $pattern $group]} {
      set lead $::env(CTS_SRAM_LEAD)
    }
  }
  lassign [centroid $sinks] x y
  set index [lsearch -exact $trunk_nodes [nearest_node $x $y]]
  lassign [sram_feed $index $lead] node node_x node_y
  set wire [add_net sram_tap_$group]
  set tap [add_buffer sram_tap_$group $::env(CTS_SRAM_BUFFER) $node_x $node_y $node $wire]
  set net [add_net sram_clock_$group]
  add_buffer sram_clock_$group $::env(CTS_SRAM_BUFFER) $x $y $wire $net
  foreach sink $sinks {
    [lindex $sink 2] connect $net
  }
  dict set sram_entries $group [list $tap $index $lead [lmap sink $sinks {lindex $sink 2}] ""]
}
puts "cts: [dict size $sram_groups] SRAM clock groups on the trunk"

# balance regions, partitions and SRAMs
# Partition registers are balanced to the latest column, and region registers to CTS_PORT_LAG ps ahead of them.
proc delay_ahead {name load steps} {
  lassign [pin_xy $load] x y
  for {set step 0} {$step < $steps} {incr step} {
    set net [add_net ${name}_$step]
    set input [$load getNet]
    set delay [add_buffer ${name}_$step $::env(CTS_DELAY_BUFFER) $x $y $input $net]
    $load disconnect
    $load connect $net
  }
}

set region_of [dict create]
dict for {region sinks} $regions {
  foreach sink $sinks {
    dict set region_of [lindex $sink 2] $region
  }
}
set region_sinks [dict create]
dict for {region sinks} $regions {
  foreach sink $sinks {
    dict lappend region_sinks $region [lindex $sink 2]
  }
}
foreach entry $gates {
  lassign $entry gate stand_in gated
  set region [dict get $region_of $stand_in]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $stand_in} {
      dict lappend region_sinks $region $iterm
    }
  }
}
# partition register spread
# We balance a partition on the middle of its earliest and latest register paths in the port's slow view.
set port_view ""
foreach lib $::env(LIBERTY_SS) {
  if {[string match "*rmg_port_SS.lib" $lib]} {
    set port_view $lib
  }
}
set handle [open $port_view]
set text [read $handle]
close $handle
set tree_paths {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] \
    {pin\("clk_core"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "cts: no ${kind}_clock_tree_path for clk_core in $port_view"
  }
  lappend tree_paths $value
}
set port_insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
puts [format "cts: partitions' registers %.1f to %.1f ps behind their pin, balanced on %.1f" {*}$tree_paths $port_insertion]
set column_loads [lmap x $column_x {dict get $columns $x}]
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  legalize
  set latencies [dict create]
  dict for {region iterms} $region_sinks {
    dict set latencies $region [mean_arrival $iterms]
  }
  foreach pins $column_loads index {0 1 2 3} {
    dict set latencies ports_$index [expr {[mean_arrival $pins] + $port_insertion}]
  }
  set sram_latencies [dict create]
  dict for {group entry} $sram_entries {
    dict set sram_latencies $group [mean_arrival [lindex $entry 3]]
  }
  # We keep the first round's targets, so that a group that the legalizer pushes late does not lift the others.
  if {$round == 0} {
    set targets [dict create]
    dict for {group latency} $latencies {
      set kind [expr {[string match "ports_*" $group] ? "ports" : "regions"}]
      if {![dict exists $targets $kind] || $latency > [dict get $targets $kind]} {
        dict set targets $kind $latency
      }
    }
    # Regions go no later than the partitions' target less CTS_PORT_LAG, so that the trunk's far end does not set
    # every register's latency. A region made later by its own trunk node stays.
    dict set targets regions [expr {[dict get $targets ports] - $::env(CTS_PORT_LAG)}]
  }
  set report {}
  set changed 0
  dict for {group latency} $latencies {
    lappend report [format "%s %.1f" $group $latency]
    set target [dict get $targets [expr {[string match "ports_*" $group] ? "ports" : "regions"}]]
    if {$target - $latency < $::env(CTS_DELAY_STEP) / 2.0} continue
    set steps [expr {max(1, round(($target - $latency) / $::env(CTS_DELAY_STEP)))}]
    if {[string match "ports_*" $group]} {
      set index [string range $group 6 end]
      foreach input [lindex $column_inputs $index] {
        delay_ahead column_delay_${round}_[[$input getInst] getName] $input $steps
      }
    } else {
      delay_ahead region_delay_${round}_$group [dict get $region_entries $group] $steps
    }
    incr changed
  }
  set mean [mean_clock_arrival clk_core ss]
  # SRAMs from the second round
  # Only a led group moves, once, and goes back if the earlier node made it later. A late group at the mean stays,
  # because moving it toward the pin lands it far early behind a long delay chain.
  dict for {group latency} $sram_latencies {
    lassign [dict get $sram_entries $group] tap index lead pins before
    set target [expr {$mean - $lead}]
    lappend report [format "%s %+.1f" $group [expr {$latency - $target}]]
    if {$round == 0} continue
    if {[string is double -strict $before] && $latency > $before} {
      move_sram $group [expr {$index + 1}] kept
      incr changed
    } elseif {$latency > $target + 20.0 && $lead > 0 && $index > 0 && $before eq ""} {
      move_sram $group [expr {$index - 1}] $latency
      incr changed
    } elseif {$latency < $target - $::env(CTS_DELAY_STEP) / 2.0} {
      delay_ahead sram_delay_${round}_$group [$tap findITerm A] \
        [expr {max(1, round(($target - $latency) / $::env(CTS_DELAY_STEP)))}]
      incr changed
    }
  }
  puts "cts: balance round $round, targets [dict map {kind value} $targets {format %.1f $value}] ps: [join $report {, }]"
  if {$changed == 0} break
}

# late registers of the skew schedule
# We add delay buffers one at a time toward the schedule's lag plus the lag that routing takes off it
# (CTS_LATE_ROUTE_LOSS), and stop at CTS_LATE_CAP to keep room under the insertion limit.
set late_pins {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CTS_LATE_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend late_pins [$inst findITerm CLK]
    }
  }
}
set late_target [expr {$::env(CTS_LATE_OFFSET) + $::env(CTS_LATE_ROUTE_LOSS)}]
set ::late_index 0
set late_steps {}
for {set step 0} {$step < 16} {incr step} {
  set register_latency [register_mean]
  set late_latency [mean_arrival $late_pins]
  puts [format "cts: %d late registers at %.1f ps, %.1f ps behind the mean" [llength $late_pins] $late_latency \
    [expr {$late_latency - $register_latency}]]
  if {$late_latency - $register_latency > $late_target - $::env(CTS_DELAY_STEP) / 2.0} break
  if {$late_latency + $::env(CTS_DELAY_STEP) > $::env(CTS_LATE_CAP)} break
  set nets {}
  foreach iterm $late_pins {
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set buffers {}
  dict for {name iterms} $nets {
    set net [add_net late_delay_${step}_[incr ::late_index]]
    lassign [pin_xy [lindex $iterms 0]] x y
    lappend buffers [add_buffer late_delay_${step}_$::late_index $::env(CTS_DELAY_BUFFER) $x $y \
      [$block findNet $name] $net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend late_steps $buffers
}

# late register trim
# The last two steps' buffers take the threshold-voltage flavours that land the group nearest its target, because
# a whole step is 16 ps and the flavours share one layout. The flavours move a step by a few ps.
legalize
proc late_flavour {buffers flavour} {
  foreach buffer $buffers {
    regsub {_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] "_ASAP7_75t_$flavour" master
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
}
set trims {}
if {[llength $late_steps]} {
  set last [lindex $late_steps end]
  set before [expr {[llength $late_steps] > 1 ? [lindex $late_steps end-1] : {}}]
  set best ""
  foreach {before_flavour last_flavour} {L SL L L L R R R} {
    late_flavour $before $before_flavour
    late_flavour $last $last_flavour
    set late_latency [mean_arrival $late_pins]
    set lag [expr {$late_latency - [mean_clock_arrival clk_core ss]}]
    lappend trims [format "%s%s %.1f" $before_flavour $last_flavour $lag]
    if {$late_latency > $::env(CTS_LATE_CAP)} continue
    if {$best eq "" || abs($lag - $late_target) < abs([lindex $best 2] - $late_target)} {
      set best [list $before_flavour $last_flavour $lag]
    }
  }
  if {$best eq ""} {
    set best {L SL 0}
  }
  late_flavour $before [lindex $best 0]
  late_flavour $last [lindex $best 1]
  puts [format "cts: late register trim %s, kept %s%s, %.1f ps behind the mean (target %.1f)" [join $trims ", "] \
    [lindex $best 0] [lindex $best 1] [expr {[mean_arrival $late_pins] - [mean_clock_arrival clk_core ss]}] $late_target]
}

foreach iterm $port_pins {
  set name "[[$iterm getInst] getName]/clk_core"
  puts [format "cts: %s at %.1f ps" $name [pin_arrival $name]]
}

# trunk wire rule
# We double width and spacing on the trunk's own nets only. This took the bare trunk's band from 0.445 to 0.392
# ps/um at SS (trunk-01 in the clock record), and on the branch and column nets it overflowed M6 at global route
# by 1,335 edges (tree-16).
create_ndr -name trunk_wide -width {M5:M7 *2} -spacing {M5:M7 *2}
set wide 0
foreach net [$block getNets] {
  if {[regexp {^net_trunk_[0-9]+$} [$net getName]]} {
    assign_ndr -ndr trunk_wide -net [$net getName]
    incr wide
  }
}
puts "cts: $wide trunk nets at double width and spacing"

# legalization
estimate_parasitics -placement
detailed_placement
check_placement -verbose
write_db $::env(LEVEL_DIR)/7_cts.odb

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
clock_figures $reports/7_cts_clocks.txt

# group latency and clock depth
proc group_line {handle name pins mean} {
  set arrivals [lmap pin $pins {pin_arrival [get_full_name $pin]}]
  if {![llength $arrivals]} return
  set line [format "%-24s %6d  mean %6.1f  %+6.1f to %+6.1f against the mean" $name [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  puts "cts: $line"
  puts $handle $line
}
set mean [register_mean]
set handle [open $reports/7_cts_groups.txt w]
puts $handle [format "clk_core registers' mean at SS: %.1f ps" $mean]
set inputs [get_ports -quiet {s_axi_* reg_*} -filter "direction == input"]
set outputs [get_ports -quiet {s_axi_* reg_*} -filter "direction == output"]
proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![string match "SDF*" [[$inst getMaster] getName]]} continue
    dict set found [$inst getName] [sta::find_pin "[$inst getName]/CLK"]
  }
  return [dict values $found]
}
set capture [register_clock_pins [lmap path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1] {get_property $path endpoint}]]
set launch [register_clock_pins [lmap path [find_timing_paths -to $outputs -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1] {get_property $path startpoint}]]
group_line $handle "input capture" $capture $mean
group_line $handle "output launch" $launch $mean
dict for {region iterms} $region_sinks {
  group_line $handle "region $region" [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/CLK"}] $mean
}
puts $handle "partition registers (pin plus $port_insertion ps) against the mean: [join [lmap iterm $port_pins {
  format "%s %+.1f" [[$iterm getInst] getName] [expr {[pin_arrival "[[$iterm getInst] getName]/clk_core"] + $port_insertion - $mean}]
}] {, }]"
set led_pins {}
set mean_pins {}
dict for {group entry} $sram_entries {
  foreach iterm [lindex $entry 3] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[lindex $entry 2] > 0} {
      lappend led_pins $pin
    } else {
      lappend mean_pins $pin
    }
  }
}
group_line $handle "SRAM clocks, led" $led_pins $mean
group_line $handle "SRAM clocks, at the mean" $mean_pins $mean
set depths {}
set kinds [dict create]
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set depth 0
  while {$net ne "NULL" && [$net getName] ne "clk_core"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    incr depth
    set master [[$driver getMaster] getName]
    set kind [expr {[string match "ICG*" $master] ? "gate" : [regsub {_.*} [$driver getName] ""]}]
    dict incr kinds $kind
    set net [[$driver findITerm [expr {[string match "ICG*" $master] ? "CLK" : "A"}]] getNet]
  }
  lappend depths $depth
}
set count [llength $depths]
set line [format "clock cells on a register's path: %.1f on average, %d to %d; by kind: %s" \
  [expr {double([tcl::mathop::+ {*}$depths]) / $count}] [tcl::mathfunc::min {*}$depths] \
  [tcl::mathfunc::max {*}$depths] [join [lmap {kind number} $kinds {format "%s %.1f" $kind [expr {double($number) / $count}]}] ", "]]
puts "cts: $line"
puts $handle $line
set slews {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  set net [[sta::sta_to_db_pin [get_pins [lindex $entry 1]]] getNet]
  set line [format "clock-pin slew %.1f ps at %s, net %s of %d pins" {*}$entry [$net getName] [llength [$net getITerms]]]
  puts "cts: $line"
  puts $handle $line
}
close $handle
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

