# Second ECO round on the routed top: the last setup, hold and slew misses of the final wires
# The first round routes every net again, which moves slack by a few ps and can leave a net whose routed wire is far
# more resistive than its estimate. This round starts from the extracted wires of the slew stage's database, runs
# the first round's repair with narrower margins (FIX_*), and routes again only the nets that it changes and those of
# the cells beside them.
set input $::env(LEVEL_DIR)/10_slew.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl
source flow/backend/edits.tcl

# extracted parasitics, own session
set spef $::env(LEVEL_DIR)/10_fix.spef
exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  flow/backend/extract.tcl > $::env(LEVEL_DIR)/logs/10_fix_extract.log 2>@1
read_spef -corner ss $spef
read_spef -corner ff $spef

# The SDC is read after the parasitics, because it counts the ports from the register nearest the mean clock
# arrival, which it picks when it is read. Read before, it picked that register on arrivals without wires: top-26's
# final report read hold -19.1 ps at SS and -10.9 ps at FF, and read after, the same wires give +10.1 and +1.87 ps,
# sign-off's figure.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(LEVEL_DIR)/reports
timing_figures $reports/10_fix_start_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_fix_start_electrical.rpt
puts [format "fix: start, worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# this round's margins in place of the first round's
set ::env(ECO_SETUP_REPAIR) 1
set ::env(ECO_SETUP_MARGIN) $::env(FIX_SETUP_MARGIN)
set ::env(ECO_HOLD_MARGIN) $::env(FIX_HOLD_MARGIN)
set ::env(ECO_SLEW_MARGIN) $::env(FIX_SLEW_MARGIN)
set ::env(ECO_ROUTE_ALL) 0
# a full route when the incremental one leaves violations (eco_route.tcl)
set ::env(ECO_ROUTE_CLEAN) 1

# input hold margin
# The SDC counts the core-clock inputs from the register nearest the mean clock arrival. With both corners loaded
# that register's clock came 6.4 ps later than in sign-off's one-corner session on top-25 (s_axi_arvalid into
# alloc_tag[0]_reg: -5.2 ps here, -11.7 ps at sign-off's SS), so this round's hold repair sees those inputs
# FIX_INPUT_HOLD_MARGIN earlier.
set core_inputs [get_ports {s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_wvalid s_axi_bready s_axi_arid* s_axi_araddr* s_axi_arlen*
  s_axi_arsize* s_axi_arburst* s_axi_arvalid s_axi_rready reg_req reg_write reg_addr* reg_wdata*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -min [expr {-$::env(FIX_INPUT_HOLD_MARGIN)}] $core_inputs

# slew on the routed wires: loads split among new buffers
# A net over the slew limit on its extracted wire behind an SLVT driver gets one buffer for every FIX_SPLIT_LOADS of
# its loads, taken in order of height and placed at their centre. On top-25 one scan-enable net of 48 clock-gate
# SE pins read 438 ps at FF on 46 fF of routed wire, and the first round's repair_design, which reads the net on
# estimated wires, left it. The split runs inside the repair that eco_route.tcl starts, after its incremental
# global route begins, so that the new buffers are legalized and their nets routed like repair's own.
proc split_slew_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  with_output_to_variable violators { report_check_types -max_slew -violators }
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match *_ASAP7_75t_SL [get_property [get_cells -of_objects $driver] ref_name]]} {
      puts "fix: $name is over the slew limit behind a driver that is not SLVT, left to repair"
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  set master [lindex [get_lib_cells */$::env(FIX_SPLIT_BUFFER)] 0]
  set count 0
  foreach name [dict keys $nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list [get_full_name $pin] $x $y]
    }
    set loads [lsort -integer -index 2 $loads]
    set groups [expr {([llength $loads] + $::env(FIX_SPLIT_LOADS) - 1) / $::env(FIX_SPLIT_LOADS)}]
    if {$groups < 2} continue
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set units [$block getDbUnitsPerMicron]
      set location [list [expr {$sum_x / [llength $members] / double($units)}] \
        [expr {$sum_y / [llength $members] / double($units)}]]
      insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
        -location $location -buffer_name fix_split_${count} -net_name fix_split_net_${count}
      incr count
    }
    puts "fix: net $name, [llength $loads] loads split among $groups buffers"
  }
  puts "fix: $count split buffers on [dict size $nets] nets"
}
rename repair_design fix_repair_design
proc repair_design {args} {
  split_slew_nets
  fix_repair_design {*}$args
}

