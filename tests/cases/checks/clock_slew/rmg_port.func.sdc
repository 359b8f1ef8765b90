# The partition's functional constraints with a clock-path slew limit that no tree meets
source constraints/rmg_port.func.sdc
set_max_transition -clock_path 20 [get_clocks {clk_core clk_lnk}]
