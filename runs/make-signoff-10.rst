Make signoff 10: the gated history banks from a clean checkout
==============================================================

``make signoff RECORD=1`` in a clean clone of commit ``5c4fb80``, with an
empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, from
01:22 on 2026-12-25, on a new machine (15 cores, 47 GB). Every stage ran
from nothing; nothing in the clone changed during the run.

Beside it, at low priority: a CI dry run of the same commit (01:22 to
01:52) and the trial of the partition's tree change (run part-cts-1), whose
first detailed route was stopped when the two routes together left under
1 GB free, and which was started again at 03:25 at six threads with a
memory guard; the guard stopped it at 04:44, in its ECO's route.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fourstate, latency
     - pass
     - 5 s, 20 s
   * - part-build (``make part-views``)
     - pass: synthesis 126 s, floorplan 12 s, global placement 111 s, scan
       11 s, placement 46 s, tree 232 s, global route 166 s, route
       2,043 s, ECO 2,132 s, final 96 s, views 114 s
     - 5,096 s
   * - part-signoff (``-j 6 --record``, run signoff-part-13)
     - SIGNOFF OPEN: 24 passed; open ``clocks`` and ``ir``, each on its
       pending row alone
     - 1,330 s
   * - bank-power
     - pass
     - 5 s
   * - top-build (``make top-gds``)
     - pass: abstract 50 s, synthesis 102 s, floorplan 18 s, global
       placement 112 s, scan 16 s, placement 40 s, tree 680 s, global
       route 344 s, route 4,180 s, ECO 4,374 s, final 405 s, GDS 39 s
     - 10,366 s
   * - power-sources, utilization, slvt-share, scan-in-proof
     - pass
     - 5 s to 35 s
   * - scan-flush
     - pass
     - 655 s
   * - top-signoff (``-j 13 --record``, run signoff-top-15)
     - SIGNOFF FAIL: 26 passed; ``electrical`` failed on data slew at FF
       (5 pins, 0.3224 ns against 0.32 ns); ``levels`` open, since the
       partition's report says OPEN
     - 2,009 s in the check ``drc``, the last to end
   * - flat-timing, ir-split
     - not run by the step runner, which holds them back after a failed
       top sign-off; run by hand in the clone at 05:57 and 06:13 (run
       flat-timing-10): flat timing met; the IR split failed on the
       partition's VDD share alone
     - 480 s, 5 s

The partition
-------------

Each figure the same as run make-signoff-9's, which ran the same flow on the
same netlist at fourteen threads:

- Tree stage: port registers at -17.8 to +43.7 ps from the mean of
  399.0 ps after the three early rounds; setup +1.29 ps and hold +3.65 ps
  after its repairs. Global route: setup -2.82 ps, hold +3.84 ps after
  repair.
- Route: 0 violations. ECO: before it setup +0.6 ps at SS and hold
  -3.2 ps at FF, slew misses up to 385.9 ps on ``u_strip_banks`` inputs
  (limit 320 ps); 6 buffers for slew, 53 hold buffers, hold cells stepped
  down 171 times on 57 setup paths; every net routed again, 0 violations.
  Final stage: setup +2.17 ps, hold +4.19 ps.
- Sign-off (run signoff-part-13): setup +4.477 ps at SS, hold +4.929 ps at
  FF, power on the workload 43.365 mW, wire 334,886 um, cell area
  9,141.6 um2, 52,069 cells at synthesis. ``clocks``: port skew at SS
  58.28 ps against 50 ps (``ln_req_addr[13]`` at 414.5 ps against the mean
  of 356.2 ps; 34 of 800 port registers over), on its pending row. ``ir``:
  VDD 0.53043% against 0.5%, 3.71 mV at ``clkbuf_6_35__f_core_clk_regs``
  (51.3, 89.37), on its pending row. DRC on 65 of 324 windows clean, LVS
  (metal traced to the pins) clean, gate simulation 16 of 16, mutants
  100% and 95% (control), coverage 99.1% lines and 99.0% branches.
- ``make bank-power``: history banks 0.9969 and 1.0039 mW against 1 mW,
  strip banks 4.0059 mW each against 4 mW, each within 1%.

