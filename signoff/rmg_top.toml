include = ["signoff/rmg_top.limits.toml", "signoff/rmg_top.sources.toml"]
design = "design.json"
# The whole hierarchy, about 255,000 cells, takes each tool several times a block's time.
patience = 3

[files]
synth = "build/rmg_top/1_synth.v"
odb = "build/rmg_top/final.odb"
gds = "build/rmg_top/final.gds"

# Scan ports, in both modes, take the AXI4 budget. In shift mode every interface keeps its functional budget,
# counted from the mean clock arrival.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lnk*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# The skew schedule clocks the tag allocator and the retire pointer 100 ps behind the registers' mean, because
# ARVALID and RREADY arrive 400 ps into the cycle (signoff/skew_schedule.toml gives each group's reason).
[[timing.offset]]
name = ["alloc_tag*_reg", "alloc_ready_reg", "u_rob.alloc_pointer*_reg", "u_rob.retire_pointer*_reg"]
reason = "skew schedule: ARVALID and RREADY arrive 400 ps into the cycle, so the registers that they step lag the mean by 100 ps"

[[mode]]
name = "func"
sdc = ["constraints/rmg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmg_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "rmg_port"
lef = "build/rmg_port/views_final/rmg_port.lef"
gds = "build/rmg_port/final.gds"
lib = { slow = "build/rmg_port/views_final/rmg_port_SS.lib", typical = "build/rmg_port/views_final/rmg_port_TT.lib", fast = "build/rmg_port/views_final/rmg_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

# Inputs that the interface leaves unread and outputs that the register map holds at zero (interface document,
# Register port and Accepted bursts)
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]"]
reason = "the interface ignores register address bits 1:0 and AXI address bits 3:0 (16-byte beats)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the register map has a writable field above bit 27"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "no register of the register map sets bit 29 or 31: the ID value 0x524D4701 has them clear and every other field ends at bit 27"

# clock-domain crossings at the partitions' pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1_reg"]
reason = "the asynchronous core reset pin meets its two-flop reset synchronizer"

# The check's reset scheme wants a flip-flop at the end, and this crossing ends at a partition's pin; its
# synchronizer is inside the partition, whose own sign-off judges it as a reset crossing.
[[crossing]]
scheme = "other"
from = ["rst_lnk*_n"]
to = ["u_port*.rst_lnk_n"]
reason = "each link reset pin goes straight to its partition, where it meets the partition's two-flop link reset synchronizer, judged by the partition's own sign-off"

[[crossing]]
scheme = "static"
from = ["cfg_timeout[*]_reg"]
to = ["u_port*.cfg_timeout"]
reason = "TIMEOUT is written by the register port only while the links are down or idle, as the interface states; the partition lists the same crossing at its link-side registers"
