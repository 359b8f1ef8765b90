# Placement repair and legalization
set input $::env(LEVEL_DIR)/5_1_gpl.odb
source flow/load.tcl
source flow/checks.tcl

read_constraints $::env(SDC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
estimate_parasitics -placement

# We put a new buffer at an input pin whose net still has several loads, because repair_design can leave a load
# on the port's net when it splits a large one (in top-13 scan_en kept one register's SE pin there). Clock ports
# and the nets into partitions are left alone.
proc guard_port_buffers {skip_ports skip_nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [lsearch -exact $skip_ports [$bterm getName]] >= 0
        || [lsearch -exact $skip_nets $net] >= 0} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] <= 1} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "port_guard_$count"]
    set buffered [odb::dbNet_create $block "port_guard_net_$count"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer added after repair at [$bterm getName] ([llength $loads] loads)"
    incr count
  }
  return $count
}

# repair
# Top pins that run straight into a partition get no buffer, because the partition's own port buffer serves them
# and there is no row between the die edge and the partition for another.
set partition_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_nets $net
      break
    }
  }
}
foreach net $partition_nets {
  $net setDoNotTouch 1
}

# We lift the case analysis on scan_en and test_mode for repair, because they switch in shift and need buffer
# trees. It returns for the timing below.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
foreach net $partition_nets {
  $net setDoNotTouch 0
}
repair_design
if {[info exists ::env(PLACE_GUARD_PORT_BUFFERS)] && $::env(PLACE_GUARD_PORT_BUFFERS)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  guard_port_buffers $clock_ports $partition_nets
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macro_placement

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} -digits 1 > $reports/5_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    puts "setup slack $name: [format %.1f [get_property [lindex $paths 0] slack]]"
  }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt

write_db $::env(LEVEL_DIR)/5_place.odb
