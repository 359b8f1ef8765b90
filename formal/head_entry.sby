[options]
mode prove
depth 8

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang --top head_entry_miter --single-unit rmg_port_tracker.sv rmg_port_tracker_head_mutant.sv rmg_port_rsp.sv head_entry_miter.sv
prep -top head_entry_miter
flatten
memory_map
chformal -remove a:src=*rmg_port_tracker*
setundef -zero -init
opt_clean

[files]
rtl/rmg_port_tracker.sv
build/formal/rmg_port_tracker_head_mutant.sv
rtl/rmg_port_rsp.sv
formal/head_entry_miter.sv
