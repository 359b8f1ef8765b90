# Boundary pin timing at one corner
set input $::env(HANDOFF_ODB)
source flow/load.tcl

# driving cells as sign-off, or none as the views
set drivers $::env(ARC_DRIVERS)
if {$drivers eq "none"} {
  set ::timing_model_session 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
# We read the parasitics again after the SDC, as sign-off does, because a load set after the first reading is
# timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# An input's setup figure is its path to the worst register plus the setup time less that register's clock
# arrival, and its hold figure the reverse. An output's is its arrival, clock pin to port.
proc arc_figures {handle step pins} {
  foreach name $pins {
    set port [get_ports $name]
    if {[get_property $port direction] eq "output"} {
      set checks {delay max to}
    } else {
      set checks {setup max from hold min from}
    }
    foreach {kind delay side} $checks {
      foreach edge {rise fall} {
        set ends [sta::find_timing_paths -${edge}_${side} $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          puts $handle [join [list $step $name $kind $edge - - - -] \t]
          continue
        }
        set end [lindex $ends 0]
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        switch $kind {
          delay {set figure [$end data_arrival_time]}
          setup {set figure [expr {$data + [$end margin] - [$end target_clk_delay]}]}
          hold {set figure [expr {[$end target_clk_delay] + [$end margin] - $data}]}
        }
        puts $handle [join [list $step $name $kind $edge [get_name [$end target_clk]] [ps $figure] [ps [$end slack]] \
          [get_full_name [$end pin]]] \t]
      }
    }
  }
}

set handle [open $::env(ARC_OUTPUT).new w]
puts $handle [join {step pin kind edge clock figure_ps slack_ps endpoint} \t]
arc_figures $handle derated $::env(ARC_PINS)

# no derates, the chip adds its own
unset_timing_derate
arc_figures $handle underated $::env(ARC_PINS)

close $handle
file rename -force $::env(ARC_OUTPUT).new $::env(ARC_OUTPUT)
