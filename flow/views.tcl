# Placed partition views for the top
set input $::env(LEVEL_DIR)/5_place.odb
source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(LEVEL_DIR)/views
file mkdir $views

# We keep the port's derates out of the model, because the top derates every arc that it reads.
set ::timing_model_session 1
read_sdc $::env(SDC)
unset_timing_derate
estimate_parasitics -placement
write_timing_model -library_name rmg_port_$corner -cell_name rmg_port $views/rmg_port_$corner.lib.new
file rename -force $views/rmg_port_$corner.lib.new $views/rmg_port_$corner.lib

# We add SYMMETRY X Y to the abstract, because the partition is placed mirrored (MX) along the top's north edge.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rmg_port.lef.new
  set handle [open $views/rmg_port.lef.new]
  set abstract [read $handle]
  close $handle
  if {![regsub {(\n\s*CLASS BLOCK ;)} $abstract "\\1\n  SYMMETRY X Y ;" abstract]} {
    error "no CLASS BLOCK statement in the abstract"
  }
  set handle [open $views/rmg_port.lef w]
  puts -nonewline $handle $abstract
  close $handle
  file delete $views/rmg_port.lef.new
}
