# Lappet-PDAF

Lappet-PDAF is the phase-detect autofocus tracking engine of a camera
processor. It takes phase-detect line pairs over AXI4-Stream, measures the
defocus of each of 512 AF windows by a 32-shift SAD search with parabolic
subpixel interpolation, sums it over a firmware zone weighted by confidence,
and runs a fixed-point position-velocity-acceleration Kalman filter that gives
the lens target for the next exposure. It is built on ASAP7 at 1.0 GHz as four
mirrored copies of one hardened correlation partition (`pdaf_part`) around a
crossbar spine (`pdaf_top`), with 24 SRAMs.

![Placed top level: four partitions around the spine, the notch at the south](doc/images/pdaf_top_placed.png)

**Status: not signed off.** Both levels are synthesized, floorplanned and
placed at 1.0 GHz, and the partition has a clock tree. Routing, GDS and the full sign-off run are
still open. The flow figures below come from commit `2009584` (the top) and
`87438ed` (the partition, whose RTL has not changed since), and the bench,
latency and mutant figures from commit `3338b07`, as runs/ records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner | 1.0 GHz | worst setup slack after placement (ideal clocks, estimated wires): partition +59.0 ps, top -3.6 ps; top at global route -23.9 ps | `part-place-3`, `top-place-3`, `top-route-2` in runs/ |
| Setup and hold with extracted parasitics, SS and FF, both modes | no negative slack | not run: no routed layout yet | open |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition utilization | 54% | 54%: core 159.3 um square from 7,385 um2 of scan cells and 6,340 um2 of SRAM | partition floorplan |
| North-south channel | 10 um at most | 6.12 um | top floorplan |
| SLVT share of cells | 35% at each level | partition 16.7%, spine 24.9% at synthesis | `synth_stat.txt` |
| Cells, partition | 48,000 ceiling | 50,650 (miss) | synthesis |
| Cells, spine | 32,000 ceiling | 41,884 (miss) | synthesis |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top | not run | open |
| Mutants caught | 85% of 30, 70% of 20 control | top 28 of 30 and 19 of 20; partition 30 of 30 and 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | top 96.9% lines, 96.1% branches; partition 99.1% and 99.0% | sign-off `coverage`, commit `8e39ddc` |
| Partition port budgets | one set for four copies | 35% of the period inside every port path; early sign-off run passes | doc/plan.rst, Budgets |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency and four-state benches, the partition flow through
global placement and scan stitching with the floorplan check, the top's
synthesis, and `signoff run --early` at both levels. It needs the installed
`signoff` command, ORFS at `$FLOW_HOME` with ASAP7 at `$PDK_ROOT`, Yosys,
OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest and numpy.

| Command | What it does |
|---|---|
| `make part-place` | partition: synthesis, floorplan and power grid, placement, scan, detailed placement |
| `make part-abstract` | partition LEF and timing views, one session per corner |
| `make top-place` | top: synthesis, floorplan with the four copies and the notch, placement |
| `make top-route-check` | global route of the placed top and the crossbar's track use at the centre line |
| `make part-cts`, `make part-grt` | partition clock tree with hold repair, and global route (detailed routing and GDS stages are written but not yet run) |
| `make latency` | lane-to-bank latency table and row times (build/latency/latency_table.txt) |
| `make vectors` | expected values in tests/cases from the reference model |

Build products go to `build/`. Stages rerun when the content of their inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAMs and of the clock-gate cell |
| `model/` | bit-exact Python reference model and its tests |
| `tb/` | top-level bench (`pdaf_tb.sv`) and unit benches (`tb/unit/`) |
| `tests/` | latency and four-state benches, vector generator, `cases/` |
| `flow/` | constraints by mode, synthesis settings and the Tcl stages |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, verification, design review |
| `runs/` | run table and records |

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL at
both levels, the top-level bench (eight runs, all passing on the RTL at both
levels), the latency table, mutants at both levels, the constraints with the
partition's port budgets, and placement of both levels at 1.0 GHz on the
designed floorplan.

Open:

- The partition's clock tree is built (`make part-cts`, run part-route-1),
  with hold repaired by delay cells that cost -37.9 ps of setup on the input
  ports. Its global route leaves 12 edges one track over at the pin zone, so
  detailed routing was not started. Gate-level simulation from random starts
  stops at an assertion in the writer's RTL before the reset has acted, and
  the partition's configuration still lacks its `[[inserted]]` scan entry,
  so equivalence fails on every register (both seen in a partial sign-off
  run on the clock-tree netlist).
- Routing, ECO, GDS and a full sign-off run at either level;
  flat timing with extracted parasitics; IR drop; DRC and LVS;
  gate-level simulation; the scan shift simulation; RTL freeze.
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- Two known limitations after an abandoned frame, given in doc/plan.rst,
  Frames and settings: the lanes can trail the writer by up to one row until
  the stream pauses, and a very short abandoned frame can make the previous
  frame's filter run use the next frame's settings.
- A mutant caught by the `resets` run (a lane carry not cleared at reset)
  depends on the reset landing in one window; a change of lane timing by more
  than about eight cycles could let it survive while the test still passes.
