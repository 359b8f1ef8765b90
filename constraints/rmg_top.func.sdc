# rmg_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 888.8 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_lnk0 to clk_lnk7, one per port from its PHY
for {set port 0} {$port < 8} {incr port} {
  create_clock -name clk_lnk$port -period 1000 [get_ports clk_lnk$port]
  set_clock_uncertainty -setup 30 [get_clocks clk_lnk$port]
  set_clock_uncertainty -hold 8 [get_clocks clk_lnk$port]
}

# clock-path transition
# Half again over the worst stage at SS, a tree builder's inner net at about 99 ps (specification, section Clock trees).
set_max_transition -clock_path 150 [all_clocks]

# test controls
# The test controller holds scan_en and test_mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode low leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports test_mode]

# environment
# Timing models of the top are written without driving cells, because the model would count the driver into
# every arc.
if {![info exists ::timing_model_session]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays take 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# The late side of the same 10%.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# AXI4, counted from the mean clock arrival because the masters sit on the same balanced spine
set core_clock [at_mean_arrival clk_core]
set axi_inputs [get_ports {s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awvalid
  s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_wvalid s_axi_bready
  s_axi_arid* s_axi_araddr* s_axi_arlen* s_axi_arsize* s_axi_arburst* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bid* s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rid* s_axi_rdata* s_axi_rresp* s_axi_rlast s_axi_rvalid}]
set_input_delay {*}$core_clock -max 400 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 400 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_clock -max 450 $register_inputs
set_input_delay {*}$core_clock -min 0 $register_inputs
set_output_delay {*}$core_clock -max 450 $register_outputs
set_output_delay {*}$core_clock -min 0 $register_outputs
# The master holds reg_write, reg_addr and reg_wdata stable from four core cycles before reg_req
# rises, which the testbench asserts, so the request decode may take four cycles.
set_multicycle_path -setup 4 -from [get_ports {reg_write reg_addr* reg_wdata*}]
# Hold stays at the launch edge, since the inputs may change the cycle after reg_ack.
set_multicycle_path -hold 3 -from [get_ports {reg_write reg_addr* reg_wdata*}]

# PHY of each port, timed at the pin on its link clock
for {set port 0} {$port < 8} {incr port} {
  set phy_inputs [get_ports "lnk${port}_rx_* lnk${port}_tx_credit"]
  set phy_outputs [get_ports "lnk${port}_tx_valid lnk${port}_tx_sop lnk${port}_tx_data* lnk${port}_tx_crc*"]
  set_input_delay -clock clk_lnk$port -max 350 $phy_inputs
  set_input_delay -clock clk_lnk$port -min 0 $phy_inputs
  set_output_delay -clock clk_lnk$port -max 350 $phy_outputs
  set_output_delay -clock clk_lnk$port -min 0 $phy_outputs
}

# scan ports, each on its chain's clock: bits 3:0 are the top's chains, then six a port
set_input_delay {*}$core_clock -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
for {set port 0} {$port < 8} {incr port} {
  set first [expr {4 + 6 * $port}]
  foreach bit [list $first [expr {$first + 1}]] {
    set_input_delay {*}$core_clock -max 400 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$core_clock -max 400 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$core_clock -min 0 [get_ports "scan_out\[$bit\]"]
  }
  for {set bit [expr {$first + 2}]} {$bit < $first + 6} {incr bit} {
    set_input_delay -clock clk_lnk$port -max 400 [get_ports "scan_in\[$bit\]"]
    set_input_delay -clock clk_lnk$port -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay -clock clk_lnk$port -max 400 [get_ports "scan_out\[$bit\]"]
    set_output_delay -clock clk_lnk$port -min 0 [get_ports "scan_out\[$bit\]"]
  }
}

# resets
# rst_core_n and rst_lnkN_n are asynchronous and meet two-flop synchronizers first (the link
# resets inside the ports), so they are bounded to one core period, not timed.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
# The synchronizer's first flop takes the pin within one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on an asynchronous pin: the synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_core_n]
for {set port 0} {$port < 8} {incr port} {
  set_input_delay -clock clk_lnk$port 0 [get_ports rst_lnk${port}_n]
  # The port's synchronizer takes the pin within one core period.
  set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_lnk${port}_n]
  # No hold check on an asynchronous pin: the synchronizer takes any arrival.
  set_false_path -hold -from [get_ports rst_lnk${port}_n]
}

# crossings inside the ports, seen through their timing models
# cfg_timeout enters each port's link side as a quasi-static value, and the port bounds its own
# crossings to one core period. The same bound holds here, where the model shows them as paths
# from clk_core to the port's link clock. The models show no path from a link clock back to
# clk_core (the port's link-to-core crossings end inside it), so no exception names that direction.
for {set port 0} {$port < 8} {incr port} {
  set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk$port]
  # No hold check between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk$port]
}
