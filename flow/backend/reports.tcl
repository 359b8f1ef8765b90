# Stage figures

proc clock_figures {report} {
  sta::worst_slack_cmd max
  set handle [open $report w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set slew 0.0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $found $name]} continue
      dict for {corner seconds} [dict get $found $name] {
        dict lappend arrivals $corner [sta::time_sta_ui $seconds]
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    dict for {corner values} $arrivals {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $corner $name [llength $values] $low $high $mean [expr {$high - $low}]]
      puts $line
      puts $handle $line
    }
    set line [format "%s: clock-pin slew up to %.1f ps at the slow corner" $name $slew]
    puts $line
    puts $handle $line
  }
  close $handle
}

# slack by clock and corner
proc timing_figures {report} {
  set handle [open $report w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -scenes $corner -path_group $name -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -scenes $corner -path_group $name -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set line [format "%s %s %s: worst %s ps, total %.1f ps over %d endpoints" $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] $name $slack $total [llength $paths]]
        puts $line
        puts $handle $line
      }
    }
  }
  close $handle
}

# hold buffer and SLVT shares
proc cell_figures {report} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set hold_cells 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match {DECAP*} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
  set line [format "cells %d, area %.1f um2, hold buffers %d with %.1f um2 (%.2f%%), SLVT %d (%.2f%%)" \
    $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}] $slvt [expr {100.0 * $slvt / $cells}]]
  puts $line
  set handle [open $report w]
  puts $handle $line
  close $handle
}
