[options]
mode prove
depth 30
multiclock on

[engines]
smtbmc z3

[script]
plugin -i slang
read_slang --top request_kind --single-unit rmg_axi_fifo.sv icg.sv rmg_clock_gate.sv rmg_sram_2p_128x64.sv rmg_wbuf_bank.sv request_kind.sv
prep -top request_kind
flatten
memory_map
chformal -remove a:src=*rmg_*
setundef -zero -init
setundef -anyseq
opt_clean

[files]
rtl/rmg_axi_fifo.sv
formal/icg.sv
rtl/rmg_clock_gate.sv
rtl/rmg_sram_2p_128x64.sv
rtl/rmg_wbuf_bank.sv
formal/request_kind.sv
