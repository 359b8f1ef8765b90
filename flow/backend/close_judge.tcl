# One corner and one mode of a routed level, timed as sign-off times them
# Sign-off times each corner in a session of its own, and the SDC counts the core-clock ports from the register
# nearest the mean clock arrival of the corners that are loaded. This session loads only JUDGE_CORNER's Liberty
# (SS, TT or FF), the extracted parasitics and one mode's SDC, and lists every endpoint under CLOSE_SETUP_MARGIN or
# CLOSE_HOLD_MARGIN (ps), one Tcl list a line: kind, endpoint, slack, startpoint. Its last line is "end", so that a
# cut-off list is not taken for a short one.
set corner [string tolower $::env(JUDGE_CORNER)]
define_corners $corner
foreach lib $::env(LIBERTY_$::env(JUDGE_CORNER)) {
  read_liberty -corner $corner $lib
}
read_db $::env(JUDGE_INPUT)
set_thread_count $::env(THREADS)
read_spef -corner $corner $::env(JUDGE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(JUDGE_OUTPUT).part w]
foreach {kind delay margin} [list setup max $::env(CLOSE_SETUP_MARGIN) hold min $::env(CLOSE_HOLD_MARGIN)] {
  # A search frees the paths of the one before, so each figure is taken at once.
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "judge: no $kind path at $corner in $::env(JUDGE_MODE)"
  }
  set worst [get_property [lindex $worst 0] slack]
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 1e-3}] -sort_by_slack]
  set misses 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr misses
    }
    puts $handle [list $kind [get_full_name [get_property $path endpoint]] $slack \
      [get_full_name [get_property $path startpoint]]]
  }
  puts [format "judge: %s %s %s: worst %.2f ps, %d endpoints under 0, %d under the margin of %s ps" \
    $::env(JUDGE_MODE) $corner $kind $worst $misses [llength $paths] $margin]
}
puts $handle end
close $handle
file rename -force $::env(JUDGE_OUTPUT).part $::env(JUDGE_OUTPUT)
