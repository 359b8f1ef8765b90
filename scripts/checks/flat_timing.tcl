# Setup and hold of every clock over the whole hierarchy, at one corner in one mode

source [file dirname [info script]]/sta_load.tcl

with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set results [open $::env(CHECK_OUTPUT) w]
puts $results "note flat timing $mode $corner: [expr {[info exists unannotated] ? $unannotated : {no count of}}] unannotated drivers, $::annotated_files SPEF files"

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
    puts $results [format "%s flat timing %s %s %s %s: WNS %.1f ps, TNS %.1f ps over %d endpoints" \
      $verdict $mode $corner $check $name $slack $total [llength $failing]]
  }
}
close $results
