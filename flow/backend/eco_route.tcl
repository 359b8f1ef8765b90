# Post-route repair and incremental route
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# cells before repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
}

# repair
# Nets that repair makes or changes are estimated from placement at a lower layer's wire resistance, because the
# routed signal wires came out far more resistive than the platform's average and repair then left long nets over
# the slew limit. Every other net keeps its extracted parasitics.
est::set_parasitics_src placement
set_wire_rc -signal -layer $::env(ECO_SIGNAL_RC)
set_global_routing_layer_adjustment $::env(LAYERS_MIN)-$::env(LAYERS_MAX) $::env(GROUTE_ADJUSTMENT)
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# setup repair by sizing
# Endpoints whose paths have no cell left to swap to SLVT are sized up here, where the incremental global route
# takes the changed nets. By default buffering is left out, so that the routed nets keep their topology;
# ECO_SETUP_SEQUENCE names other moves.
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
  puts [format "eco: worst setup before sizing %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set sequence [expr {[info exists ::env(ECO_SETUP_SEQUENCE)] ? $::env(ECO_SETUP_SEQUENCE) : "sizeup,swap"}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $sequence
  puts [format "eco: worst setup after sizing %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# partition pin hold margin
if {[info exists ::env(ECO_HOLD_PIN_MARGIN)]} {
  set hold_margin_pins [get_pins $::env(ECO_HOLD_PINS)]
  set_clock_uncertainty -hold $::env(ECO_HOLD_PIN_MARGIN) $hold_margin_pins
}
if {[info exists ::env(ECO_HOLD_KEEP_NETS)]} {
  set keep_nets [get_nets $::env(ECO_HOLD_KEEP_NETS)]
  set_dont_touch $keep_nets
}
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "eco: hold repair reached its limit of $::env(ECO_HOLD_BUFFER_PERCENT)% of instances in buffers"
}
if {[info exists ::env(ECO_HOLD_PIN_MARGIN)]} {
  unset_clock_uncertainty -hold $hold_margin_pins
}
if {[info exists ::env(ECO_HOLD_KEEP_NETS)]} {
  unset_dont_touch $keep_nets
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# legalize new and resized cells
# We lock every cell whose layout did not change (flavours of one cell share it), so that it keeps its pins under
# the wires that reach them.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
set changed [dict create]
set added 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y orient nets
    if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [list $x $y] eq [$inst getLocation]
        && $orient eq [$inst getOrient]} continue
    incr moved
  } else {
    incr added
  }
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name record} $before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name [lindex $record 4] {
    if {[$block findNet $net_name] ne "NULL"} {
      dict set changed $net_name 1
    }
  }
}
# neighbours of moved cells
# We reroute the signal nets of unchanged cells beside a new or moved one, because such a cell can lose a pin's
# access point and the router stops on that pin (DRT-1231) in a later pass.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width 5000
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend bins [list [expr {[$box yMin] / $row_height}] $bin] $inst
  }
}
set neighbours 0
foreach inst $touched {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set near [dict create]
  for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
    for {set bin [expr {([$box xMin] - $row_height) / $bin_width}]} {$bin <= ([$box xMax] + $row_height) / $bin_width} {incr bin} {
      if {![dict exists $bins [list $r $bin]]} continue
      foreach other [dict get $bins [list $r $bin]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $row_height || [$other_box xMin] > [$box xMax] + $row_height} continue
        dict set near $other 1
      }
    }
  }
  foreach other [dict keys $near] {
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] 1
        incr neighbours
      }
    }
  }
}
puts "eco: $neighbours nets of cells beside new or moved ones unrouted as well"

# changed nets with a rule, for GRT-0228 and GRT-0229
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco: changed net $name has the rule [[$net getNonDefaultRule] getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $added cells added, $moved changed or moved, $unrouted of [dict size $changed] changed nets unrouted"

# global route
set congestion [expr {$::env(GROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt {*}$congestion

# optional full reroute
# With only the changed nets unrouted, the router stopped with DRT-1231 on top-15 five times in six tries (the
# sixth was ended), each time on a pin of an unchanged flop.
proc clear_routed_wires {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set cleared [clear_routed_wires $block]
  puts "eco: wires of all $cleared routed nets destroyed"
}

# detailed route
# When the router stops on a pin without an access point (DRT-1231), we report the pin and its net and take the
# net's wires off, so that the next try routes it from its guides.
proc eco_detailed_route {block before reports} {
  set passes $::env(ECO_ROUTE_PASSES)
  set tries 1
  set route [list detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $passes -verbose 1]
  while {[catch {tee -variable route_log $route} message]} {
    set stopped {}
    foreach line [split $route_log "\n"] {
      if {![string match "*DRT-1231*" $line]} continue
      # pin name, brackets escaped
      foreach word [split $line " '\"(),"] {
        set word [string trimright $word ".:;"]
        set iterm [$block findITerm $word]
        set net [expr {$iterm eq "NULL" ? [$block findNet $word] : [$iterm getNet]}]
        if {$net eq "NULL" || [lsearch -exact $stopped $net] >= 0} continue
        lappend stopped $net
        set where ""
        if {$iterm ne "NULL"} {
          set inst [$iterm getInst]
          set age [expr {[dict exists $before [$inst getName]] ? "unchanged" : "new"}]
          set where " on $age [[$inst getMaster] getName] at [$inst getLocation]"
        }
        puts [format "eco: router stopped on %s, net %s (%s, rule %s, %d pins, %s)%s" $word [$net getName] \
          [$net getSigType] [$net getNonDefaultRule] [llength [$net getITerms]] \
          [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}] $where]
      }
    }
    if {[llength $stopped] == 0 || $tries == $::env(ECO_ROUTE_TRIES)} {
      error "detailed route stopped after $tries tries: $message"
    }
    foreach net $stopped {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr tries
  }
  set violations 0
  set handle [open $reports/10_eco_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
  puts "eco: detailed route ends with $violations violations, stopped after its iteration $passes, in $tries tries"
  return $violations
}
set violations [eco_detailed_route $block $before $reports]

# full reroute after an incremental route that leaves violations
# On top-26 the second round's incremental route of 1,420 nets stopped once on DRT-1231, and its second try kept
# 1,885 violations (911 shorts) from its iteration 4 to its last, boxed in by the wires that it keeps, while every
# route of all nets from their guides in the first rounds of top-25 and top-26 ended with none. With
# ECO_ROUTE_CLEAN set, such a route is followed by one of every net from the guides of the incremental global route.
if {$violations > 0 && !([info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL))
    && [info exists ::env(ECO_ROUTE_CLEAN)] && $::env(ECO_ROUTE_CLEAN)} {
  set cleared [clear_routed_wires $block]
  puts "eco: $violations violations left, wires of all $cleared routed nets destroyed for a full route"
  set violations [eco_detailed_route $block $before $reports]
}

# fill
filler_placement $::env(DROUTE_FILL_CELLS)
check_placement -verbose
global_connect

# parasitics of the new route, own session
write_db $::env(LEVEL_DIR)/10_eco.odb
exec env EXTRACT_INPUT=$::env(LEVEL_DIR)/10_eco.odb EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit \
  -threads $::env(THREADS) flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_eco_extract_repaired.log 2>@1
read_spef -corner ss $spef
read_spef -corner ff $spef
