include = "signoff/coquina_bse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/coquina_bse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/coquina_bse/base/6_final.odb"
gds = "build/flow/results/asap7/coquina_bse/base/6_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
