include = "signoff/pdaf_top.limits.toml"
design = "designs/pdaf_top.json"

[files]
synth = "build/flow/pdaf_top/1_synth.v"
odb = "build/flow/pdaf_top/6_final.odb"
gds = "build/flow/pdaf_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "pdaf_part"
lef = "build/flow/pdaf_part/pdaf_part.lef"
gds = "build/flow/pdaf_part/6_final.gds"
lib = { slow = "build/flow/pdaf_part/pdaf_part_WC.lib", fast = "build/flow/pdaf_part/pdaf_part_BC.lib" }
