# Timing session of one corner and mode

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# INSTANCE=FILE for a partition copy
set ::annotated_files 0
foreach entry $::env(CHECK_SPEF) {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
    read_spef -path $instance $spef
  } else {
    read_spef $entry
  }
  incr ::annotated_files
}
if {$::annotated_files == 0} {
  error "no parasitics were given for $level at $corner"
}

# The SDC counts port budgets from the built tree's mean arrival only when this flag is set.
set ::clock_tree_built 1
# mean arrival without the partitions
# Sign-off reads the top with each partition as a timing view, so its mean arrival counts the top's registers
# alone. Flat, the partitions' registers would move that mean (538.6 against 474.8 ps on top-17), so the mean's
# register list leaves out the instances that CHECK_MEAN_EXCLUDE matches.
if {[info exists ::env(CHECK_MEAN_EXCLUDE)] && $::env(CHECK_MEAN_EXCLUDE) ne ""} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set registers [::sta::all_registers_flat {*}$args]
    if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
      return $registers
    }
    set kept {}
    foreach object $registers {
      if {![string match $::env(CHECK_MEAN_EXCLUDE) [get_full_name $object]]} {
        lappend kept $object
      }
    }
    puts "mean arrival: [llength $kept] of [llength $registers] registers outside $::env(CHECK_MEAN_EXCLUDE)"
    return $kept
  }
}
read_sdc $::env(CHECK_SDC)
# flat view constraints
if {[info exists ::env(CHECK_SDC_EXTRA)] && $::env(CHECK_SDC_EXTRA) ne ""} {
  read_sdc $::env(CHECK_SDC_EXTRA)
}
set_propagated_clock [all_clocks]
