# Timing ECO on the routed database
set input $::env(LEVEL_DIR)/10_route.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl

# extracted parasitics
# We extract in a session of its own, because extraction drops the router's patches from this stage's database.
# The timer sees the parasitics only through a SPEF, read once for each corner.
set spef $::env(LEVEL_DIR)/10_eco.spef
exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_eco_extract.log 2>@1
read_spef -corner ss $::env(LEVEL_DIR)/10_eco.spef
read_spef -corner ff $::env(LEVEL_DIR)/10_eco.spef

# The SDC is read after the parasitics, because it counts the ports from the register nearest the mean clock
# arrival, which it picks when it is read. Read before, it picked that register on arrivals without wires: top-26's
# final report read hold -19.1 ps at SS and -10.9 ps at FF, and read after, the same wires give +10.1 and +1.87 ps,
# sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# late register trim
# Routing moves the scheduled late registers against the mean by several ps. Each step of their delay chains can
# change threshold-voltage flavour, which keeps its layout and wires and moves the step by a few ps, so the group is
# brought back toward its lag on the extracted wires here, one step at a time.
proc late_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set latest 0.0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $found clk_core ss]]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$total / [llength $pins]}] $latest]
}
if {[info exists ::env(ECO_LATE_OFFSET)]} {
  set late_pins {}
  foreach pattern $::env(ECO_LATE_REGISTERS) {
    foreach cell [get_cells -quiet $pattern] {
      lappend late_pins [get_full_name $cell]/CLK
    }
  }
  set late_steps [dict create]
  foreach cell [get_cells -quiet late_delay_*] {
    regexp {^late_delay_(\d+)_} [get_full_name $cell] -> step
    dict lappend late_steps $step $cell
  }
  set slower {SL L L R}
  set faster {R L L SL}
  for {set round 0} {$round < 8} {incr round} {
    lassign [late_arrival $late_pins] late latest
    set lag [expr {$late - [mean_clock_arrival clk_core ss]}]
    set error [expr {$lag - $::env(ECO_LATE_OFFSET)}]
    puts [format "eco: late registers %.1f ps behind the mean (latest %.1f ps), %+.1f ps off their lag" $lag $latest $error]
    if {abs($error) <= $::env(ECO_LATE_TOLERANCE)} break
    set map [expr {$error < 0 ? $slower : $faster}]
    set chosen ""
    foreach step [lsort -integer [dict keys $late_steps]] {
      set cells [dict get $late_steps $step]
      regexp {_ASAP7_75t_(L|R|SL)$} [get_property [lindex $cells 0] ref_name] -> flavour
      if {[dict exists $map $flavour]} {
        set chosen [list $cells [dict get $map $flavour]]
        break
      }
    }
    if {$chosen eq ""} {
      puts "eco: late registers, no step left to change"
      break
    }
    lassign $chosen cells flavour
    set previous {}
    foreach cell $cells {
      lappend previous $cell [get_property $cell ref_name]
      regsub {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] "_ASAP7_75t_$flavour" master
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    # A later step that passes the insertion cap goes back.
    if {[lindex [late_arrival $late_pins] 1] > $::env(ECO_LATE_CAP)} {
      foreach {cell master} $previous {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      puts "eco: late registers, the next step passes $::env(ECO_LATE_CAP) ps"
      break
    }
  }
}

# SLVT swaps
# We swap by hand, because repair_timing with only its threshold-voltage move crashes in the global router's
# callback (GlobalRouter::addDirtyNet from dbInst::swapMaster) without a global route loaded. SLVT has the same
# layout and pins, so no wire changes.
proc swap_to_slvt {label} {
  set margin $::env(ECO_SETUP_MARGIN)
  set path_count [expr {[info exists ::env(ECO_SWAP_PATHS)] ? $::env(ECO_SWAP_PATHS) : 1}]
  set swapped [dict create]
  for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
      -slack_max [expr {$margin - 1e-3}] -sort_by_slack]
    if {[llength $paths] == 0} {
      puts [format "eco: %s round %d, no endpoint under %.1f ps" $label $round $margin]
      break
    }
    puts [format "eco: %s round %d, worst setup %.1f ps, %d endpoints taken" $label $round \
      [get_property [lindex $paths 0] slack] [llength $paths]]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        set faster [get_lib_cells -quiet */${stem}SL]
        if {$faster eq ""} continue
        replace_cell $cell [lindex $faster 0]
        set name [get_full_name $cell]
        if {![dict exists $swapped $name]} {
          dict set swapped $name $master
        }
        incr changed
      }
    }
    if {$changed == 0} {
      puts "eco: $label, the paths taken have no cell left to swap"
      break
    }
  }
  puts "eco: $label, [dict size $swapped] cells swapped to SLVT"
  return $swapped
}
# partition pin setup margin
if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
  set setup_margin_pins [get_pins $::env(ECO_SETUP_PINS)]
  set_clock_uncertainty -setup $::env(ECO_SETUP_PIN_MARGIN) $setup_margin_pins
}
swap_to_slvt swaps

