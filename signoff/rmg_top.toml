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
