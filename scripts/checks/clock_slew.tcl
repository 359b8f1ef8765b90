# Clock network slew against the SDC

# We record the SDC's clock-path limits while it is read, because OpenSTA has no query for them.
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    lappend ::clock_path_limits [lindex $values 0] [lmap clock [lindex $values 1] {get_name $clock}]
  }
  sdc_set_max_transition {*}$args
}

source [file dirname [info script]]/sta_load.tcl

set table [open $::env(CHECK_OUTPUT) w]
puts $table "clock\tlimit_ps\tpin\tslew_ps"
foreach {limit clocks} $::clock_path_limits {
  foreach clock $clocks {
    puts $table "$clock\t$limit\t\t"
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock [get_property $pin clocks] {
    puts $table "[get_name $clock]\t\t[get_full_name $pin]\t$slew"
  }
}
close $table
puts "clock-network slews of $level in $mode at $corner written to $::env(CHECK_OUTPUT)"
