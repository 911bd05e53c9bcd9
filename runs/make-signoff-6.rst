Make signoff 6: a clean checkout at 0ad829b to the end
======================================================

``make signoff RECORD=1`` in a fresh clone of commit ``0ad829b`` (the top's
final stage with hold at SS, commit ``3991a0e``), with an empty build folder,
an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started
at 04:33 and ended at 09:37. Nothing was done by hand during the run and the
clone did not move. The partition passed sign-off; the top failed on two
checks, ``electrical`` and ``rtl``. Flat timing and the IR split, which the
step runner holds back after a failed top sign-off, were run by hand on the
same databases afterwards (below). Logs in the clone's ``build/steps/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fourstate, latency
     - pass
     - 5 s, 20 s
   * - part-build (``make part-views``)
     - pass
     - 6,170 s: synthesis 120 s, placement stages 187 s, tree 194 s,
       global route 192 s, route 2,482 s, ECO 2,759 s, final 116 s, views
       116 s
   * - part-signoff (``-j 6 --record``, beside the top's build)
     - SIGNOFF PASS, 27 checks (run signoff-part-7)
     - 1,435 s
   * - top-build (``make top-gds``, 12 threads)
     - pass
     - 10,006 s: abstract to placement 333 s, tree 737 s, global route
       1,836 s, route 3,565 s, ECO 3,238 s, final 258 s, GDS 35 s
   * - power-sources, utilization, slvt-share, scan-in-proof, scan-flush
     - pass
     - 5 s to 610 s
   * - top-signoff (``-j 13 --record``)
     - SIGNOFF FAIL: 27 passed, ``electrical`` and ``rtl`` failed (run
       signoff-top-11)
     - about 36 minutes
   * - flat-timing, ir-split
     - not run by the step runner; run by hand on the same databases: both pass
     - about 9 minutes

The partition (run signoff-part-7)
----------------------------------

SIGNOFF PASS, 27 checks: setup +8.894 ps at SS, hold +6.072 ps at FF,
333,160 um of wire, 46.884 mW, 52,065 cells at synthesis. The ECO added 85
hold buffers. The figures differ from run signoff-part-6 (setup +9.864 ps,
hold +4.916 ps) although every input file is the same: the tree stage is
not repeatable bit for bit (runs/repeat-1.rst), and from there on the two
runs built different databases.

The top
-------

- Tree: 5,533 hold buffers at the both-corner repair, then 107 at WC and 26
  at BC. Global route: setup -0.26 ps, hold +9.78 ps after repair.
- Route: 0 violations in 59 minutes at twelve threads.
- ECO at SS: setup +12.7 ps as routed, 14 slew misses (worst -64.8 ps on a
  tree-stage hold cell) mended by 5 buffers on 12 nets; hold at SS +0.5 ps.
- ECO at FF: hold +3.2 ps, repaired to +10.0 ps with 82 hold buffers; all
  nets routed again, 0 violations.
- Final: setup +11.6 ps and hold +24.7 ps at SS on the ECO's wires, so the
  threshold-twin session listed no swap; hold at FF +0.9 ps in the flow's
  timer.

The top's sign-off (run signoff-top-11)
---------------------------------------

Two checks fail; the other 27 pass.

- ``electrical``: slew at SS over 0.32 ns on 8 pins in both modes, worst
  ``u_read_xbar/data_in_q[0][119]`` D at 0.4175 ns, driven by
  ``hold13969`` (HB4xp67, RVT), a hold cell that the tree stage put at the
  copy ``u_part_nw``'s output, 56 um north of the flop. The next are
  ``hold13943`` to ``data_in_q[0][240]`` (0.3542 ns), a copy's input
  ``u_part_nw/ln_rsp_data[232]`` (0.3253 ns), ``u_read_xbar/_21494_``
  (0.3224 ns) and ``hold13722`` to ``data_in_q[0][363]`` (0.3219 ns). None
  of them was over the limit in the ECO's SS session, which mends slew
  before the route of every net; that route and the new wires raised
  them, and nothing after it checks slew at SS. It is the same gap that let
  a hold miss at SS through in run make-signoff-5.
- ``rtl``: the final netlist against the RTL. 2,643 of 7,361 registers'
  next states and 321 of 1,808 of the copies' inputs are reported as
  differing, mostly ``u_read_xbar.data_in_q`` and ``u_part_sw``'s inputs;
  802 registers of the RTL and 539 of the netlist have no partner
  (``points.txt`` in the check's folder). A second run of the check alone on
  this database (``--only rtl --out build/signoff-rtl``) gave the same
  figures. The same check on run make-signoff-5's database (the clone of
  that run, ``--only rtl``) passed, 6 of 6 items. The synthesized top
  netlist of both runs is the same file (md5 ``9a21a37f...``), and in this
  run ``equiv`` (final netlist against that synthesized netlist) and
  ``gatesim`` pass. The cause was not found in this session: whether the
  layout netlist really differs from the RTL, or the check's register
  matching does not settle on this netlist, is open.

Other figures: setup +11.6 ps at SS, hold +0.9 ps at FF and +19.6 ps at SS,
clock slew 57.8 ps at TT (60), port registers within 34.9 ps of the mean
arrival (50), IR drop 1.712%, 203.0 mW, DRC 0 on sign-off's windows,
coverage 97.0% of lines and 96.1% of branches, mutants 93.3% (control
95.0%).

By hand after the run
---------------------

- ``make flat-timing`` on the two sign-off layouts (run flat-timing-7): met,
  setup +11.6 ps at SS and hold +0.9 ps at FF in both modes; the
  farthest-bank paths +359.2 ps setup and +14.8 ps hold at their worst
  stages.
- ``make ir-split``: pass, VSS 2.184% at both levels (at most 3%), 1.712% in
  the top (at most 2.5%).

What it leaves
--------------

``make signoff`` ran from a clean checkout at ``0ad829b`` to its end; the
partition passed and the top failed on slew at SS after the ECO's full
route and on the RTL comparison. The next work: check and mend slew at SS
after the ECO's last route, as the final stage now does for hold, and find
why ``rtl`` fails on this database but passes on the last one.
