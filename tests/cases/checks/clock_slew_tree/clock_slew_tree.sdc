# The long net behind b0 puts an inverter, a gate, a multiplexer and an SRAM clock pin over the limit, but no
# register clock pin, so a check that read register pins alone would pass.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name clk2 -period 1000 [get_ports clk2]
set_max_transition -clock_path 100 [all_clocks]