The VDD drop, read in the layout: the rows at the drop start at x 50.76 um,
east of strip bank 1 (which ends at 48.58 um) and its halo. The nearest M5
straps, VDD at 50.172 um and VSS at 49.980 um, pass west of the rows'
start, so the M1 and M2 rails from 50.76 um to the next straps (VSS
55.380 um, VDD 55.572 um) are fed from their east end alone. Three BUFx12
(``clkbuf_6_35__f``, ``clkbuf_4_8_0`` and ``clkbuf_6_32__f`` of
``core_clk_regs``) and two BUFx8 leaves of the tree stand on them.
OpenROAD's own drop analysis on the tree stage's database (its default
activity, so not sign-off's figures) put its worst VDD point 3.8 um south,
at (51.27, 85.59) on the same rails. No change has been tried: moving the
straps or the rows' start is a floorplan change.

The top
-------

- Tree stage: at SS setup +0.6 ps and hold +13.0 ps after its hold repair,
  at FF hold +10.0 ps. Global route: setup -7.96 ps, hold +10.0 ps after
  repair (314 hold buffers). Route: 0 violations.
- ECO: routed, setup +2.9 ps at SS; five clock leaves over 45 um split or
  moved (8 cells added or moved, 4 copies); after threshold swaps and the
  repair at SS, -0.5 ps; at FF hold -0.6 ps repaired to +10.0 ps with 48
  hold buffers; 61 cells changed, every net routed again, 0 violations.
- Final stage on the ECO's wires: setup at SS -10.6 ps, +0.7 ps after two
  setup swaps; hold at SS +22.9 ps; one slew swap; at FF hold +3.2 ps, all
  3 swaps kept. Clock slew at TT: worst 26.8 ps
  (``u_read_xbar/out_data_q[2][125]``), 0 of 7,890 register clock pins over
  60 ps; no register beyond 39.0 um of its leaf buffer.
- Sign-off (run signoff-top-15): setup +0.715 ps at SS
  (``u_kalman/parity_q`` to ``u_kalman/divisor_q[30]``), hold +3.198 ps
  at FF (``u_read_xbar/data_in_q[5][117]`` to ``out_data_q[5][117]``) and
  +22.9 ps at SS; shift setup +4,497.6 ps. Clock slew 26.77 ps at TT; port
  registers within 25.5 ps (SS), 26.4 ps (TT) and 26.1 ps (FF) of the mean
  on ``core_clk``, 8.8 ps on ``axil_clk``. Data slew: 0.3101 ns at SS,
  0.3085 ns at TT, and at FF 5 pins over 0.32 ns, the worst
  ``u_read_xbar/_15538_/A2`` at 0.3224 ns (``electrical`` fails, listed in
  ``signoff/pending`` after the run). IR drop VSS 1.583%, VDD 1.539%.
  Power on the workload 188.9 mW (202.9 mW before the gates, run
  signoff-top-14), wire 465,600 um, cell area 7,286.2 um2, 41,011 cells at
  synthesis. DRC on 296 of 1,476 windows clean; LVS (metal traced to the
  pins) clean; coverage 97.0% lines and 96.1% branches; mutants 28 of 30
  and 19 of 20.
- The final stage swaps drivers for slew at SS alone, with a target of
  304 ps; these nets read 310.1 ps at SS and 322.4 ps at FF.

Flat timing (run flat-timing-10): the spine and all four copies with their
extracted wires, both modes: setup +0.7 ps at SS, hold +3.2 ps at FF in
func and in shift, shift setup +4,477.8 ps; the farthest-bank paths' worst
stage +359.0 ps for setup and +18.6 ps for hold. IR split: VDD 0.530% in the
partition (over its 0.5%) and 1.539% at the top, 2.070% in all; VSS
0.485%, 1.583%, 2.068% in all (at most 3%).

Project measurements on the final databases: partition outline 172.632 um
square, (cells + macros) over the core 53.3%; die 405.258 x 351.384 um,
notch 30.000 x 60.210 um; north-south channel 6.120 um at both sides; SLVT
share 10.8% in the partition and 13.6% in the spine; scan flush through
every chain at both levels.

Logs in the clone's ``build/steps/``; the sign-off figures were copied to
runs/signoff.csv.
