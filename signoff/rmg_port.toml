include = "signoff/rmg_port.limits.toml"
design = "designs/rmg_port.json"

[files]
synth = "build/rmg_port/1_synth.v"
odb = "build/rmg_port/final.odb"
gds = "build/rmg_port/final.gds"

# Budgets of the partition's core-side pins, split with the top: the top launches req_* and rsp_ready from
# registers beside the partition and takes rsp_*, req_ready and stat_* into registers, so the partition gets
# 200 ps of input delay and 150 ps of output delay from the mean clock arrival.
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.20]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.15]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.15]

# In shift mode the PHY pins keep their functional budget, counted from the mean clock arrival like the rest.
[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[mode]]
name = "func"
sdc = ["constraints/rmg_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmg_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in_core*", "scan_out_core*", "scan_in_lnk*", "scan_out_lnk*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["down_request_reg", "link_up_reg", "sync_done_reg", "sync_request_reg", "u_link_ctrl.core_up_echo_reg", "u_link_ctrl.g_count_sync[*].u_crc.data_in_reg", "u_link_ctrl.g_count_sync[*].u_stale.data_in_reg", "u_rx_buffer.g_toggle_sync[*].u_sync.data_in_reg", "u_tx_fifo.g_pointer_sync[*].u_read.data_in_reg", "u_tx_fifo.g_pointer_sync[*].u_write.data_in_reg"]
reason = "levels, toggles, Gray-coded event counts and Gray FIFO pointers, each through a two-flop rmg_sync"

[[crossing]]
scheme = "reset"
from = ["rst_lnk_n"]
to = ["u_link_ctrl.u_link_reset_sync.stage1_reg"]
reason = "the asynchronous link reset pin meets its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_link_ctrl.core_hold_n_reg", "u_link_ctrl.link_hold_n_reg", "u_link_ctrl.link_pin_rst_n_reg"]
reason = "a reset of either domain is carried into the other side of every crossing through a synchronizer"

[[crossing]]
scheme = "static"
from = ["cfg_timeout"]
to = ["u_tx_link.timeout[*]_reg"]
reason = "TIMEOUT is written by the register port only while the links are down or idle, as the interface states"

[[crossing]]
scheme = "qualified"
from = ["status_error[*]_reg", "status_gen[*]_reg", "u_rx_buffer.g_slot[*].stored[*]_reg"]
reason = "an entry's status and data are held on the link side until the core side frees the entry, and are read only after the entry's completion toggle has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_slot[*].stored[*]_reg"]
reason = "FIFO words are written before the Gray write pointer that covers them crosses to the link side"
