# Hand-off views of the routed top at one corner, with the abstract and the netlist at the slow corner
set input $::env(HANDOFF_ODB)
source flow/load.tcl

set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_VIEWS)
file mkdir $views

set ::timing_model_session 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The chip adds its own derates to every arc of the model.
unset_timing_derate

# Sign-off's parasitics of this corner, read last. Nothing may time the design between the reading and the model:
# the timer would keep each output net's reduced model with the SDC's load in it, and the model's own loads would
# come on top (10 ps more on every output arc in a trial).
read_spef $::env(SPEF)
write_timing_model -library_name rmg_top_$corner -cell_name rmg_top $views/rmg_top_$corner.lib.new
file rename -force $views/rmg_top_$corner.lib.new $views/rmg_top_$corner.lib
if {$corner ne "SS"} {
  exit
}

# netlist, without fill and taps
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/rmg_top.v
write_abstract_lef -bloat_occupied_layers $views/rmg_top.lef
