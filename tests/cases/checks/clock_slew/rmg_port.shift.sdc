# The partition's shift-mode constraints as they stand
source constraints/rmg_port.shift.sdc
