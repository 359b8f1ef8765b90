# Slew repair by the loads, on the routed database
set input $::env(LEVEL_DIR)/10_eco.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

# extracted parasitics, own session
set spef $::env(LEVEL_DIR)/10_slew.spef
exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_slew_extract.log 2>@1
read_spef -corner ss $spef
read_spef -corner ff $spef

# The SDC is read after the parasitics, because it counts the ports from the register nearest the mean clock
# arrival, which it picks when it is read. Read before, it picked that register on arrivals without wires: top-26's
# final report read hold -19.1 ps at SS and -10.9 ps at FF, and read after, the same wires give +10.1 and +1.87 ps,
# sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst_slacks {} {
  set slacks {}
  foreach scene {ss ff} {
    foreach delay {max min} {
      lappend slacks [get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0] slack]
    }
  }
  return $slacks
}

# load swaps
# A net over the slew limit whose driver is already SLVT takes its LVT loads to RVT, whose inputs load it less. On
# the release's top, one scan-enable net of 83 clock gates' SE pins and two buffers read 322.0 ps at FF behind an
# SLVT BUFx24, and 316.4 ps with those loads in RVT, with the worst setup and hold unchanged. The swaps stay only
# where no corner's worst setup or hold falls.
set before [worst_slacks]
set swapped [dict create]
with_output_to_variable violators { report_check_types -max_slew -violators }
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "slew: violator $name not found"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match *_ASAP7_75t_SL [get_property [get_cells -of_objects $driver] ref_name]]} {
    puts "slew: $name is over the limit behind a driver that is not SLVT, left to the ECO"
    continue
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[dict exists $swapped $name] || ![regexp {^(.*_ASAP7_75t_)L$} [get_property $cell ref_name] -> stem]} continue
    dict set swapped $name [list $cell [get_property $cell ref_name]]
    replace_cell $cell [lindex [get_lib_cells */${stem}R] 0]
  }
}
set after [worst_slacks]
set kept 1
foreach old $before new $after {
  if {$new < $old - 0.01} {
    set kept 0
  }
}
if {!$kept} {
  dict for {name record} $swapped {
    replace_cell [lindex $record 0] [lindex [get_lib_cells */[lindex $record 1]] 0]
  }
}
puts [format "slew: %d loads swapped to RVT and %s; worst setup and hold at SS and FF before {%s}, after {%s} ps" \
  [dict size $swapped] [expr {$kept ? "kept" : "put back"}] [join [lmap slack $before {format %.2f $slack}]] \
  [join [lmap slack $after {format %.2f $slack}]]]

# reports
set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/10_slew_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_slew_electrical.rpt
file delete $spef

write_db $::env(LEVEL_DIR)/10_slew.odb
