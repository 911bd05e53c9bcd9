include = "signoff/pdaf_part.limits.toml"
design = "designs/pdaf_part.json"

# The flow's folder, which a trial of an older layout can replace
[vars]
part_build = "build/flow/pdaf_part"

[files]
synth = "$part_build/1_synth.v"
odb = "$part_build/6_final.odb"
gds = "$part_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdaf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdaf_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Scan is stitched after placement, so the netlist is compared with the
# RTL and the synthesised netlist in functional mode only
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan step swaps every flop to SDFH, stitches four chains from scan_in to scan_out and ties the clock gates' test pins to scan_en after placement"

# Port budgets: one set for all four copies. Every port is registered at the
# edge and the partition keeps 35% of the period on each port path, so the
# outside delay is 65% in either mode, counted from the mean clock arrival.
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Strip bank power, added to the 2.819 mW that the macro's Liberty gives at
# 1.0 GHz, makes the specification's 4 mW. The history bank's Liberty figure
# is already above its 1 mW, so it takes nothing.
[power.macro_mw]
fakeram_256x128 = 1.181

# The top bench cannot see a second answer to a held history request, since
# the spine has dropped its request by then; this bench drives the
# partition's history ports alone (the survivor u_history.answered_tag_q
# inverted, run signoff-part-4)
[[extra_bench]]
top = "pdaf_part_history_tb"
files = ["tb/pdaf_part_history_tb.sv"]
plusargs = ["+test=history_handshake"]
