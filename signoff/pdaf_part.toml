include = "signoff/pdaf_part.limits.toml"
design = "designs/pdaf_part.json"

[files]
synth = "build/flow/pdaf_part/1_synth.v"
odb = "build/flow/pdaf_part/6_final.odb"
gds = "build/flow/pdaf_part/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
