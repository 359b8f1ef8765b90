# Edits shared by the ECO rounds

# A buffer of MASTER ahead of one load pin, placed at the pin (or at its cell's centre where the pin has no shape),
# with the instance and net names given. Detailed placement legalizes it later.
proc buffer_ahead_of {pin master name net_name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
  if {!$placed} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name $name -net_name $net_name
}

# repair_timing -hold, then PROCEDURE for the endpoints that the repair leaves
proc follow_hold_repair {procedure} {
  if {[info commands stock_repair_timing] eq ""} {
    rename repair_timing stock_repair_timing
    proc ::repair_timing {args} {
      set status [catch {stock_repair_timing {*}$args} message options]
      if {"-hold" in $args} {
        $::after_hold_repair
      }
      return -options $options $message
    }
  }
  set ::after_hold_repair $procedure
}
