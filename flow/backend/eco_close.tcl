# Closing rounds on the routed top: the misses that one-corner timing finds, mended on the routed database
# The earlier stages time both corners in one session. There the SDC counts the core-clock ports from a register
# picked on both corners' arrivals, which sign-off, timing one corner a session, does not pick, and their last
# steps may leave an endpoint with no margin. Each round here times SS, TT and FF in every mode, one session each
# (close_judge.tcl), as sign-off does, and lists the endpoints under CLOSE_SETUP_MARGIN and CLOSE_HOLD_MARGIN. In
# this stage's two-corner session it then splits slow wires on the listed setup paths among new buffers, repairs
# setup with CLOSE_SETUP_SEQUENCE, down to the listed endpoints' margin plus the largest amount by which this
# session reads them better than their judge plus the routing loss, and puts buffers ahead
# of each listed hold endpoint until its slack at the judged corner has risen by what the judge found missing.
# The changed nets are routed by eco_route.tcl, and the next round judges the new wires. The stage ends after
# CLOSE_ROUNDS rounds, or at once when a judge lists nothing.
set input $::env(LEVEL_DIR)/10_trim.odb
set level_dir $::env(LEVEL_DIR)
set work $level_dir/10_close
file mkdir $work/logs $work/reports
set spef $work/10_close.spef
source flow/backend/edits.tcl

proc extract {database log} {
  exec env EXTRACT_INPUT=$database EXTRACT_OUTPUT=$::spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/backend/extract.tcl > $log 2>@1
}

# The judges of a round, CLOSE_JUDGE_JOBS sessions at a time. Returns a dictionary of kinds (setup, hold), each a
# dictionary of endpoints with their worst slack (ps), corner, mode and startpoint.
proc judge {database round} {
  set jobs {}
  foreach corner $::env(CLOSE_CORNERS) {
    foreach {mode sdc} $::env(CLOSE_MODES) {
      lappend jobs [list $corner $mode $sdc $::work/reports/judge_${round}_${mode}_$corner.txt \
        $::work/logs/judge_${round}_${mode}_$corner.log]
    }
  }
  set threads [expr {max(1, $::env(THREADS) / $::env(CLOSE_JUDGE_JOBS))}]
  for {set first 0} {$first < [llength $jobs]} {incr first $::env(CLOSE_JUDGE_JOBS)} {
    set script ""
    foreach job [lrange $jobs $first [expr {$first + $::env(CLOSE_JUDGE_JOBS) - 1}]] {
      lassign $job corner mode sdc output log
      file delete $output $output.status
      append script "(env JUDGE_CORNER=$corner JUDGE_MODE=$mode JUDGE_SDC=$sdc JUDGE_INPUT=$database\
        JUDGE_SPEF=$::spef JUDGE_OUTPUT=$output THREADS=$threads openroad -no_init -no_splash -exit -threads $threads\
        flow/backend/close_judge.tcl > $log 2>&1; echo \$? > $output.status) & "
    }
    exec sh -c "${script}wait"
  }
  set found [dict create setup [dict create] hold [dict create]]
  set summary {}
  foreach job $jobs {
    lassign $job corner mode sdc output log
    set status ""
    if {[file exists $output.status]} {
      set handle [open $output.status]
      set status [string trim [read $handle]]
      close $handle
    }
    if {$status ne "0" || ![file exists $output]} {
      error "close: the judge of $mode at $corner failed (status '$status', log $log)"
    }
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[string match "judge: *" $line]} {
        lappend summary $line
      }
    }
    close $handle
    set handle [open $output]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines end] ne "end"} {
      error "close: the judge's list $output does not end with its end line"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[catch {llength $line} count] || $count != 4 || [lindex $line 0] ni {setup hold}
          || ![string is double -strict [lindex $line 2]]} {
        error "close: unread line in $output: $line"
      }
      lassign $line kind endpoint slack start
      set known [dict get $found $kind]
      if {![dict exists $known $endpoint] || [lindex [dict get $known $endpoint] 0] > $slack} {
        dict set found $kind $endpoint [list $slack $corner $mode $start]
      }
    }
  }
  foreach line $summary {
    puts "close: round $round, $line"
  }
  return [list $found $summary]
}

