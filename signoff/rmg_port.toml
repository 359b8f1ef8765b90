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
