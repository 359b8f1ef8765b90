# The partition's shift-mode constraints with uncertainties that no path meets
source constraints/rmg_port.shift.sdc
set_clock_uncertainty -setup 1200 [all_clocks]
set_clock_uncertainty -hold 600 [all_clocks]
