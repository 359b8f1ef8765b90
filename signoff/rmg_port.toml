include = "signoff/rmg_port.limits.toml"
design = "designs/rmg_port.json"

[files]
synth = "build/rmg_port/1_synth.v"
odb = "build/rmg_port/final.odb"
gds = "build/rmg_port/final.gds"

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
