# Clock trees of the top: the register tree of clk_core, a designed trunk to the partitions, and the SRAMs hung
# on the register tree at their scheduled latency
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

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A net never takes the name of a cell, which the netlist would then declare twice.
proc add_net {name} {
  set net [odb::dbNet_create $::block net_$name]
  $net setSigType CLOCK
  return $net
}

# A trunk buffer at (x1, y1) fed from (x0, y0), with repeaters on the straight line between them at most
# CTS_TRUNK_REPEAT um apart. Top-12's trunk had 160 um from buffer to buffer, and those wires were 67 ps slower at FF
# after routing than the estimate that balanced the partitions' pins against the registers.
proc add_trunk {name x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {max(0, int(ceil($length / $::env(CTS_TRUNK_REPEAT))) - 1)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set net [add_net ${name}_repeat_$index]
    add_buffer ${name}_repeat_$index $::env(CTS_TRUNK_BUFFER) [expr {$x0 + ($x1 - $x0) * $fraction}] \
      [expr {$y0 + ($y1 - $y0) * $fraction}] $input $net
    set input $net
  }
  set net [add_net $name]
  add_buffer $name $::env(CTS_TRUNK_BUFFER) $x1 $y1 $input $net
  return $net
}

# SS latency of clk_core at a pin, in ps
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk_core ss]]
}

proc register_mean {} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk_core ss]
}

# macro clock pins off the register tree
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

# register tree
# The link clocks go from the pins straight to the partitions, which buffer them inside.
set_cts_config -skip_nets [get_nets {clk_lnk*}]
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# clock gates apart
# The tree builder puts each clock gate at the centroid of its registers. Where the registers of many gates
# interleave, as in the window table, whose 48 gates each clock one field of an entry, the gates and their branch
# roots pile up in one spot: in top-10 and top-11 all 48 stood in 19 by 11 um at about 75% cell density, where all
# of top-10's 800 and 156 of top-11's 158 detailed-routing violations lay. Each gate, with its branch root beside
# it, takes a slot of its own on a lattice of CTS_GATE_SLOT_X by CTS_GATE_SLOT_Y um, the free one nearest its place
# and off the macros; the legalizer below gives both their rows.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - [um 2.0] && $x < $x2 + [um 2.0] && $y > $y1 - [um 2.0] && $y < $y2 + [um 2.0]} {
      return 1
    }
  }
  return 0
}
set slot_x [um $::env(CTS_GATE_SLOT_X)]
set slot_y [um $::env(CTS_GATE_SLOT_Y)]
set slots [dict create]
set gates_moved 0
set gates_far 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set root ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [string match "clkbuf_0_*" [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set col [expr {int(floor(double($x) / $slot_x))}]
  set row [expr {int(floor(double($y) / $slot_y))}]
  set best {}
  for {set ring 0} {$ring < 8 && $best eq ""} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set key [list [expr {$col + $i}] [expr {$row + $j}]]
        if {[dict exists $slots $key]} continue
        set sx [expr {round(([lindex $key 0] + 0.5) * $slot_x)}]
        set sy [expr {round(([lindex $key 1] + 0.5) * $slot_y)}]
        if {[on_macro $sx $sy]} continue
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $key $sx $sy]
        }
      }
    }
  }
  if {$best eq ""} {
    incr gates_far
    continue
  }
  lassign $best d key sx sy
  dict set slots $key 1
  set width [$box getDX]
  $inst setLocation [expr {$sx - $width}] [expr {$sy - [$box getDY] / 2}]
  if {$root ne ""} {
    $root setLocation $sx [expr {$sy - [[$root getBBox] getDY] / 2}]
  }
  if {$d > 0} {
    incr gates_moved
  }
}
puts "cts: $gates_moved clock gates and their branch roots moved to slots of their own, $gates_far without a free slot"

# gated branches
# The tree builder gives each clock gate's branch a root buffer of the strongest kind with the root's
# double-spacing rule, though the root only drives the branch's few leaf buffers close by. In the window table,
# 48 gates stand within 40 um, and their roots' spaced wires and large buffers were where every detailed-routing
# violation of top-10 lay. A short root net takes a smaller buffer and the default rule.
set gated_roots 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    set root [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match "clkbuf_0_*" [$root getName]]} continue
    set net [[$root findITerm Y] getNet]
    set loads 0
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      lassign [pin_xy $load] x y
      lappend xs $x
      lappend ys $y
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$loads > $::env(CTS_GATED_ROOT_LOADS) || $span > $::env(CTS_GATED_ROOT_SPAN)} continue
    $root swapMaster [[ord::get_db] findMaster $::env(CTS_GATED_ROOT_BUFFER)]
    $net setNonDefaultRule NULL
    incr gated_roots
  }
}
puts "cts: $gated_roots gated branch roots take $::env(CTS_GATED_ROOT_BUFFER) and the default rule"

