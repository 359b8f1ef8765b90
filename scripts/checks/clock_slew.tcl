# Clock network slew against the SDC

# We record the SDC's clock-path limits as OpenSTA sets them, because it has no query for them. A
# set_max_transition on clocks without -data_path sets one too. A later limit replaces an earlier one, as in
# OpenSTA, and a clock is judged against the lower of its rise and fall limits.
set ::clock_path_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set edges [expr {$rise_fall eq "rise_fall" ? {rise fall} : [list $rise_fall]}]
    foreach edge $edges {
      dict set ::clock_path_limits [get_name $clock] $edge [sta::time_sta_ui $slew]
    }
  }
  ::sta::set_slew_limit_clk_sdc $clock $rise_fall $path_type $min_max $slew
}

source [file dirname [info script]]/sta_load.tcl

# pin kinds
# A gate is a cell that passes the clock and whose Liberty marks the input as a clock pin (an ICG's CLK). Other
# cells that pass it, such as a multiplexer, count as logic.
set passes [dict create]
proc passes_clock {instance} {
  set name [get_full_name $instance]
  if {![dict exists $::passes $name]} {
    set found 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set found 1
        break
      }
    }
    dict set ::passes $name $found
  }
  return [dict get $::passes $name]
}

proc clock_input {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin] && [get_property [$pin liberty_port] is_clock]} {
      return 1
    }
  }
  return 0
}

proc pin_kind {pin} {
  set instance [get_cells -of_objects $pin]
  set cell [get_lib_cells -of_objects $instance]
  set side [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  if {[get_property $cell is_buffer]} {
    return "buffer $side"
  }
  if {[get_property $cell is_inverter]} {
    return "inverter $side"
  }
  if {[passes_clock $instance]} {
    return "[expr {[clock_input $instance] ? "gate" : "logic"}] $side"
  }
  if {$side eq "input" && [get_property [$pin liberty_port] is_clock]} {
    if {[get_property $cell is_memory] || ![string match "*_ASAP7_75t_*" [get_name $cell]]} {
      return "macro clock"
    }
    return "register clock"
  }
  return "other $side"
}

# The table is written under another name and renamed at the end, so that a session that stops leaves none.
set table [open $::env(CHECK_OUTPUT).partial w]
puts $table "clock\tlimit_ps\tpin\tkind\tslew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit ""
  if {[dict exists $::clock_path_limits $name]} {
    set limit [tcl::mathfunc::min {*}[dict values [dict get $::clock_path_limits $name]]]
  }
  puts $table "$name\t$limit\t\t\t"
}

# every leaf pin of the clock network
# A pin that carries no clock in this mode (behind a gate held shut by a constant or case analysis) has no edge to judge
# and is listed under the clock "-".
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set kind [pin_kind $pin]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts $table "-\t\t[get_full_name $pin]\t$kind\t$slew"
  }
  foreach clock $clocks {
    puts $table "[get_name $clock]\t\t[get_full_name $pin]\t$kind\t$slew"
  }
  incr pins
}
close $table
file rename -force $::env(CHECK_OUTPUT).partial $::env(CHECK_OUTPUT)
puts "$pins clock-network pins of $level in $mode at $corner written to $::env(CHECK_OUTPUT)"
