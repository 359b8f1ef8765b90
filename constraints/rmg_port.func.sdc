# rmg_port, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_lnk
create_clock -name clk_lnk -period 1000 [get_ports clk_lnk]
set_clock_uncertainty -setup 30 [get_clocks clk_lnk]
set_clock_uncertainty -hold 8 [get_clocks clk_lnk]

# clock-path transition
# Half again over the worst stage at SS, a gate branch at about 93 ps (specification, section Clock trees).
set_max_transition -clock_path 140 [all_clocks]

# test controls
# The test controller holds scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports test_mode]

# environment
# Timing models of the partition are written without driving cells, because the model would
# count the driver into every arc.
if {![info exists ::timing_model_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core side, budgets shared with the top
# The top drives req_*, rsp_ready and cfg_timeout from registers beside the partition and takes
# rsp_*, req_ready and stat_* into registers beside it. Counted from the mean clock arrival:
#   input  200 = 95 clock to output at SS + 55 buffer and route + 50 top register off the mean
#   output 150 = 45 setup at SS + 55 buffer and route + 50 top register off the mean
# which leaves the partition 662 ps from an input and 712 ps to an output after the 27 ps of uncertainty.
set core_inputs [get_ports {req_valid req_kind* req_last req_data* rsp_ready cfg_timeout* rst_core_n}]
set core_outputs [get_ports {req_ready rsp_valid rsp_tag* rsp_beat* rsp_error rsp_data* stat_*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 200 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 150 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# PHY, timed at the pin on the link clock
set phy_inputs [get_ports {lnk_rx_* lnk_tx_credit}]
set phy_outputs [get_ports {lnk_tx_valid lnk_tx_sop lnk_tx_data* lnk_tx_crc*}]
set_input_delay -clock clk_lnk -max 350 $phy_inputs
set_input_delay -clock clk_lnk -min 0 $phy_inputs
set_output_delay -clock clk_lnk -max 350 $phy_outputs
set_output_delay -clock clk_lnk -min 0 $phy_outputs

# scan ports, each on its chain's clock
set_input_delay {*}$core_clock -max 200 [get_ports scan_in_core*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in_core*]
set_output_delay {*}$core_clock -max 150 [get_ports scan_out_core*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out_core*]
set scan_link_clock [at_mean_arrival clk_lnk]
set_input_delay {*}$scan_link_clock -max 200 [get_ports scan_in_lnk*]
set_input_delay {*}$scan_link_clock -min 0 [get_ports scan_in_lnk*]
set_output_delay {*}$scan_link_clock -max 150 [get_ports scan_out_lnk*]
set_output_delay {*}$scan_link_clock -min 0 [get_ports scan_out_lnk*]

# link reset
# rst_lnk_n is asynchronous and meets a two-flop synchronizer first, so it is bounded, not timed.
set_input_delay -clock clk_lnk 0 [get_ports rst_lnk_n]
# The synchronizer's first flop takes the pin within one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_lnk_n]
# No hold check on an asynchronous pin: the synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_lnk_n]

# crossings between clk_core and clk_lnk
# Every crossing is a Gray pointer, a synchronized flag with held data, or a quasi-static register
# (cfg_timeout), so the delay is bounded to one core period and hold is not checked.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# The same bound for the crossings back to the core.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core]
# No hold check between asynchronous clocks, where no edge relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# No hold check the other way either.
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]
