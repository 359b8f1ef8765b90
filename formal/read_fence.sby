[tasks]
prove
flag_not_kept mutant
commit_late mutant

[options]
prove: mode prove
prove: depth 4
mutant: mode bmc
flag_not_kept: depth 150
commit_late: depth 30
mutant: aigsmt z3

[engines]
prove: smtbmc z3
mutant: abc bmc3

[script]
plugin -i slang
# A counterexample of the flag that is not kept needs 128 commits, so the mutants run with 16-bit counts, which
# cannot wrap in 150 cycles.
prove: read_slang --top read_fence_check --single-unit rmg_axi_fifo.sv icg.sv rmg_clock_gate.sv rmg_axi_slave.sv read_fence_check.sv
mutant: read_slang -G COUNT_WIDTH=16 --top read_fence_check --single-unit rmg_axi_fifo.sv icg.sv rmg_clock_gate.sv rmg_axi_slave.sv read_fence_check.sv
prep -top read_fence_check
flatten
# The FIFOs' own checks are about contents that the fence does not read.
chformal -remove a:src=*rmg_axi_fifo*
opt_clean

[files]
rtl/rmg_axi_fifo.sv
formal/icg.sv
rtl/rmg_clock_gate.sv
~mutant: rtl/rmg_axi_slave.sv
flag_not_kept: rmg_axi_slave.sv build/formal/rmg_axi_slave_flag_mutant.sv
commit_late: rmg_axi_slave.sv build/formal/rmg_axi_slave_commit_mutant.sv
formal/read_fence_check.sv
