# Placement stage checks

# SDC read, unmatched names fail
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {source $sdc} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    error "reading $sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-0\d+\] .* not found\.$} $output]
  if {$unmatched > 0} {
    error "$sdc: $unmatched names match nothing"
  }
}

# We let an SI pin on no net and a scan output port stay unconstrained, because the chains are stitched only
# after placement and the partition drives its scan outputs low until then.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  set output [string trim [utl::redirectStringEnd]]
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [utl::redirectStringEnd]
  set open_si {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
      dict set open_si [string map {\\ {}} [$inst getName]]/SI 1
    }
  }
  set open_scan_inputs 0
  set open_scan_outputs 0
  foreach line [split $endpoints "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are*" $name]} continue
    if {[dict exists $open_si [string map {\\ {}} $name]]} {
      incr open_scan_inputs
      continue
    }
    if {[dict size $open_si] > 0 && [string match {scan_out*} $name]} {
      incr open_scan_outputs
      continue
    }
    append output "\nunconstrained endpoint $name"
  }
  set output [string trim $output]
  if {$output ne ""} {
    puts $output
    error "check_setup is not clean"
  }
  puts "check_setup: clean ($open_scan_inputs scan inputs and $open_scan_outputs scan outputs wait for stitching)"
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are not connected, first [lrange $open 0 9]"
  }
  puts "supply pins: all connected"
}

# macro legality
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    set symmetric_x [$master getSymmetryX]
    set symmetric_y [$master getSymmetryY]
    set allowed [dict create R0 1 MX $symmetric_x MY $symmetric_y R180 [expr {$symmetric_x && $symmetric_y}]]
    set orient [$inst getOrient]
    if {![dict exists $allowed $orient] || ![dict get $allowed $orient]} {
      lappend faults "$name is in $orient, which its LEF does not allow"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