# slack of the worst path into one pin (ps), or an empty string where none is timed
# The search returns a path for each path group, a bound crossing's among them, so they are sorted by slack.
proc pin_slack {pin delay scene} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# hold buffers ahead of the listed endpoints
set ::close_buffers 0
proc close_hold {} {
  set master [lindex [get_lib_cells */$::env(CLOSE_HOLD_BUFFER)] 0]
  dict for {name record} [dict get $::close_found hold] {
    lassign $record slack corner mode start
    set need [expr {$::env(CLOSE_HOLD_MARGIN) - $slack}]
    # A typical-corner miss is followed at FF, where a buffer gives the least delay.
    set scene [expr {$corner eq "SS" ? "ss" : "ff"}]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts [format "close: hold at %s (%.2f ps, %s %s) left: not a cell pin" $name $slack $mode $corner]
      continue
    }
    set base [pin_slack $pin min $scene]
    set setup [pin_slack $pin max ss]
    if {$base eq "" || $setup eq ""} {
      puts [format "close: hold at %s (%.2f ps, %s %s) left: no path to it here" $name $slack $mode $corner]
      continue
    }
    set now $base
    set step $::env(CLOSE_HOLD_SETUP_STEP)
    set count 0
    while {$now - $base < $need && $count < $::env(CLOSE_HOLD_BUFFERS)} {
      if {$setup - $step < $::env(CLOSE_HOLD_SETUP_KEEP)} {
        puts [format "close: hold at %s stops, setup %.2f ps" $name $setup]
        break
      }
      buffer_ahead_of $pin $master close_hold_$::close_buffers close_hold_net_$::close_buffers
      incr ::close_buffers
      incr count
      set now [pin_slack $pin min $scene]
      set later [pin_slack $pin max ss]
      set step [expr {max(1.0, $setup - $later)}]
      set setup $later
    }
    puts [format "close: hold at %s (%.2f ps, %s %s, %.2f ps short): %d buffers, %+.2f ps here, setup %.2f ps" \
      $name $slack $mode $corner $need $count [expr {$now - $base}] $setup]
  }
}
follow_hold_repair close_hold

# slow wires on the setup paths of listed endpoints, their far loads split among new buffers
# On top-29 the window table's select registers each drive 21 to 43 loads across the table through one buffer, and
# their routed wires took up to 82 ps to the far loads at SS, which sizing and swaps can't mend. Returns the number
# of nets split. The split runs inside the repair that eco_route.tcl starts, after its incremental global route
# begins, so that the new buffers are legalized and their nets routed like the repair's own.
proc close_split {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set radius [expr {$::env(CLOSE_SPLIT_RADIUS) * $units}]
  set master [lindex [get_lib_cells */$::env(CLOSE_SPLIT_BUFFER)] 0]
  # slow nets: name -> worst wire delay (ps) and the load pin at its end
  set slow [dict create]
  dict for {name record} [dict get $::close_found setup] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set paths [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count $::env(CLOSE_SPLIT_PATHS) \
      -endpoint_path_count $::env(CLOSE_SPLIT_PATHS) \
      -slack_max [expr {$::env(CLOSE_SETUP_MARGIN) + $::env(CLOSE_SPLIT_WINDOW)}] -sort_by_slack]
    foreach path $paths {
      set previous ""
      foreach point [get_property $path points] {
        set here [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
          lassign $previous from from_arrival
          if {[get_property $from direction] eq "output" && [get_property $here direction] eq "input"} {
            set wire [expr {$arrival - $from_arrival}]
            set net [get_full_name [get_nets -of_objects $here]]
            if {$wire > $::env(CLOSE_SPLIT_WIRE) && ![dict exists $::close_split_nets $net]
                && (![dict exists $slow $net] || [lindex [dict get $slow $net] 0] < $wire)} {
              dict set slow $net [list $wire [get_full_name $here] [get_full_name $from]]
            }
          }
        }
        set previous [list $here $arrival]
      }
    }
  }
  set count 0
  dict for {net_name record} $slow {
    lassign $record wire critical driver
    dict set ::close_split_nets $net_name 1
    set net [get_nets $net_name]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list $pin {*}[pin_xy $pin]]
    }
    if {[llength $loads] < $::env(CLOSE_SPLIT_LOADS)} {
      puts [format "close: net %s, %.1f ps of wire to %s, left: %d loads" $net_name $wire $critical [llength $loads]]
      continue
    }
    lassign [pin_xy [get_pins $driver]] dx dy
    # Loads beyond the radius from the driver are taken in groups, each of the loads within the radius of the
    # farthest one left, and each group gets a buffer at its centre; the critical load's group comes first.
    set far {}
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $dx) + abs($y - $dy) > $radius} {
        lappend far [list {*}$load [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
    }
    set far [lsort -real -decreasing -index 3 $far]
    set first [lsearch -exact [lmap load $far {get_full_name [lindex $load 0]}] $critical]
    if {$first > 0} {
      set far [linsert [lreplace $far $first $first] 0 [lindex $far $first]]
    }
    set groups 0
    while {[llength $far] > 0} {
      lassign [lindex $far 0] pin cx cy
      set members {}
      set rest {}
      set sum_x 0
      set sum_y 0
      foreach load $far {
        lassign $load pin x y
        if {abs($x - $cx) + abs($y - $cy) <= $radius} {
          lappend members $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        } else {
          lappend rest $load
        }
      }
      set far $rest
      set location [list [expr {$sum_x / [llength $members] / double($units)}] \
        [expr {$sum_y / [llength $members] / double($units)}]]
      insert_buffer -buffer_cell $master -net $net -load_pins $members -location $location \
        -buffer_name close_split_$::close_splits -net_name close_split_net_$::close_splits
      incr ::close_splits
      incr groups
    }
    puts [format "close: net %s, %.1f ps of wire to %s, %d of its %d loads behind %d buffers" \
      $net_name $wire $critical [expr {[llength $loads] - [llength [get_pins -of_objects $net -filter "direction == input"]] + $groups}] [llength $loads] $groups]
    incr count
  }
  return $count
}
# a pin's position (DBU), or its cell's centre where the pin has no shape
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set ::close_splits 0
set ::close_split_nets [dict create]

