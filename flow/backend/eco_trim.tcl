# Flavour trim of the last setup misses on the routed top, no wire changed
# Each threshold-voltage flavour of a cell has the same layout, so a swap needs no routing. For each endpoint that
# misses setup, the cells on its worst path that are not SLVT go to SLVT, and where none is left, the clock buffer
# that drives the capture register goes one flavour slower. A swap stays only where no corner's worst setup or
# hold falls and no hold endpoint is added.
set input $::env(LEVEL_DIR)/10_fix.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

set spef $::env(LEVEL_DIR)/10_trim.spef
exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_trim_extract.log 2>@1
read_spef -corner ss $spef
read_spef -corner ff $spef

# The SDC is read after the parasitics, because it counts the ports from the register nearest the mean clock
# arrival, which it picks when it is read. Read before, it picked that register on arrivals without wires: top-26's
# final report read hold -19.1 ps at SS and -10.9 ps at FF, and read after, the same wires give +10.1 and +1.87 ps,
# sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# input hold margin, as in the second round
# The flow's two-corner session counts the core-clock inputs from a later reference register than sign-off does.
# On top-25 a trim without this margin took a hold buffer on s_axi_rready to SLVT, and sign-off's SS hold then read
# -1.6 ps on s_axi_rready into alloc_ready_reg.
set core_inputs [get_ports {s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_wvalid s_axi_bready s_axi_arid* s_axi_araddr* s_axi_arlen*
  s_axi_arsize* s_axi_arburst* s_axi_arvalid s_axi_rready reg_req reg_write reg_addr* reg_wdata*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -min [expr {-$::env(FIX_INPUT_HOLD_MARGIN)}] $core_inputs
# partition core-clock pin hold margin, as in the second round
set hold_margin_pins [get_pins $::env(FIX_HOLD_PINS)]
set_clock_uncertainty -hold $::env(FIX_HOLD_PIN_MARGIN) $hold_margin_pins

proc corner_slacks {} {
  set slacks {}
  foreach scene {ss ff} {
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack]
      lappend slacks [get_property [lindex $paths 0] slack]
    }
  }
  lappend slacks [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  return $slacks
}
# A trial is kept when the worst setup rises and neither corner's worst hold nor the hold-miss count gets worse.
proc better {before after} {
  lassign $before ss_setup ss_hold ff_setup ff_hold misses
  lassign $after new_ss_setup new_ss_hold new_ff_setup new_ff_hold new_misses
  return [expr {$new_ss_setup > $ss_setup + 0.05 && $new_ff_setup >= min($ff_setup, 0.0) - 0.01
    && $new_ss_hold >= min($ss_hold, 0.0) - 0.01 && $new_ff_hold >= min($ff_hold, 0.0) - 0.01
    && $new_misses <= $misses}]
}
proc swap {cell master} {
  set previous [get_property $cell ref_name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return $previous
}

set kept 0
set tried 0
for {set round 0} {$round < $::env(TRIM_ROUNDS)} {incr round} {
  set before [corner_slacks]
  puts [format "trim: round %d, worst setup %.1f ps at SS, worst hold %.1f ps at SS and %.1f ps at FF, %d hold misses" \
    $round [lindex $before 0] [lindex $before 1] [lindex $before 3] [lindex $before 4]]
  if {[lindex $before 0] >= $::env(TRIM_SETUP_TARGET)} break
  set path [lindex [find_timing_paths -scenes ss -path_delay max -sort_by_slack] 0]
  # data cells that are not SLVT
  set trials {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} {
      lappend trials [list $cell ${stem}SL]
    }
  }
  # the capture register's clock driver, one flavour slower
  if {[llength $trials] == 0} {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne "" && [regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> stem flavour]} {
      lappend trials [list $cell [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]]
    }
  }
  set gained 0
  foreach trial $trials {
    lassign $trial cell master
    incr tried
    set previous [swap $cell $master]
    set after [corner_slacks]
    if {[better $before $after]} {
      puts [format "trim: %s %s to %s kept, worst setup %.1f ps" [get_full_name $cell] $previous $master \
        [lindex $after 0]]
      set before $after
      incr kept
      set gained 1
    } else {
      swap $cell $previous
    }
  }
  if {!$gained} {
    puts "trim: no swap on the worst path helps"
    break
  }
}
puts "trim: $kept of $tried swaps kept"
set_input_delay {*}$core_clock -min 0 $core_inputs
unset_clock_uncertainty -hold $hold_margin_pins

set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/10_trim_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_trim_electrical.rpt
file delete $spef

write_db $::env(LEVEL_DIR)/10_trim.odb
