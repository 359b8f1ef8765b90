# Setup and hold repair after the trees
set input $::env(LEVEL_DIR)/7_cts.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

# SDC on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan inputs free for repair
# Shift runs on the same trees, so the chains get their hold buffers here. The functional case analysis returns
# for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# repair
# A level may repair slew with a margin, because long nets on the top that the estimate put just under the limit
# came out up to 23% over after routing (top-12: 314 ps estimated, 387.5 ps extracted at SS, against 320).
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin
estimate_parasitics -placement
# partition pin setup margin
# We add setup uncertainty on the partitions' clock pins, in place of the clock's own, because their views leave
# out on-chip variation and the wire behind the pins and so time better than flat.
if {[info exists ::env(REPAIR_SETUP_PIN_MARGIN)]} {
  set setup_margin_pins [get_pins $::env(REPAIR_SETUP_PINS)]
  set_clock_uncertainty -setup $::env(REPAIR_SETUP_PIN_MARGIN) $setup_margin_pins
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
# partition pin hold margin
# We add hold uncertainty on the partitions' clock pins, in place of the clock's own, because their views time
# hold against those pins and the routed trunk can reach them later than estimated here.
if {[info exists ::env(REPAIR_HOLD_PIN_MARGIN)]} {
  set margin_pins [get_pins $::env(REPAIR_HOLD_PINS)]
  set_clock_uncertainty -hold $::env(REPAIR_HOLD_PIN_MARGIN) $margin_pins
}
# nets that take no hold buffer
if {[info exists ::env(REPAIR_HOLD_KEEP_NETS)]} {
  set keep_nets [get_nets $::env(REPAIR_HOLD_KEEP_NETS)]
  set_dont_touch $keep_nets
}
# hold buffer limit, stock 10%
# A repair that reaches the limit keeps its buffers, and the misses left stand in the reports.
set hold_buffer_percent [expr {[info exists ::env(REPAIR_HOLD_BUFFER_PERCENT)] ? $::env(REPAIR_HOLD_BUFFER_PERCENT) : 10}]
if {[catch {repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $hold_buffer_percent} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "repair: hold repair reached its limit of $hold_buffer_percent% of instances in buffers"
}
if {[info exists ::env(REPAIR_HOLD_PIN_MARGIN)]} {
  unset_clock_uncertainty -hold $margin_pins
}
if {[info exists ::env(REPAIR_HOLD_KEEP_NETS)]} {
  unset_dont_touch $keep_nets
}
# last setup pass, no buffers
# This pass only sizes cells and swaps pins and threshold voltages, so that no hold buffer comes out again. Hold
# repair can buffer a met setup path (on tree-14 two buffers on s_axi_arvalid ahead of the tag allocator and the
# AR count missed setup by 29.9 ps).
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -sequence "vt_swap,sizeup,swap"
if {[info exists ::env(REPAIR_SETUP_PIN_MARGIN)]} {
  unset_clock_uncertainty -setup $setup_margin_pins
}
detailed_placement
check_placement -verbose

# reports
set reports $::env(LEVEL_DIR)/reports
estimate_parasitics -placement
timing_figures $reports/8_repair_timing_free_scan.txt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
timing_figures $reports/8_repair_timing.txt
clock_figures $reports/8_repair_clocks.txt
cell_figures $reports/8_repair_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_repair_electrical.rpt
report_design_area

write_db $::env(LEVEL_DIR)/8_repair.odb
