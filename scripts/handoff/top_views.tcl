# Routed top views at one corner
set input $::env(HANDOFF_ODB)
source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_VIEWS)
file mkdir $views

set ::timing_model_session 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# no derates, the chip adds its own
unset_timing_derate

# We read sign-off's parasitics last and time nothing before the model, because the timer would keep each output
# net's reduced model with the SDC's load in it and add the model's own loads on top (10 ps more on every output
# arc in a trial).
read_spef $::env(SPEF)
write_timing_model -library_name rmg_top_$corner -cell_name rmg_top $views/rmg_top_$corner.lib.new
file rename -force $views/rmg_top_$corner.lib.new $views/rmg_top_$corner.lib
if {$corner ne "SS"} {
  exit
}

# netlist without fill
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/rmg_top.v
write_abstract_lef -bloat_occupied_layers $views/rmg_top.lef
