include = "signoff/pdaf_top.limits.toml"
design = "designs/pdaf_top.json"

[files]
synth = "build/flow/pdaf_top/1_synth.v"
odb = "build/flow/pdaf_top/6_final.odb"
gds = "build/flow/pdaf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdaf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdaf_top_shift.sdc"]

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
lib = { slow = "build/flow/pdaf_part/pdaf_part_slow.lib", typical = "build/flow/pdaf_part/pdaf_part_typ.lib", fast = "build/flow/pdaf_part/pdaf_part_fast.lib" }

# Every port is driven and loaded alike; the interface budgets are the
# specification's limits
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports: half the period outside in either mode, set by the project
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Interface budgets in shift, where the specification gives none: the
# functional delays, kept as absolute times on the 10 ns shift clock
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "lens_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "axil_phase"
modes = ["shift"]
output_ns = [0.0, 0.45]
