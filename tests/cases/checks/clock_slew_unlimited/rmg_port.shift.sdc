# The partition's shift-mode clocks with no clock-path slew limit
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_lnk -period 10000 [get_ports clk_lnk]
