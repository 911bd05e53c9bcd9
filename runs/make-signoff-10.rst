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

Under way at the time of writing: top-build started at 02:47 (tree 680 s,
global route 344 s, route 4,180 s; the ECO then running).