rename repair_design close_repair_design
proc repair_design {args} {
  if {$::env(ECO_SETUP_REPAIR)} {
    for {set pass 0} {$pass < $::env(CLOSE_SPLIT_PASSES)} {incr pass} {
      if {[close_split] == 0} break
    }
    puts "close: $::close_splits split buffers in all"
  }
  close_repair_design {*}$args
}

# first judge, on the last stage's wires
extract $input $work/logs/extract_0.log
lassign [judge $input 0] ::close_found summary

source flow/backend/load.tcl
source flow/backend/reports.tcl
read_spef -corner ss $spef
read_spef -corner ff $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the second round's repair settings, which eco_route.tcl reads
set ::env(ECO_SETUP_SEQUENCE) $::env(CLOSE_SETUP_SEQUENCE)
set ::env(ECO_HOLD_MARGIN) $::env(FIX_HOLD_MARGIN)
set ::env(ECO_SLEW_MARGIN) $::env(FIX_SLEW_MARGIN)
set ::env(ECO_HOLD_PINS) $::env(FIX_HOLD_PINS)
set ::env(ECO_HOLD_PIN_MARGIN) $::env(FIX_HOLD_PIN_MARGIN)
set ::env(ECO_ROUTE_ALL) 0
set ::env(ECO_ROUTE_CLEAN) 1

for {set round 0} {$round < $::env(CLOSE_ROUNDS)} {incr round} {
  set setups [dict get $::close_found setup]
  set holds [dict get $::close_found hold]
  puts "close: round $round, [dict size $setups] setup and [dict size $holds] hold endpoints under the margins"
  if {[dict size $setups] == 0 && [dict size $holds] == 0} break

  # setup margin: the listed endpoints' margin, plus what this session reads them better by
  set offset 0.0
  dict for {name record} $setups {
    lassign $record slack corner mode
    set pin [sta::find_pin $name]
    # A typical-corner miss is read at SS, where a repair gains the most.
    set here [expr {$pin eq "NULL" ? "" : [pin_slack $pin max [expr {$corner eq "FF" ? "ff" : "ss"}]]}]
    if {$here eq ""} {
      puts [format "close: setup at %s (%.2f ps, %s %s), not timed here" $name $slack $mode $corner]
      continue
    }
    puts [format "close: setup at %s (%.2f ps, %s %s), %.2f ps here" $name $slack $mode $corner $here]
    set offset [expr {max($offset, $here - $slack)}]
  }
  set ::env(ECO_SETUP_REPAIR) [expr {[dict size $setups] > 0}]
  set ::env(ECO_SETUP_MARGIN) [expr {$::env(CLOSE_SETUP_MARGIN) + min($offset, $::env(CLOSE_SETUP_OFFSET_CAP))
    + $::env(CLOSE_SETUP_ROUTE_LOSS)}]
  puts [format "close: round %d repairs setup to %.2f ps" $round $::env(ECO_SETUP_MARGIN)]

  # partition pin setup margin, as in the earlier rounds
  if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
    set setup_margin_pins [get_pins $::env(ECO_SETUP_PINS)]
    set_clock_uncertainty -setup $::env(ECO_SETUP_PIN_MARGIN) $setup_margin_pins
  }
  set ::env(LEVEL_DIR) $work
  source flow/backend/eco_route.tcl
  set ::env(LEVEL_DIR) $level_dir
  if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
    unset_clock_uncertainty -setup $setup_margin_pins
  }

  # eco_route.tcl wrote the routed database and read its parasitics
  lassign [judge $work/10_eco.odb [expr {$round + 1}]] ::close_found summary
}
set setups [dict get $::close_found setup]
set holds [dict get $::close_found hold]
puts "close: at the end, [dict size $setups] setup and [dict size $holds] hold endpoints under the margins"

set reports $level_dir/reports
set handle [open $reports/10_close_judge.txt w]
foreach line $summary {
  puts $handle $line
}
foreach kind {setup hold} {
  dict for {name record} [dict get $::close_found $kind] {
    puts $handle [format "%s under the margin: %s, %.2f ps (%s %s) from %s" $kind $name {*}$record]
  }
}
close $handle
timing_figures $reports/10_close_timing.txt
cell_figures $reports/10_close_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_close_electrical.rpt
file delete $spef $work/10_eco.odb

write_db $level_dir/10_close.odb
