include = "signoff/cimbalom_mud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cimbalom_mud/base/1_synth.v"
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
