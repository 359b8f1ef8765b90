# The partition's functional constraints with the link clock arriving 300 ps late at its pin
source constraints/rmg_port.func.sdc
set_clock_latency -source 300 [get_clocks clk_lnk]
