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

![Routed partition (run part-route-3): strip banks on the north edge, history banks at the south, pins on the east edge's south half](doc/images/pdaf_part_routed.png)

![Routed top (run top-route-4): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status: not signed off.** The RTL is frozen at commit `311c122`. The
partition is routed with no violation, streamed to GDS and taken through a
full sign-off run (run signoff-part-1). Its verdict is FAIL on slack, data
and clock slew and IR drop, each listed in `signoff/pending`. The top is
placed again around the fixed outline, clocked, and routed with no
violation, and its final database and GDS were written from the route
stage's database without the ECO (run top-route-4). The ECO stage on the routed
partition did not finish, and no full sign-off run of the top has been made;
see "What is closed and what is open" below. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off.

The partition's figures come from runs part-route-3 and signoff-part-1 (RTL of
commit `311c122`, flow of commit `91691b3`), the top's from runs top-route-4
and flat-timing-1 (same commits), and the bench, latency and mutant figures from commit
`311c122`. The sign-off run of the partition judged the routed database of
the route stage, filled and streamed without the ECO.

**Since then (runs in `runs/`, commits up to `2cb7739`):** the partition's
ECO routed every net again with no violation (run part-eco-2: setup +2.5 ps,
hold +7.8 ps by the flow's own timing) and its second full sign-off run
finished (signoff-part-2: setup +2.4 ps, hold +7.8 ps recorded in
`runs/signoff.csv`; the verdict and the other checks' results were lost with
the machine's build folder). The top's first finished full sign-off run
(signoff-top-2, without the top's ECO) failed electrical, slack, lvs and
routing, each in `signoff/pending`; its drc and ir results are not known.
The top's ECO (run top-eco-1) repaired hold, slew and port buffers but its
incremental route did not converge, and is to route every net again. The
build folder was lost with the machine; a rebuild was started and is not
finished. CI (`.ci/run`) passed on commit `48efbc8` in 41 minutes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup -6.65 ps on 9 of 20,387 endpoints (input port paths with hold cells); flat across the hierarchy: -150.8 ps on 10 `scan_in` paths, the farthest-bank path +320.7 ps at its worst stage | `signoff-part-1`, `flat-timing-1` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +1.9 ps in both modes; flat: -59.2 ps on 563 endpoints (`scan_in` paths, and -23.1 ps on partition read data into the crossbar) | `signoff-part-1`, `flat-timing-1` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 38.4 ps (sign-off's limit 50 ps, passes) | `signoff-part-1` |
| Clock slew | 60 ps | partition: 74.0 ps at TT on 5 pins of one leaf (miss) | `signoff-part-1` |
| Data slew | 0.32 ns | partition: 0.369 ns on 115 pins at SS (miss) | `signoff-part-1` |
| Routing violations, DRC, LVS | none | partition: 0, 0 and clean; top: 0 router violations after nine iterations; DRC and LVS not run | `part-route-3`, `signoff-part-1`, `top-route-4` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.2% routed (sign-off counts 53.6%) | `make utilization`, `part-route-3` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` |
| SLVT share of cells | 35% at each level | partition 10.9% routed; spine 14.1% after global route | `make slvt-share` |
| Cells, partition | 48,000 ceiling | 52,065 at synthesis (miss) | `part-route-3` |
| Cells, spine | 32,000 ceiling | 41,387 at synthesis (miss) | `top-route-4` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top | partition VSS 0.511% (miss), VDD within; top not run | `signoff-part-1` |
| Power on the workload | \- | partition 46.9 mW | `signoff-part-1` |
| Mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 19 of 20; partition 100% and 95% | `mutants-3`, `signoff-part-1` |
| Coverage | 90% lines and branches | top 97.0% lines, 96.1% branches; partition 99.1% and 99.0% | sign-off `coverage`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4 on the routed database; top 20 of 20 on an earlier placed database | `make scan-flush`, `part-route-3`, `scan-flush-1` |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency and four-state benches, the partition flow through
global placement and scan stitching with the floorplan check and the scan
flush, the top's synthesis, and `signoff run --early` at both levels. It
needs the installed `signoff` command, ORFS at `$FLOW_HOME` with ASAP7 at
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest and numpy.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top, and runs the project's own checks: scan
flush, four-state run, flat timing, latency table, utilization and channel
width, SLVT share and IR split. It prints each step's result and the number
of failures.

| Command | What it does |
|---|---|
| `make part-place` | partition: synthesis, floorplan and power grid, placement, scan, detailed placement |
| `make part-abstract` | partition LEF and timing views from placement, for the top's synthesis and placement |
| `make part-views-grt` | partition views from the global route, with estimated wires, so that the top's clock tree can start early (not the signed-off views) |
| `make part-views` | partition clock tree, global and detailed routing, ECO, final database and GDS, and its views for the top, one session per corner |
| `make top-place` | top: synthesis, floorplan with the four copies and the notch, placement |
| `make top-gds` | top clock tree, routing, ECO, final database and the GDS with the four copies |
| `make scan-flush` | scan shift simulation through every chain at both levels |
| `make flat-timing`, `make utilization`, `make slvt-share`, `make ir-split` | the project's own measurements (doc/measurements.rst) |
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
| `tests/` | latency, four-state and scan flush benches, vector generator, `cases/` |
| `flow/` | constraints by mode, flow settings, the Tcl stages and `measure/` |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, verification, measurements, design review |
| `runs/` | run table and records |

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL at
both levels, frozen at `311c122`, the top-level bench (eight runs, all passing
on the RTL at both levels), the latency table, mutants and coverage in CI, the
constraints with the partition's port budgets, scan stitching and the scan
flush at both levels, the partition's fixed outline (172.632 um, 53.2% routed),
its detailed route without violation and its GDS, and the partition's first
full sign-off run, in which routing, DRC, LVS, equivalence, the RTL match,
gate-level simulation, power and the port-register skew pass. The top is
placed around the fixed outline and routed without violation, and its GDS is
assembled with the four copies.

Open:

- The top was routed with no violation (run top-route-4), but its ECO stage
  was not run and no full sign-off run of the top was made, so its DRC, LVS,
  timing and IR drop are not judged by sign-off. Its final database and GDS
  come from the route stage's database, through the final stage's scripts.
  Its clock tree was balanced to the partition's views from global routing:
  against the routed partition's views the partitions' registers sit 59 ps
  before the spine's mean at SS, so the top must be clocked again.
- Flat timing across the hierarchy (run flat-timing-1, in `signoff/pending`):
  setup -150.8 ps and hold -59.2 ps, most of it on `scan_in` port paths that
  the top's ECO is to repair, and -23.1 ps hold on the partitions' read data
  into the crossbar, from the 59 ps clock offset above.
- `make signoff` has not been run through from a clean checkout. Its
  rebuild of both levels takes more than five hours on this machine, judged
  from the stage times of runs part-route-3 and top-route-4.
- The partition's ECO stage: its first start extracted the wires in the
  session that then routed, which breaks the routed wires (now fixed by
  extracting in a session of its own); on the second start the router's
  first iteration left 2,412 violations after 113 new cells and its second
  iteration stalled, so it was stopped (run part-route-3). The partition
  sign-off therefore judged the route stage's database.
- Partition sign-off misses (run signoff-part-1, each in `signoff/pending`):
  setup -6.65 ps on 9 input port paths, data slew 0.369 ns against 0.32 ns
  on 115 pins, clock slew 74 ps against 60 ps on one leaf, and VSS drop
  0.511% against 0.5%.
- Cell counts above the specification's ceilings at both levels, listed in
  `signoff/pending`.
- A history bank counts 2.819 mW in power and IR drop against the
  specification's 1 mW (doc/plan.rst, Power).
- Two known limitations after an abandoned frame, given in doc/plan.rst,
  Frames and settings.
- A mutant caught by the `resets` run (a lane carry not cleared at reset)
  depends on the reset landing in one window; a change of lane timing by more
  than about eight cycles could let it survive while the test still passes.
