# Setup and hold repair after the clock trees, at the slow and fast corners, with port budgets on the built tree
set input $::env(LEVEL_DIR)/7_cts.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

# The SDC is read with the tree built, so that port delays count from each clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan shift runs on the same trees, so scan_en and test_mode are left free and the chains get their hold
# buffers here. Functional case analysis returns for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# repair
# A level may repair slew with a margin: on the top, long nets' slews that the estimate put just under the limit
# came out up to 23% over it after routing (top-12: 314 ps estimated, 387.5 ps extracted at SS, against 320).
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin
estimate_parasitics -placement
# The partitions' views leave out on-chip variation and the wire behind their pins, so that paths into a
# partition time better against its view than flat. Setup repair gives those checks alone a margin, by a setup
# uncertainty on the partitions' clock pins, which takes the place of the clock's own.
if {[info exists ::env(REPAIR_SETUP_PIN_MARGIN)]} {
  set setup_margin_pins [get_pins $::env(REPAIR_SETUP_PINS)]
  set_clock_uncertainty -setup $::env(REPAIR_SETUP_PIN_MARGIN) $setup_margin_pins
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
# The partitions' views time hold at their inputs against their clock pins, which the routed trunk can reach later
# than its estimate here. Repair gives those checks alone a margin, by a hold uncertainty on the pins, which takes
# the place of the clock's own.
if {[info exists ::env(REPAIR_HOLD_PIN_MARGIN)]} {
  set margin_pins [get_pins $::env(REPAIR_HOLD_PINS)]
  set_clock_uncertainty -hold $::env(REPAIR_HOLD_PIN_MARGIN) $margin_pins
}
# A level may allow hold repair more buffers than the stock 10% of its instances. A repair that reaches the limit
# keeps the buffers it has placed, and the misses left stand in the reports below.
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
# Hold repair can put its buffers on a path that setup repair has already met. On tree-14 two of them went onto
# s_axi_arvalid ahead of the tag allocator and the AR count, which then missed setup by 29.9 ps. A last setup pass
# sizes cells and swaps pins and threshold voltages only, so that it takes no hold buffer out again.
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
