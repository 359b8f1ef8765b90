# Detailed route
set input $::env(LEVEL_DIR)/9_groute.odb
source flow/backend/load.tcl

# fill, before or after routing
# The top fills after routing, because its rows are three-quarters empty (about 259,000 fill cells beside 81,000
# logic cells) and the router carries every fill cell through each pass. A few more passes then repair whatever
# a decap's M1 shapes meet.
set fill_first [expr {![info exists ::env(DROUTE_FILL_AFTER)] || !$::env(DROUTE_FILL_AFTER)}]
if {$fill_first} {
  filler_placement $::env(DROUTE_FILL_CELLS)
  check_placement -verbose
}

# route
# A level may route in rounds of a few passes, writing the database and violations after each, so that a stopped
# run leaves its last round and every count is on record. Each round keeps the last one's wires.
set reports $::env(LEVEL_DIR)/reports
set rounds [expr {[info exists ::env(DROUTE_ROUNDS)] ? $::env(DROUTE_ROUNDS) : ""}]
proc violation_count {report} {
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  # A report with lines but no violation read is an unknown format, not a clean route.
  if {$count == 0 && [file size $report] > 0} {
    error "$report has lines but no 'violation type:' line"
  }
  return $count
}
if {$rounds eq ""} {
  detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1
} else {
  set round 0
  foreach passes $rounds {
    incr round
    detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $passes -verbose 1
    set count [violation_count $reports/10_route_drc.rpt]
    file copy -force $reports/10_route_drc.rpt $reports/10_route_drc_round$round.rpt
    puts "droute: round $round ($passes passes) ends with $count violations"
    write_db $::env(LEVEL_DIR)/10_route_round.odb
    if {$count == 0} break
  }
}

if {!$fill_first} {
  filler_placement $::env(DROUTE_FILL_CELLS)
  check_placement -verbose
  if {$::env(DROUTE_FILL_PASSES) > 0} {
    detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $::env(DROUTE_FILL_PASSES) -verbose 1
    puts "droute: after fill, [violation_count $reports/10_route_drc.rpt] violations"
  }
}

# antenna check
# ASAP7 has no antenna rules or diode, so the check finds nothing. It runs so that a rule added to the kit shows.
check_antennas -report_file $reports/10_route_antennas.rpt
report_design_area

write_db $::env(LEVEL_DIR)/10_route.odb
file delete -force $::env(LEVEL_DIR)/10_route_round.odb
