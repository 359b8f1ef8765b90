# Final routed partition
set input $::env(FINAL_INPUT)
source flow/backend/load.tcl
source flow/backend/reports.tcl

global_connect
check_placement -verbose
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no wires"
}

# We write the database before extraction, because extraction drops the router's patches.
write_db $::env(LEVEL_DIR)/final.odb
write_def $::env(LEVEL_DIR)/final.def

# extracted timing
# The timer sees extracted parasitics only through a SPEF, so it is read once for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/final.spef
read_spef -corner ss $::env(LEVEL_DIR)/final.spef
read_spef -corner ff $::env(LEVEL_DIR)/final.spef

# The SDC is read after the parasitics, because it counts the ports from the register nearest the mean clock
# arrival, which it picks when it is read. Read before, it picked that register on arrivals without wires: top-26's
# final report read hold -19.1 ps at SS and -10.9 ps at FF, and read after, the same wires give +10.1 and +1.87 ps,
# sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/11_final_timing.txt
clock_figures $reports/11_final_clocks.txt
cell_figures $reports/11_final_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.rpt
report_design_area