# wide leaf nets
# A leaf buffer whose sinks spread over more than CTS_LEAF_SPAN um (half-perimeter) splits them in two along the
# longer side, with a copy of itself for the second half. In top-12 one window-table leaf of 16 registers over 22 by
# 28 um reached 100 ps of clock-pin slew at TT after routing, against a limit of 60.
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
    if {[$load isBlock] || [string match "BUF*" [$load getName]]} {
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
  set places {}
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
    lappend places [list $cx $cy]
  }
  $inst setLocation [um [lindex $places 0 0]] [um [lindex $places 0 1]]
  add_buffer ${name}_split [$master getName] {*}[lindex $places 1] [[$inst findITerm A] getNet] $split_net
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  incr leaves_split
}
puts "cts: $leaves_split leaf nets wider than $::env(CTS_LEAF_SPAN) um split in two"

set register_latency [register_mean]
puts [format "cts: register tree mean latency %.1f ps" $register_latency]

# SRAM clock pins
# The SRAMs hang on the register-tree nets near them whose drivers' latency is nearest the schedule, a fixed lead
# on the registers' mean. Only buffers that no clock gate feeds can serve.
proc ungated {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clk_core"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set sram_lead $::env(CTS_SRAM_LEAD)
set register_latency [register_mean]
set taps {}
foreach inst [$block getInsts] {
  if {![string match "BUF*" [[$inst getMaster] getName]] || [string match "trunk_*" [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || ![ungated $inst]} continue
  lappend taps [list [$inst getName] [$output getNet] {*}[pin_xy $output] [pin_arrival [$inst getName]/Y]]
}
puts "cts: [llength $taps] ungated register-tree nets can take SRAM clock pins"
set srams {}
foreach iterm $sram_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}

# Each SRAM gets two buffers of its own: one at its tap, so that the long wire to the SRAM leaves the tap's latency
# and the registers below it alone, and one beside the SRAM, which gives its two pins a sharp edge. The wire between
# them gets repeaters. The tap is the latest one that is still early by a cautious guess of that path's delay. Each
# round then times all SRAMs at once and puts delay buffers ahead of the SRAM's own buffer while it is early. A trial
# of one SRAM at a time would retime the whole clock network for each.
proc pick_tap {x y wanted} {
  set best {}
  set best_arrival -1e9
  set earliest {}
  foreach tap $::taps {
    lassign $tap tap_name tap_net tap_x tap_y tap_arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::env(CTS_SRAM_REACH)} continue
    set arrival [expr {$tap_arrival + $::env(CTS_SRAM_BUFFER_DELAY) + $::env(CTS_SRAM_WIRE_DELAY) * $distance}]
    if {$arrival <= $wanted && $arrival > $best_arrival} {
      set best_arrival $arrival
      set best $tap
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $tap
      set earliest_arrival $arrival
    }
  }
  if {$earliest eq ""} {
    error "cts: no ungated register-tree net within $::env(CTS_SRAM_REACH) um of ($x, $y)"
  }
  return [expr {$best eq "" ? $earliest : $best}]
}

set sram_buffers {}
set index 0
dict for {name iterms} $srams {
  lassign [pin_xy [lindex $iterms 0]] x y
  set tap [pick_tap $x $y [expr {$register_latency - $sram_lead}]]
  set wire [add_net sram_wire_$index]
  add_buffer sram_tap_$index $::env(CTS_SRAM_BUFFER) [lindex $tap 2] [lindex $tap 3] [lindex $tap 1] $wire
  set net [add_net sram_clock_$index]
  set buffer [add_buffer sram_clock_$index $::env(CTS_SRAM_BUFFER) $x $y $wire $net]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set sram_buffers $name [list $buffer "$name/[[[lindex $iterms 0] getMTerm] getName]"]
  incr index
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_SRAM_REPEATER_DISTANCE)

for {set round 0} {$round < $::env(CTS_SRAM_ROUNDS)} {incr round} {
  set register_latency [register_mean]
  set wanted [expr {$register_latency - $sram_lead}]
  set changed 0
  set worst 0.0
  dict for {name entry} $sram_buffers {
    lassign $entry buffer pin
    set error [expr {[pin_arrival $pin] - $wanted}]
    set worst [expr {max($worst, abs($error))}]
    if {$error > -10.0} continue
    set input [$buffer findITerm A]
    lassign [pin_xy $input] x y
    # about 16 ps a delay buffer
    for {set stage 0} {$stage < max(1, int(-$error / 16.0))} {incr stage} {
      set net [add_net sram_delay_${round}_${changed}_$stage]
      add_buffer sram_delay_${round}_${changed}_$stage $::env(CTS_DELAY_BUFFER) $x $y [$input getNet] $net
      $input disconnect
      $input connect $net
    }
    incr changed
  }
  puts [format "cts: SRAM round %d, worst %.1f ps off the schedule, %d delayed" $round $worst $changed]
  if {$changed == 0} break
}
set register_latency [register_mean]
dict for {name iterms} $srams {
  foreach iterm $iterms {
    set pin "$name/[[$iterm getMTerm] getName]"
    puts [format "cts: %s at %.1f ps, %.1f ps against the registers' mean" $pin [pin_arrival $pin] \
      [expr {[pin_arrival $pin] - $register_latency}]]
  }
}

# late registers of the skew schedule
# Their clock pins move behind a chain of delay buffers, one buffer at a time, until their mean latency reaches the
# schedule's lag on the registers' mean.
set late_pins {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CTS_LATE_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend late_pins [$inst findITerm CLK]
    }
  }
}
proc late_mean {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [pin_arrival "[[$iterm getInst] getName]/CLK"]}]
  }
  return [expr {$total / [llength $pins]}]
}
set ::late_index 0
for {set step 0} {$step < 16} {incr step} {
  set register_latency [register_mean]
  set late_latency [late_mean $late_pins]
  puts [format "cts: %d late registers at %.1f ps, %.1f ps behind the mean" [llength $late_pins] $late_latency \
    [expr {$late_latency - $register_latency}]]
  if {$late_latency - $register_latency > $::env(CTS_LATE_OFFSET) - 8.0} break
  set nets {}
  foreach iterm $late_pins {
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  dict for {name iterms} $nets {
    set net [add_net late_delay_${step}_[incr ::late_index]]
    lassign [pin_xy [lindex $iterms 0]] x y
    add_buffer late_delay_${step}_$::late_index $::env(CTS_DELAY_BUFFER) $x $y [$block findNet $name] $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# trunk
# From the clock pin at the southwest corner up the west strip to the centre of the band, east along the band to
# the partitions' midpoint, then split in two and in two again, so that every column of partitions is reached
# through the same number of buffers and the same length of wire. A column's tap drives the clk_core pins of its
# south and north partitions, which face each other across the band.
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
if {[llength $column_x] != 4} {
  error "cts: partitions stand in [llength $column_x] columns, not 4"
}
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set trunk $::env(CTS_TRUNK_BUFFER)
set net [add_net trunk_0]
set root [add_buffer trunk_root $trunk $west $south $clock_net $net]
set previous [add_trunk trunk_strip $west $south $west $band_y $net]
set previous_x $west
set stages 3
for {set stage 2} {$stage <= $stages} {incr stage} {
  set x [expr {$west + ($middle_x - $west) * ($stage - 1) / ($stages - 1)}]
  set previous [add_trunk trunk_band_$stage $previous_x $band_y $x $band_y $previous]
  set previous_x $x
}
set split_nets {}
foreach side {west east} x [list $west_x $east_x] {
  lappend split_nets [add_trunk trunk_split_$side $middle_x $band_y $x $band_y $previous]
}
set index 0
foreach x $column_x {
  set side [expr {$index / 2}]
  set net [add_trunk trunk_column_$index [lindex [list $west_x $east_x] $side] $band_y $x $band_y \
    [lindex $split_nets $side]]
  foreach iterm [dict get $columns $x] {
    $iterm connect $net
  }
  incr index
}

# trunk against the register tree
# A partition's registers sit a fixed insertion behind its clk_core pin, so the pins must lead the top's registers
# by that much. Delay buffers go in ahead of whichever side is early, at its root.
set port_insertion $::env(CTS_PORT_INSERTION)
set trunk_entry [$root findITerm A]
set tree_entry {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "trunk_root"} {
    lappend tree_entry $iterm
  }
}
if {[llength $tree_entry] != 1} {
  error "cts: clk_core drives [llength $tree_entry] cells besides the trunk, not the tree's one root"
}
for {set step 0} {$step < 12} {incr step} {
  set register_latency [register_mean]
  set port_latency [expr {[pin_arrival u_port0/clk_core] + $port_insertion}]
  set lead [expr {$port_latency - $register_latency}]
  puts [format "cts: registers %.1f ps, partition registers about %.1f ps" $register_latency $port_latency]
  if {abs($lead) < 12.0} break
  set side [expr {$lead < 0 ? "trunk" : "tree"}]
  set load [set ${side}_entry]
  set net [add_net ${side}_delay_${step}_net]
  lassign [pin_xy $load] x y
  set delay [add_buffer ${side}_delay_$step $::env(CTS_DELAY_BUFFER) $x $y $clock_net $net]
  $load disconnect
  $load connect $net
  set ${side}_entry [$delay findITerm A]
}
foreach iterm $port_pins {
  set name "[[$iterm getInst] getName]/clk_core"
  puts [format "cts: %s at %.1f ps" $name [pin_arrival $name]]
}

# legal placement
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
clock_figures $reports/7_cts_clocks.txt
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(LEVEL_DIR)/7_cts.odb
