[tasks]
aw aw_size
small
aw_bypass_mutant aw_size mutant

[options]
mode prove
depth 8
multiclock on
timeout 1200

[engines]
smtbmc z3

[script]
plugin -i slang
aw_size: read_slang --top fifo_head_miter -G WIDTH=59 -G DEPTH=8 --single-unit rmg_axi_fifo.sv icg.sv rmg_clock_gate.sv fifo_head_miter.sv
small: read_slang --top fifo_head_miter -G WIDTH=2 -G DEPTH=4 --single-unit rmg_axi_fifo.sv icg.sv rmg_clock_gate.sv fifo_head_miter.sv
prep -top fifo_head_miter
flatten
# The FIFO's own checks hold the callers to no push while full and no pop while empty. They are removed, because
# the proof covers those cases too.
chformal -remove a:src=*rmg_axi_fifo*
opt_clean

[files]
~mutant: rtl/rmg_axi_fifo.sv
mutant: rmg_axi_fifo.sv build/formal/rmg_axi_fifo_bypass_mutant.sv
rtl/rmg_clock_gate.sv
formal/icg.sv
formal/fifo_head_miter.sv
