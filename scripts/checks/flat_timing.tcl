# Flat setup and hold

source [file dirname [info script]]/sta_load.tcl

set results [open $::env(CHECK_OUTPUT) w]

# driver leaf loads, -1 if unknown
proc wire_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}

# parasitics of every driver
# Only an unannotated driver with a load, or one annotated in part, fails, because a driver without a load has no
# wire (the tree builder's dummy loads, unused inputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set missing {}
set listed 0
set wireless 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    set name [string trim $line]
    incr listed
    set loads [wire_loads $name]
    if {$loads == 0} {
      incr wireless
    } else {
      lappend missing [expr {$loads < 0 ? "$name (not found)" : "$name (loads $loads)"}]
    }
  } elseif {$section eq "partial"} {
    lappend missing "[string trim $line] (in part)"
  } else {
    set section unread
    break
  }
}
set label "flat timing $mode $corner parasitics"
if {$section eq "unread" || ![dict exists $counts unannotated] || ![dict exists $counts partial]
    || $listed != [dict get $counts unannotated]} {
  puts $results "FAIL $label: can't run, the annotation report was not read"
} elseif {[llength $missing] > 0} {
  puts $results [format "FAIL %s: %d unannotated drivers with a wire, first %s" $label [llength $missing] \
    [join [lrange $missing 0 4] ", "]]
} else {
  puts $results [format "PASS %s: every driver with a wire annotated from %d SPEF files, %d drivers without a wire" \
    $label $::annotated_files $wireless]
}
flush $results

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set failing [find_timing_paths -path_group $name -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $worst] == 0} {
      puts $results "FAIL flat timing $mode $corner $check $name: no path found"
      continue
    }
    set slack [get_property [lindex $worst 0] slack]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    set where ""
    if {$slack < 0} {
      set where [format ", worst %s to %s" [get_full_name [get_property [lindex $worst 0] startpoint]] \
        [get_full_name [get_property [lindex $worst 0] endpoint]]]
    }
    puts $results [format "%s flat timing %s %s %s %s: WNS %.1f ps, TNS %.1f ps over %d endpoints%s" \
      $verdict $mode $corner $check $name $slack $total [llength $failing] $where]
  }
}
close $results
