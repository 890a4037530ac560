include = "signoff/cimbalom_mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cimbalom_mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cimbalom_mud/base/6_final.odb"
gds = "build/flow/results/asap7/cimbalom_mud/base/6_final.gds"

# SRAM models in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

# MODES
# The flow SDC leaves scan_en and test_mode free; SIGNOFF_MODE adds the case
# analysis of each mode.
[[mode]]
name = "func"
sdc = ["flow/cimbalom_mud.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cimbalom_mud.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"
