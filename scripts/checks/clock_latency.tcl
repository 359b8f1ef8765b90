# Clock arrival table

source [file dirname [info script]]/sta_load.tcl

# tree only, no derates
unset_timing_derate

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set table [open $::env(CHECK_OUTPUT) w]
puts $table "kind\tgroup\tclock\tpin\tlatency_ps"

# register and macro clock pins
set written {}
proc write_sinks {table kind pins} {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $::written $name]} continue
    dict set ::written $name 1
    set group [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : $::level}]
    foreach clock [clock_names $pin] {
      puts $table "$kind\t$group\t$clock\t$name\t[latency $pin]"
    }
  }
}
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"]
if {[llength $macros]} {
  set macro_clocks {}
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clocks $pin
    }
  }
  write_sinks $table macro $macro_clocks
}
write_sinks $table sink [all_registers -clock_pins]

# partition port registers, both sides
foreach partition [get_cells -quiet u_port*] {
  set name [get_name $partition]
  set registers {}
  foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
    if {![regexp {/(req_|rsp_|cfg_|rst_core_n)} [get_full_name $pin]]} continue
    lappend registers {*}[get_fanin -to $pin -startpoints_only -flat]
    lappend registers {*}[get_fanout -from $pin -endpoints_only -flat]
  }
  foreach pin [get_pins -of_objects $partition -filter "direction == output"] {
    if {![regexp {/(req_|rsp_|stat_)} [get_full_name $pin]]} continue
    lappend registers {*}[get_fanin -to $pin -startpoints_only -flat]
    lappend registers {*}[get_fanout -from $pin -endpoints_only -flat]
  }
  set seen {}
  foreach pin $registers {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1 || [dict exists $seen [get_full_name $clock_pin]]} continue
    dict set seen [get_full_name $clock_pin] 1
    foreach clock [clock_names $clock_pin] {
      puts $table "port_register\t$name\t$clock\t[get_full_name $clock_pin]\t[latency $clock_pin]"
    }
  }
}
close $table
puts "clock latencies of $level at $corner written to $::env(CHECK_OUTPUT)"
