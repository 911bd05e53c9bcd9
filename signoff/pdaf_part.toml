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

# Bank power, added to the macro's Liberty figure on the workload, makes the
# specification's 4 mW a strip bank and 1 mW a history bank (doc/plan.rst,
# Power). A strip bank is clocked every cycle: 2.690 mW of clock and
# 0.129 mW of leakage at 1.0 GHz, 2.819 mW. A history bank is clocked
# through its clock gate only when enabled, 256 and 512 cycles of the
# workload's 100,145 in banks 0 and 1 (an RTL run of +test=workload):
# 2 x 1.345 pJ an enabled cycle gives 0.007 and 0.014 mW, with leakage
# 0.136 and 0.143 mW. The history figure tops up their mean to 1 mW.
[power.macro_mw]
fakeram_256x128 = 1.181
fakeram7_128x64 = 0.861

# The top bench cannot see a second answer to a held history request, since
# the spine has dropped its request by then; this bench drives the
# partition's history ports alone (the survivor u_history.answered_tag_q
# inverted, run signoff-part-4)
[[extra_bench]]
top = "pdaf_part_history_tb"
files = ["tb/pdaf_part_history_tb.sv"]
plusargs = ["+test=history_handshake"]
