# Global route and repair
set input $::env(LEVEL_DIR)/8_repair.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# route
# A level may take the double-spacing rule off its clock nets, because the router drops the rule of a congested
# net and the incremental route after repair then removes the old wires at the rule's width, which underflows the
# edge usage (GRT-0229).
if {!$::env(GROUTE_CLOCK_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "groute: non-default rule taken off $cleared clock nets"
}
set reports $::env(LEVEL_DIR)/reports
set_global_routing_layer_adjustment $::env(LAYERS_MIN)-$::env(LAYERS_MAX) $::env(GROUTE_ADJUSTMENT)
pin_access
# optional overflow left
set congestion [expr {$::env(GROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $reports/9_groute_congestion.rpt -verbose \
  -congestion_iterations $::env(GROUTE_ITERATIONS) {*}$congestion

# repair
# A level may skip this repair, because on a congested route the incremental reroute after each buffer can take
# hours. The repair after the tree and the ECO after routing cover it.
estimate_parasitics -global_routing
if {$::env(GROUTE_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_groute_congestion_repair.rpt {*}$congestion
}
check_placement -verbose

# reports
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
timing_figures $reports/9_groute_timing.txt
clock_figures $reports/9_groute_clocks.txt
cell_figures $reports/9_groute_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_groute_electrical.rpt
report_design_area

write_db $::env(LEVEL_DIR)/9_groute.odb
