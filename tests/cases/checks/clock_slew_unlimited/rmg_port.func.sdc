# The partition's functional clocks with no clock-path slew limit
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_lnk -period 1000 [get_ports clk_lnk]
