include = "signoff/pdaf_top.limits.toml"
design = "designs/pdaf_top.json"

# The partition's views: from placement for the early checks, and from the
# routed partition (-D part_views=build/flow/pdaf_part/views) for sign-off
[vars]
part_views = "build/flow/pdaf_part"
# The folders of the top's and the partition's layouts, so that a database
# kept aside can be judged too (-D top_build=... -D part_build=...)
top_build = "build/flow/pdaf_top"
part_build = "build/flow/pdaf_part"

[files]
synth = "build/flow/pdaf_top/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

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
lef = "$part_views/pdaf_part.lef"
gds = "$part_build/6_final.gds"
lib = { slow = "$part_views/pdaf_part_slow.lib", typical = "$part_views/pdaf_part_typ.lib", fast = "$part_views/pdaf_part_fast.lib" }

# The spine's own chains are stitched after placement on bits 3 to 0. Bits
# 19 to 4 run to the partitions as in the RTL and stay compared.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the scan step swaps every spine flop but the reset synchronizer stages to SDFH, stitches four chains from scan_in[3:0] to scan_out[3:0] and ties the clock gates' test pins to scan_en after placement"

# Fixed AXI4-Lite response and word addressing
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite transfer responds OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words at byte addresses, so the two low address bits select nothing"

# Reset pins, each into its own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_q"]
reason = "the core reset pin is asynchronous and enters its reset_sync, which asserts at once and releases on core_clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.sync_q"]
reason = "the register reset pin is asynchronous and enters its reset_sync, which asserts at once and releases on core_clk"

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