# hold endpoints that repair leaves
# On top-25 this round's hold repair left s_axi_rready into alloc_ready_reg at -9.4 ps against its margins,
# although that path had 229 ps of setup slack at SS, and sign-off then read -1.6 ps there. After each hold repair,
# every endpoint still under FIX_HOLD_MARGIN at either corner gets a buffer of its own ahead of its pin, if its
# setup slack keeps FIX_HOLD_SETUP_KEEP, for up to FIX_HOLD_ROUNDS rounds.
proc mend_hold {} {
  # slacks in the SDC's unit (ps)
  set margin $::env(FIX_HOLD_MARGIN)
  set setup_keep $::env(FIX_HOLD_SETUP_KEEP)
  set master [lindex [get_lib_cells */$::env(FIX_HOLD_BUFFER)] 0]
  set count 0
  for {set round 0} {$round < $::env(FIX_HOLD_ROUNDS)} {incr round} {
    set endpoints [dict create]
    foreach scene {ss ff} {
      foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_cells -quiet -of_objects $pin] eq ""} continue
        dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
      }
    }
    set inserted 0
    dict for {name endpoint} $endpoints {
      lassign $endpoint pin slack
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -sort_by_slack] 0] slack]
      if {$setup < $setup_keep} {
        puts [format "fix: hold at %s %.1f ps, setup %.1f ps, left" $name $slack $setup]
        continue
      }
      if {[catch {buffer_ahead_of $pin $master fix_hold_${count} fix_hold_net_${count}} message]} {
        puts "fix: hold at $name left, $message"
        continue
      }
      incr count
      incr inserted
    }
    puts "fix: hold round $round, [dict size $endpoints] endpoints under the margin, $inserted buffers"
    if {$inserted == 0} break
  }
  puts "fix: $count hold buffers ahead of single endpoints"
}
follow_hold_repair mend_hold

# partition core-clock pin hold margin
# The partitions' views are written without derates, so a path into a partition misses the late derate of the
# partition's own clock path and the early derate of its input path. Flat timing of top-25 read hold into u_port0
# 6.8 ps worse at FF than this flow did (u_wbuf bank 0 into the tracker's tag[13], 82 ps of the partition's clock
# path and 45 ps of its data path). This round times hold at the partitions' core-clock pins with
# FIX_HOLD_PIN_MARGIN in place of the clock's own uncertainty, and not at the link-clock pins, whose PHY input nets
# take no buffer and would only stand as misses.
set ::env(ECO_HOLD_PINS) $::env(FIX_HOLD_PINS)
set ::env(ECO_HOLD_PIN_MARGIN) $::env(FIX_HOLD_PIN_MARGIN)

# partition pin setup margin, as in the first round
if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
  set setup_margin_pins [get_pins $::env(ECO_SETUP_PINS)]
  set_clock_uncertainty -setup $::env(ECO_SETUP_PIN_MARGIN) $setup_margin_pins
}
# eco_route.tcl writes its routed database for extraction, its logs and its reports under the level's folder with
# the first round's names. This round gives it a folder of its own, because 10_eco.odb is the slew stage's input:
# on top-25 the first try of this stage overwrote it, and make then ran the slew stage and this stage again on it.
set level_dir $::env(LEVEL_DIR)
set ::env(LEVEL_DIR) $level_dir/10_fix
file mkdir $::env(LEVEL_DIR)/logs $::env(LEVEL_DIR)/reports
source flow/backend/eco_route.tcl
set ::env(LEVEL_DIR) $level_dir
set reports $::env(LEVEL_DIR)/reports
file delete $::env(LEVEL_DIR)/10_fix/10_eco.odb
if {[info exists ::env(ECO_SETUP_PIN_MARGIN)]} {
  unset_clock_uncertainty -setup $setup_margin_pins
}

set_input_delay {*}$core_clock -min 0 $core_inputs

# reports on the new wires
timing_figures $reports/10_fix_timing.txt
cell_figures $reports/10_fix_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_fix_electrical.rpt
puts [format "fix: end, worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
file delete $spef

write_db $::env(LEVEL_DIR)/10_fix.odb
