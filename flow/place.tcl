# Port buffers, design repair and detailed placement, then the placed timing and a picture
set input $::env(LEVEL_DIR)/5_1_gpl.odb
source flow/load.tcl
source flow/checks.tcl

read_constraints $::env(SDC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
estimate_parasitics -placement

# An input port's net ends in one buffer. repair_design can leave a load on the port's own net when it splits a
# large net (in top-13 scan_en kept one register's SE pin there): such a net gets a new buffer at the pin, which
# takes over every load. Clock ports and the nets into partitions are left alone.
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
# A top pin that runs straight into a partition is served by the partition's own port buffer, and
# there is no row between the die edge and the partition for another, so such nets are left alone.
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

# scan_en and test_mode switch in shift, so repair sees them free and gives them buffer trees. The
# functional case analysis returns for the timing below.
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

# legal placement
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
