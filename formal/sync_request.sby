[tasks]
prove
wrong_reset

[options]
prove: mode prove
wrong_reset: mode bmc
wrong_reset: depth 20
multiclock on

[engines]
prove: abc pdr
~prove: smtbmc z3

[script]
plugin -i slang
prove: read_slang --top sync_request_miter --single-unit rmg_sync.sv rmg_reset_sync.sv icg.sv rmg_clock_gate.sv rmg_port_crc.sv rmg_port_link_ctrl.sv rmg_port_tx_pack.sv rmg_port_tracker.sv rmg_port_tx_fifo.sv rmg_port_tx_link.sv rmg_port_rx_link.sv rmg_port_rx_buffer.sv rmg_port_rsp.sv rmg_port.sv sync_request_miter.sv
wrong_reset: read_slang -G WRONG_RESET=1 --top sync_request_miter --single-unit rmg_sync.sv rmg_reset_sync.sv icg.sv rmg_clock_gate.sv rmg_port_crc.sv rmg_port_link_ctrl.sv rmg_port_tx_pack.sv rmg_port_tracker.sv rmg_port_tx_fifo.sv rmg_port_tx_link.sv rmg_port_rx_link.sv rmg_port_rx_buffer.sv rmg_port_rsp.sv rmg_port.sv sync_request_miter.sv
prep -top sync_request_miter
flatten
memory_map
# Free values in place of the held entries, the receive header fields, the credit count and the SYNC repeat timer
# give the port more behaviours than it has, so a pass holds for the port. The guards around them (SYNC outstanding,
# link up, INIT waiting) are kept.
cutpoint w:u_port.u_tracker.held w:u_port.u_rx_link.header w:u_port.u_rx_link.kind w:u_port.u_rx_link.sequence_number
cutpoint w:u_port.u_tx_link.credits w:u_port.u_tx_link.sync_timer
chformal -remove a:src=*rmg_*
setundef -zero -init
opt_clean

[files]
rtl/rmg_sync.sv
rtl/rmg_reset_sync.sv
formal/icg.sv
rtl/rmg_clock_gate.sv
rtl/rmg_port_crc.sv
rtl/rmg_port_link_ctrl.sv
rtl/rmg_port_tx_pack.sv
rtl/rmg_port_tracker.sv
rtl/rmg_port_tx_fifo.sv
rtl/rmg_port_tx_link.sv
rtl/rmg_port_rx_link.sv
rtl/rmg_port_rx_buffer.sv
rtl/rmg_port_rsp.sv
rtl/rmg_port.sv
formal/sync_request_miter.sv