# hold swaps to RVT
# Cells on a path with setup slack under ECO_HOLD_SETUP_KEEP ps at SS stay as they are.
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 0}]
set slowed 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  set critical [dict create]
  foreach path [find_timing_paths -scenes ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_SETUP_KEEP)] {
    foreach point [get_property $path points] {
      dict set critical [get_full_name [get_property $point pin]] 1
    }
  }
  # The hold paths must be found after the setup paths, because that search frees earlier results.
  set paths [find_timing_paths -scenes ff -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} break
  puts [format "eco: hold round %d, %d endpoints, worst %.1f ps" $round [llength $paths] \
    [get_property [lindex $paths 0] slack]]
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [dict exists $critical [get_full_name $pin]]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[dict exists $candidates $name]} continue
      if {[regexp {^(clkbuf|clkload|trunk|delaybuf|sram_clock|late_delay|tree_delay)} $name]} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} continue
      if {[regexp {^(DFF|SDF)} $master] && [dict exists $critical $name/D]} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
      set slower [get_lib_cells -quiet */${stem}R]
      if {$slower eq ""} continue
      dict set candidates $name [lindex $slower 0]
    }
  }
  dict for {name master} $candidates {
    replace_cell [get_cells $name] $master
  }
  incr slowed [dict size $candidates]
  if {[dict size $candidates] == 0} break
}
puts "eco: $slowed cells swapped to RVT for hold"

# optional repair and route
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)} {
  source flow/backend/eco_route.tcl

  # swaps on the final wires
  # We swap again, because the route moves wires on the worst paths and repair puts cells of every flavour on
  # them. A swapped cell on a path that then misses hold goes back.
  set swapped [swap_to_slvt "final swaps"]
  set restored 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {![dict exists $swapped $name]} continue
      replace_cell $cell [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr restored
    }
  }
  puts "eco: final swaps, $restored cells restored for hold"

  # slew on the final wires
  # The driver of a net within ECO_FINAL_SLEW_MARGIN percent of the library's slew limit (ECO_FINAL_SLEW_LIMIT)
  # goes to SLVT, which has the same layout, and back where its net's worst slew did not fall. On top-20 one pin was
  # 0.5 ps over at FF: a slew buffer's input that repair had placed on estimated wires, behind an RVT BUFx24 on a
  # scan-enable net. Tie cells stay, because their nets are constant (an SLVT tie gave the same slew in a trial).
  set ::slew_cells [dict create]
  proc slew_drivers {} {
    set drivers [dict create]
    with_output_to_variable violators { report_check_types -max_slew -violators }
    foreach line [split $violators "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name figure]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "eco: slew violator $name not found"
      }
      # The tightened limit also reaches the macros' pins, which their views leave unlimited.
      if {[regexp $::env(ECO_FINAL_SLEW_UNLIMITED) [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $pin] == 0} {
        dict set drivers "$name (no driving cell)" $figure
      }
      foreach driver $pin {
        set object [get_cells -of_objects $driver]
        set cell [get_full_name $object]
        dict set ::slew_cells $cell $object
        if {![dict exists $drivers $cell] || [dict get $drivers $cell] < $figure} {
          dict set drivers $cell $figure
        }
      }
    }
    return $drivers
  }
  if {[info exists ::env(ECO_FINAL_SLEW_MARGIN)]} {
    set_max_transition [expr {$::env(ECO_FINAL_SLEW_LIMIT) * (1 - $::env(ECO_FINAL_SLEW_MARGIN) / 100.0)}] \
      [current_design]
    set before [slew_drivers]
    set swapped [dict create]
    set unswapped {}
    dict for {name figure} $before {
      set cell [expr {[dict exists $::slew_cells $name] ? [dict get $::slew_cells $name] : ""}]
      set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [string match TIE* $master]} {
        lappend unswapped "$name ($master)"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
      dict set swapped $name $master
    }
    set after [slew_drivers]
    set restored 0
    dict for {name master} $swapped {
      if {[dict exists $after $name] && [dict get $after $name] >= [dict get $before $name]} {
        replace_cell [dict get $::slew_cells $name] [lindex [get_lib_cells */$master] 0]
        lappend unswapped "$name (no gain in SLVT)"
        incr restored
      }
    }
    # A design limit can't be taken back; one far above the library's leaves the library's in force.
    set_max_transition 1e6 [current_design]
    puts "eco: slew, [dict size $before] drivers within $::env(ECO_FINAL_SLEW_MARGIN)% of a limit,\
      [expr {[dict size $swapped] - $restored}] swapped to SLVT, [llength $unswapped] left: [join $unswapped {, }]"
    puts [format "eco: after slew swaps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
}

if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
  unset_clock_uncertainty -setup $setup_margin_pins
}

# reports
set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/10_eco_timing.txt
cell_figures $reports/10_eco_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_electrical.rpt
file delete $::env(LEVEL_DIR)/10_eco.spef

write_db $::env(LEVEL_DIR)/10_eco.odb
