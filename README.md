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

![Routed partition (run make-signoff-12): strip banks on the north edge, history banks at the south, pins on the east edge's south half](doc/images/pdaf_part_routed.png)

![Routed top (run make-signoff-14; run make-signoff-15 changed threshold flavours only): the spine between the four copies, the notch at the south](doc/images/pdaf_top_routed.png)

**Status: both levels are signed off at commit `bda726d` (SIGNOFF PASS).**
The partition passes in run signoff-part-16 and the top, whose `levels`
check reads the partition's report, in run signoff-top-19; flat timing
across the hierarchy and the IR split pass too (runs make-signoff-13 and
make-signoff-15, in one clone: the partition's database is that of run
make-signoff-12, built from the same partition inputs). The top's hold
margin is thin (+3.3 ps at FF), and the cell counts stay above the
specification's ceilings at both levels (pending rows; see "What is closed
and what is open"). The commits after `bda726d` change tests and documents,
not the RTL, the constraints or the flow; sign-off has not been run on them.

The RTL was frozen at commit `311c122` and changed four times since, each
for a failing test or a sign-off report (doc/plan.rst, RTL changes after the
freeze). Two timing exceptions join the top's functional constraints, each
with a proof or a bench assertion that is seen to fail on a bad input
(doc/plan.rst, Constraints after the freeze): a two-cycle setup multicycle
from `scan_in` into `core_clk` registers, and no setup check from the
register file's reset registers to the handshake outputs that they hold
low.

- Partition (run signoff-part-16): SIGNOFF PASS, 26 checks pass; setup
  +17.48 ps at SS, hold +6.19 ps at FF, shift setup +830.5 ps, port
  registers within 35.4 ps of the mean at SS, VDD drop 0.257%, 43.4 mW.
- Top (run signoff-top-19): SIGNOFF PASS, 28 checks pass; setup +6.99 ps at
  SS, hold +3.26 ps at FF and +20.5 ps at SS, shift setup +1,648 ps, clock
  slew 31.6 ps at TT, IR drop 1.583%, 188.9 mW.
- Flat timing across the hierarchy (run flat-timing-13): setup +7.0 ps at
  SS and hold +3.3 ps at FF, +82.3 ps and +3.3 ps in shift; the
  farthest-bank paths +348.9 ps setup and +10.3 ps hold at their worst
  stage. IR split: VDD 1.796%, VSS 1.818% in all.

Sign-off is the installed `signoff` command, which the project needs and
does not contain. Only its SIGNOFF PASS counts as signed off.

The figures in the table below come from runs make-signoff-13 and
make-signoff-15 (sign-off runs signoff-part-16 and signoff-top-19, flat
timing run flat-timing-13, and the steps' logs), unless a row names
another run; the latency figures come from `make latency`, unchanged since
commit `311c122`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS corner, with extracted parasitics | 1.0 GHz, no negative slack | partition: setup +17.48 ps in func, +830.5 ps in shift; top alone: +6.99 ps in func, +1,648 ps in shift; flat across the hierarchy: +7.0 ps, +82.3 ps in shift, the farthest-bank paths +348.9 ps at their worst stage | `signoff-part-16`, `signoff-top-19`, `flat-timing-13` |
| Hold, FF corner, with extracted parasitics | no negative slack | partition: +6.19 ps in both modes; top alone: +3.26 ps at FF, +20.5 ps at SS; flat at FF: +3.3 ps, the farthest-bank paths +10.3 ps | `signoff-part-16`, `signoff-top-19`, `flat-timing-13` |
| Port registers at the mean clock arrival | 5% or 30 ps | partition: within 35.4 ps at SS (sign-off's limit 50 ps); top: within 17.8 ps at SS, 14.5 ps at TT, 12.9 ps at FF | `signoff-part-16`, `signoff-top-19` |
| Clock slew | 60 ps | partition: 48.2 ps at TT; top 31.6 ps at TT | `signoff-part-16`, `signoff-top-19` |
| Data slew | 0.32 ns | partition: 0.2795 ns at SS, 0.2785 ns at FF; top 0.2896 ns at SS, 0.2621 ns at FF | `signoff-part-16`, `signoff-top-19` |
| Routing violations, DRC, LVS | none | partition: 0, 0 on 65 of 324 windows, clean; top: 0, 0 on 296 of 1,476 windows, clean (metal traced to the pins; ASAP7 has no LVS deck) | `signoff-part-16`, `signoff-top-19` |
| Read latency, lane to bank | 15 cycles or fewer, one count for all 64 | 12 cycles in all 64 entries, writer idle and running | `make latency` |
| Row completion after its last line pair | 2,048 cycles | 1,517 cycles (about 100 cycles more after an abandoned frame, an open miss) | `make latency` |
| Frame loop, last beat to lens target | 4,096 cycles | 1,775 cycles (`bench_frame_cycles`) | bench `workload` |
| Stream stalls at full rate | 0 | 0 (`bench_stream_stall_cycles`) | bench `workload` |
| Partition outline and utilization | 54% | 172.632 um square (fixed), 53.3% routed | `make utilization` in `make-signoff-15` |
| Die and notch | plan | 405.258 x 351.384 um, notch 30.000 x 60.210 um | `make utilization` in `make-signoff-15` |
| North-south channel | 10 um at most | 6.120 um | `make utilization` in `make-signoff-15` |
| SLVT share of cells | 35% at each level | partition 10.8%, spine 12.4%, both routed | `make slvt-share` in `make-signoff-15` |
| Cells, partition | 48,000 ceiling | 52,069 at synthesis (miss) | `signoff-part-16` |
| Cells, spine | 32,000 ceiling | 40,907 at synthesis (miss) | `signoff-top-19` |
| Crossbar tracks at the die's centre line | about 70% of M5 and M7 | M5 53.7%, M7 36.5%, no overflow (earlier placement) | `top-route-2` |
| Static IR drop | 0.5% partition, 2.5% top, 3% in all | partition VSS 0.235%, VDD 0.257%; top VSS 1.583%, VDD 1.539%; in all 1.818% and 1.796% | `signoff-part-16`, `signoff-top-19`, `make ir-split` in `make-signoff-15` |
| Power on the workload | \- | partition 43.4 mW; top 188.9 mW | `signoff-part-16`, `signoff-top-19` |
| SRAM power on the workload | 4 mW a strip bank, 1 mW a history bank | strip banks 4.006 mW each; history banks 0.997 and 1.004 mW | `make bank-power` in `make-signoff-13` |
| Mutants caught | 85% of 30, 70% of 20 control | partition 30 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (survivors 5, 34 and 104) | `signoff-part-16`, `signoff-top-19` |
| Coverage | 90% lines and branches | top 97.7% lines, 96.8% branches; partition 99.1% and 99.0% | `signoff-top-19`, `signoff-part-16`, in CI |
| Scan chains flushed | every chain, both levels | partition 4 of 4, top 20 of 20, on the final databases | `make scan-flush` in `make-signoff-15` |

## Building and testing

The test command, which CI runs, is

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the latency, four-state, core reset pulse and power-up
state benches (the reset pulse bench with one bad case, the power-up bench
with three), the
register probe bench (tests/probe, with its three bad cases), the partition
flow through
global placement and scan stitching with the floorplan check and the scan
flush, the top's synthesis, and `signoff run --early` at both levels. It
needs the installed `signoff` command, ORFS at `$FLOW_HOME` with ASAP7 at
`$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with
pytest and numpy.

`make signoff` rebuilds both levels to GDS, checks that the top's feed
points in `signoff/pdaf_top.toml` are those that its grid step wrote
(`flow/power_sources.py`), runs `signoff run` on the
partition and then on the top, writes the top's hand-off views, and runs
the project's own checks: scan flush, four-state run, flat timing, latency
table, utilization and channel width, SLVT share, IR split, SRAM power and
the scan input proof. Steps run side by side where they allow
(`scripts/run_steps.py`: the partition's sign-off beside the top's build,
within 15 cores), each into its own log under `build/steps/`. It prints each
step's result and the number of failures; a step whose inputs failed counts
as failed. From a clean checkout it takes about five and a half hours
(partition about 100 minutes with its second ECO pass, its sign-off 22
minutes beside the top's build, top about 160 minutes, top sign-off about
40 minutes; runs make-signoff-11 and make-signoff-12), with a peak of about
25 GB in the top's routes. `make signoff RECORD=1` writes the sign-off
figures to runs/signoff.csv.

| Command | What it does |
|---|---|
| `make part-place` | partition: synthesis, floorplan and power grid, placement, scan, detailed placement |
| `make part-abstract` | partition LEF and timing views from placement, for the top's synthesis and placement |
| `make part-views-grt` | partition views from the global route, with estimated wires, so that the top's clock tree can start early (not the signed-off views) |
| `make part-views` | partition clock tree, global and detailed routing, ECO, final database and GDS, and its views for the top, one session per corner |
| `make top-place` | top: synthesis, floorplan with the four copies and the notch, placement |
| `make top-gds` | top clock tree, routing, ECO, final database and the GDS with the four copies |
| `make top-views` | the top's hand-off LEF abstract and timing models at SS, TT and FF (build/flow/pdaf_top/views/) |
| `make scan-flush` | scan shift simulation through every chain at both levels |
| `make flat-timing`, `make utilization`, `make slvt-share`, `make ir-split` | the project's own measurements (doc/measurements.rst) |
| `make latency` | lane-to-bank latency table and row times (build/latency/latency_table.txt) |
| `make reset-pulse` | core reset pulses in mid-traffic, judged at the ports |
| `make powerup` | the top bench's eleven tests from four power-up states, with the checks behind the handshake exception |
| `make scan-in-proof` | the proof behind the scan input exception, on the routed netlists |
| `make vectors` | expected values in tests/cases from the reference model |

Build products go to `build/`. Stages rerun when the content of their inputs
changes.

The hand-off views of the block are in `build/flow/pdaf_top/` after `make
signoff`: `6_final.gds` (with the four partition copies merged),
`views/pdaf_top.lef`, `views/pdaf_top_{slow,typ,fast}.lib`, the netlist
`6_final.v`, the extracted wires `6_final.spef` and the constraints in
`flow/constraints/`. Each timing model is written in a session of its own
corner. The models time the AXI4-Lite ports against `core_clk`, since a
timing model has no arcs for a clock created inside the block: at the chip,
constrain them on the `core_clk` edges that `axil_phase` marks. The LEF's
outline is the full rectangle, since ASAP7's technology LEF has no overlap
layer, and the notch is left free of obstructions on every layer.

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

Closed:

- The specification and the interface, with `s_axis_tready`'s holds after
  a short line, `CTRL`'s reset value and every outcome where requests meet.
- The reference model and the RTL at both levels, frozen at `311c122` and
  changed four times since, each for a failing test or a sign-off report
  (doc/plan.rst, RTL changes after the freeze).
- The top-level bench (eleven runs, also played from four power-up states
  each and on both levels' netlists in sign-off's gate simulation), the
  partition's history handshake bench, the register probe, the core reset
  pulse test and the latency table; mutants and coverage in CI.
- The constraints: the partition's port budgets, `scan_en` timed in shift
  at both levels, and two exceptions, each with its proof.
- Scan stitching and the scan flush at both levels.
- The partition's fixed outline, its layout to GDS with two ECO passes, and
  its timing views, one session a corner, written without the port driver.
- The top's layout to GDS with the four copies, and its hand-off LEF and
  timing models (`make top-views`).
- SIGNOFF PASS at both levels, with flat timing and the IR split, at
  commit `bda726d` (runs make-signoff-13 and make-signoff-15).

Open:

- Thin margins: the top's hold is +3.26 ps at FF (the scan hop
  `u_kalman/regs_q[93]` to `regs_q[65]`) and its setup +6.99 ps at SS
  (`u_kalman/product_q[4]` to `regs_q[211]`), the same in flat timing
  (run make-signoff-15); the final stage aims at 3 ps of hold at FF and
  5 ps of setup at SS. A rebuild that moves them can miss.
- The top's tree stage builds leaves that reach far, since the tree builder
  estimates clock wires on M5 while the router lays leaves on M2 to M4; the
  ECO splits such leaves (flow/scripts/clock_leaves.tcl) and the final stage
  reports clock slew at TT.
- The top's ECO repairs hold at FF without seeing SS, and routes every net
  again once it adds a cell (about 70 minutes at twelve threads); the final
  stage's threshold swaps mend the setup and FF hold misses that this
  leaves, with no wire changed (run make-signoff-15: setup at SS -0.5 to
  +7.0 ps by eight swaps to faster twins, hold at FF -0.7 to +3.3 ps by
  three swaps to slower twins). Routing only the changed cells'
  nets was tried and stopped (run eco-test).
- The signed-off databases were built in one clone whose stages were up to
  date by their content, over runs make-signoff-12 to make-signoff-15; the
  last build from a clean checkout was run make-signoff-11. Since the flow
  does not repeat bit for bit (below), a clean rebuild may move the thin
  margins above.
- The flow does not repeat bit for bit: `optimize_mirroring` after the
  partition's tree gave three distinct databases in four runs on one input
  (runs/repeat-1.rst), so a rebuilt database's sign-off figures move.
- Cell counts above the specification's ceilings at both levels (52,069
  against 48,000, 40,907 against 32,000), listed in `signoff/pending`.
- After an abandoned frame the lanes can trail the writer by up to one row,
  so a row can complete about 100 cycles past the specification's 2,048
  (doc/plan.rst, Frames and settings). No bench run measures that case.
- Mutants 5, 34 and 104 of the top's draw change no port in any bench run
  and survive sign-off's mutant check (doc/verification.rst, Register
  probe). The register probe, which sign-off does not count, catches a
  scratch copy of each; CI runs the copies of 34 and 104.
- The register file follows the stream's line position by the line
  writer's rules (18 flip-flops in `axil_regs`), so a change to one must be
  made in the other. The writer's `row_frame`, `frame_abandon` and
  `abandon_frame` outputs are left unconnected in `pdaf_top` (three
  Verilator PINCONNECTEMPTY warnings); synthesis removes their registers.
- The partition's timing views carry no arcs for `scan_en`, so the top's
  sign-off does not time `scan_en` into the four copies; the partition's
  own sign-off and flat timing do.
- The checks behind the handshake exception (tests/powerup) read RTL
  signals and run on the RTL alone, not on the netlists.
- The bench's `resets` run plays the same scene in every frame, so it does
  not see a lost first beat after a reset; the core reset pulse test does.
  A mutant that it catches (a lane carry not cleared at reset) depends on
  the reset landing in one window.
- No test reads `LENS_LAST` or `ZONE_LAST` while the filter runs, where
  the reference model leaves both undecided; a fault that shows only there
  would pass (doc/verification.rst, Core reset pulses).
- The reads of `LENS_LAST` and `ZONE_LAST` around the core reset in the
  bench's `resets` run were added after the signed-off runs: CI plays them
  on the RTL, but sign-off's gate simulation has not played them on the
  netlists.
- The history handshake bench counts for sign-off's mutant and coverage
  checks but not at a release, where the top bench alone binds.
- DRC is judged on sign-off's draw of windows (296 of 1,476 at the top, 65
  of 324 in the partition); the rest of the die is not checked.
- A plain `make signoff` after a rebuild that moves the recorded figures
  fails its `record` check until `make signoff RECORD=1` has written them
  and they are committed.

CI: a dry run of `.ci/run` in a clean clone of commit `c157ac6` (empty
HOME; only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set) passed all 27
steps in 25 minutes on 2026-12-26; the later commits change documents
only. Earlier dry runs are listed in runs/ci-dry-runs.rst.
