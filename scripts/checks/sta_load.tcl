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
read_sdc $::env(CHECK_SDC)
# flat view constraints
if {[info exists ::env(CHECK_SDC_EXTRA)] && $::env(CHECK_SDC_EXTRA) ne ""} {
  read_sdc $::env(CHECK_SDC_EXTRA)
}
set_propagated_clock [all_clocks]
