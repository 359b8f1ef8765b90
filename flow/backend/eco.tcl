# Timing ECO on the routed database: cells on the worst setup paths move to SLVT, whose layout and pins are the
# same in every threshold voltage, so no wire changes
set input $::env(LEVEL_DIR)/10_route.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The extracted parasitics reach the timer only through a SPEF, read once for each corner. Extraction runs in a
# session of its own, since it drops the router's patches from the database that this stage writes.
set spef $::env(LEVEL_DIR)/10_eco.spef
exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_eco_extract.log 2>@1
read_spef -corner ss $::env(LEVEL_DIR)/10_eco.spef
read_spef -corner ff $::env(LEVEL_DIR)/10_eco.spef

# swaps
set margin $::env(ECO_SETUP_MARGIN)
set swapped 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  puts [format "eco: round %d, worst setup %.1f ps" $round $slack]
  if {$slack >= $margin} break
  set changed 0
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set faster [get_lib_cells -quiet */${stem}SL]
    if {$faster eq ""} continue
    replace_cell $cell [lindex $faster 0]
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    puts "eco: the worst path has no cell left to swap"
    break
  }
}
puts "eco: $swapped cells swapped to SLVT"

# reports
set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/10_eco_timing.txt
cell_figures $reports/10_eco_cells.txt
file delete $::env(LEVEL_DIR)/10_eco.spef

write_db $::env(LEVEL_DIR)/10_eco.odb
