# Global placement, ideal clocks
set input $::env(LEVEL_DIR)/4_scan.odb
source flow/load.tcl
source flow/checks.tcl

read_constraints $::env(SDC)
check_constraints
check_macro_placement
check_supply_pins

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)

# optional routability mode
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(LEVEL_DIR)/5_1_gpl.odb