# Supply feed points on the M9 straps under each bump pad, with one bump of
# each rail every 50 um. The top's power grid step writes this list, so copy
# it again when the die or the grid changes (this copy is of the 405.258 x
# 351.384 um die, whose notch holds no bump: sign-off run signoff-top-1 found
# an older copy's VDD point at 217.5, 12.5 um on no strap).
[power.sources]
VDD = [
  ["M9", 17.500, 12.500], ["M9", 7.500, 12.500], ["M9", 17.500, 62.500], ["M9", 7.500, 62.500],
  ["M9", 17.500, 112.500], ["M9", 7.500, 112.500], ["M9", 17.500, 162.500], ["M9", 7.500, 162.500],
  ["M9", 17.500, 212.500], ["M9", 7.500, 212.500], ["M9", 17.500, 262.500], ["M9", 7.500, 262.500],
  ["M9", 17.500, 312.500], ["M9", 7.500, 312.500], ["M9", 67.500, 12.500], ["M9", 57.500, 12.500],
  ["M9", 67.500, 62.500], ["M9", 57.500, 62.500], ["M9", 67.500, 112.500], ["M9", 57.500, 112.500],
  ["M9", 67.500, 162.500], ["M9", 57.500, 162.500], ["M9", 67.500, 212.500], ["M9", 57.500, 212.500],
  ["M9", 67.500, 262.500], ["M9", 57.500, 262.500], ["M9", 67.500, 312.500], ["M9", 57.500, 312.500],
  ["M9", 117.500, 12.500], ["M9", 107.500, 12.500], ["M9", 117.500, 62.500], ["M9", 107.500, 62.500],
  ["M9", 117.500, 112.500], ["M9", 107.500, 112.500], ["M9", 117.500, 162.500], ["M9", 107.500, 162.500],
  ["M9", 117.500, 212.500], ["M9", 107.500, 212.500], ["M9", 117.500, 262.500], ["M9", 107.500, 262.500],
  ["M9", 117.500, 312.500], ["M9", 107.500, 312.500], ["M9", 167.500, 12.500], ["M9", 157.500, 12.500],
  ["M9", 167.500, 62.500], ["M9", 157.500, 62.500], ["M9", 167.500, 112.500], ["M9", 157.500, 112.500],
  ["M9", 167.500, 162.500], ["M9", 157.500, 162.500], ["M9", 167.500, 212.500], ["M9", 157.500, 212.500],
  ["M9", 167.500, 262.500], ["M9", 157.500, 262.500], ["M9", 167.500, 312.500], ["M9", 157.500, 312.500],
  ["M9", 217.500, 62.500], ["M9", 207.500, 62.500], ["M9", 217.500, 112.500], ["M9", 207.500, 112.500],
  ["M9", 217.500, 162.500], ["M9", 207.500, 162.500], ["M9", 217.500, 212.500], ["M9", 207.500, 212.500],
  ["M9", 217.500, 262.500], ["M9", 207.500, 262.500], ["M9", 217.500, 312.500], ["M9", 207.500, 312.500],
  ["M9", 267.500, 12.500], ["M9", 257.500, 12.500], ["M9", 267.500, 62.500], ["M9", 257.500, 62.500],
  ["M9", 267.500, 112.500], ["M9", 257.500, 112.500], ["M9", 267.500, 162.500], ["M9", 257.500, 162.500],
  ["M9", 267.500, 212.500], ["M9", 257.500, 212.500], ["M9", 267.500, 262.500], ["M9", 257.500, 262.500],
  ["M9", 267.500, 312.500], ["M9", 257.500, 312.500], ["M9", 317.500, 12.500], ["M9", 307.500, 12.500],
  ["M9", 317.500, 62.500], ["M9", 307.500, 62.500], ["M9", 317.500, 112.500], ["M9", 307.500, 112.500],
  ["M9", 317.500, 162.500], ["M9", 307.500, 162.500], ["M9", 317.500, 212.500], ["M9", 307.500, 212.500],
  ["M9", 317.500, 262.500], ["M9", 307.500, 262.500], ["M9", 317.500, 312.500], ["M9", 307.500, 312.500],
  ["M9", 367.500, 12.500], ["M9", 357.500, 12.500], ["M9", 367.500, 62.500], ["M9", 357.500, 62.500],
  ["M9", 367.500, 112.500], ["M9", 357.500, 112.500], ["M9", 367.500, 162.500], ["M9", 357.500, 162.500],
  ["M9", 367.500, 212.500], ["M9", 357.500, 212.500], ["M9", 367.500, 262.500], ["M9", 357.500, 262.500],
  ["M9", 367.500, 312.500], ["M9", 357.500, 312.500],
]
VSS = [
  ["M9", 42.500, 37.500], ["M9", 32.500, 37.500], ["M9", 42.500, 87.500], ["M9", 32.500, 87.500],
  ["M9", 42.500, 137.500], ["M9", 32.500, 137.500], ["M9", 42.500, 187.500], ["M9", 32.500, 187.500],
  ["M9", 42.500, 237.500], ["M9", 32.500, 237.500], ["M9", 42.500, 287.500], ["M9", 32.500, 287.500],
  ["M9", 42.500, 337.500], ["M9", 32.500, 337.500], ["M9", 92.500, 37.500], ["M9", 82.500, 37.500],
  ["M9", 92.500, 87.500], ["M9", 82.500, 87.500], ["M9", 92.500, 137.500], ["M9", 82.500, 137.500],
  ["M9", 92.500, 187.500], ["M9", 82.500, 187.500], ["M9", 92.500, 237.500], ["M9", 82.500, 237.500],
  ["M9", 92.500, 287.500], ["M9", 82.500, 287.500], ["M9", 92.500, 337.500], ["M9", 82.500, 337.500],
  ["M9", 142.500, 37.500], ["M9", 132.500, 37.500], ["M9", 142.500, 87.500], ["M9", 132.500, 87.500],
  ["M9", 142.500, 137.500], ["M9", 132.500, 137.500], ["M9", 142.500, 187.500], ["M9", 132.500, 187.500],
  ["M9", 142.500, 237.500], ["M9", 132.500, 237.500], ["M9", 142.500, 287.500], ["M9", 132.500, 287.500],
  ["M9", 142.500, 337.500], ["M9", 132.500, 337.500], ["M9", 182.500, 37.500], ["M9", 192.500, 87.500],
  ["M9", 182.500, 87.500], ["M9", 192.500, 137.500], ["M9", 182.500, 137.500], ["M9", 192.500, 187.500],
  ["M9", 182.500, 187.500], ["M9", 192.500, 237.500], ["M9", 182.500, 237.500], ["M9", 192.500, 287.500],
  ["M9", 182.500, 287.500], ["M9", 192.500, 337.500], ["M9", 182.500, 337.500], ["M9", 242.500, 37.500],
  ["M9", 232.500, 37.500], ["M9", 242.500, 87.500], ["M9", 232.500, 87.500], ["M9", 242.500, 137.500],
  ["M9", 232.500, 137.500], ["M9", 242.500, 187.500], ["M9", 232.500, 187.500], ["M9", 242.500, 237.500],
  ["M9", 232.500, 237.500], ["M9", 242.500, 287.500], ["M9", 232.500, 287.500], ["M9", 242.500, 337.500],
  ["M9", 232.500, 337.500], ["M9", 292.500, 37.500], ["M9", 282.500, 37.500], ["M9", 292.500, 87.500],
  ["M9", 282.500, 87.500], ["M9", 292.500, 137.500], ["M9", 282.500, 137.500], ["M9", 292.500, 187.500],
  ["M9", 282.500, 187.500], ["M9", 292.500, 237.500], ["M9", 282.500, 237.500], ["M9", 292.500, 287.500],
  ["M9", 282.500, 287.500], ["M9", 292.500, 337.500], ["M9", 282.500, 337.500], ["M9", 342.500, 37.500],
  ["M9", 332.500, 37.500], ["M9", 342.500, 87.500], ["M9", 332.500, 87.500], ["M9", 342.500, 137.500],
  ["M9", 332.500, 137.500], ["M9", 342.500, 187.500], ["M9", 332.500, 187.500], ["M9", 342.500, 237.500],
  ["M9", 332.500, 237.500], ["M9", 342.500, 287.500], ["M9", 332.500, 287.500], ["M9", 342.500, 337.500],
  ["M9", 332.500, 337.500], ["M9", 392.500, 37.500], ["M9", 382.500, 37.500], ["M9", 392.500, 87.500],
  ["M9", 382.500, 87.500], ["M9", 392.500, 137.500], ["M9", 382.500, 137.500], ["M9", 392.500, 187.500],
  ["M9", 382.500, 187.500], ["M9", 392.500, 237.500], ["M9", 382.500, 237.500], ["M9", 392.500, 287.500],
  ["M9", 382.500, 287.500], ["M9", 392.500, 337.500], ["M9", 382.500, 337.500],
]
