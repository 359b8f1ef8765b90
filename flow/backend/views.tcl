# Routed partition views for the top
set input $::env(LEVEL_DIR)/final.odb
source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(LEVEL_DIR)/views_final
file mkdir $views

# We leave the port's driving cells and derates out of the model, because the top adds its own.
set ::timing_model_session 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# The timer sees extracted parasitics only through a SPEF, and one serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rmg_port.spef
read_spef $views/rmg_port.spef
write_timing_model -library_name rmg_port_$corner -cell_name rmg_port $views/rmg_port_$corner.lib.new
file rename -force $views/rmg_port_$corner.lib.new $views/rmg_port_$corner.lib
if {$corner ne "SS"} {
  exit
}

# netlist without fill
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/rmg_port.v

# We add SYMMETRY X Y to the abstract, because the partition is placed mirrored (MX) along the top's north edge.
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
