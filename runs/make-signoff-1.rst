make signoff 1: from a clean checkout, stopped in the top's ECO
===============================================================

``make signoff`` in a fresh clone of commit ``9b7ccd5`` with an empty build
folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set,
started at 04:42. While the partition's ECO ran, the clone was
fast-forwarded to commit ``e024efd``, which changes only the top's scripts,
``flow/top_route.mk``, the plan and the README: no input of a partition
stage, so the partition was built as at either commit, and the top from
``e024efd`` (its view hold derate, run top-grt-7). The clone had no
specification lock beside it until 07:50, so the partition's sign-off marks
``lock`` not applicable; ``signoff lock`` passed in the clone after that.

Steps (``scripts/run_steps.py --signoff``, side by side where they allow;
logs in the clone's ``build/steps/``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fourstate, latency
     - pass
     - 5 s, 25 s
   * - part-build (``make part-views``)
     - pass
     - 7,205 s: synthesis 146 s, placement stages 183 s, tree 215 s,
       global route 220 s, route 3,184 s, ECO 2,988 s, final 115 s, views
       137 s
   * - part-signoff (``-j 6``, beside the top's build)
     - SIGNOFF PASS, 27 checks; not applicable: lock, frozen, antenna,
       rebuilt, levels, goals, faults
     - 1,440 s
   * - top-build (``make top-gds``)
     - stopped in the ECO stage (see below)
     - partition abstract to placement 392 s, tree 777 s, global route 452 s, route
       5,768 s
   * - power-sources, top-signoff, scan-flush, utilization, slvt-share,
       flat-timing, ir-split
     - not run: their inputs had failed
     - \-

The partition
-------------

The rebuilt partition equals the signed-off one of run part-route-4 byte
for byte: ``6_final.v``, ``6_final.def``, the LEF and the three timing views
are identical, and ``6_final.spef`` differs only in its date line. So the
partition's ECO stage, whose shared script changed after run part-route-4,
gives the same database again. Its sign-off figures equal those of run
signoff-part-4: setup +9.86 ps at SS, hold +4.92 ps at FF, clock slew
44.5 ps, IR drop 0.472%, 46.9 mW, DRC 0, 100% of mutants.

The top
-------

- Tree: 5,799 hold buffers at the both-corner repair with the view derate
  (5,019 in run top-route-6).
- Global route: setup -17.67 ps before repair, -6.28 ps after (a
  ``u_kalman`` path, ``parity_q`` to ``select_a_q[4]``); hold +5.40 ps; no
  overflow; 550,824 um of wire.
- Route: 0 violations after its passes, 96 minutes beside other runs,
  peak 19.5 GB.
- ECO, first session: routed setup -5.2 ps at SS with 4 slew misses; slew
  repair and one threshold swap gave +3.1 ps, with 70 cells moved or
  reconnected. Second session: hold -2.1 ps at FF
  (``u_read_xbar/queue_port_q[1][17]`` scan input), 116 hold buffers, +10.0
  ps. With cells added, the stage removes the wires of all 50,440 routed
  nets and routes again (the reason is in run top-eco-1).

About six minutes into that route, a kill command aimed at another run's
``make top-gds`` also matched this run's, and stopped it; the step counted
as failed and the steps after it did not run. The stage's router session
was stopped too, since its result could no longer be recorded by the stage
runner. No top database of this run reached GDS or sign-off, and flat
timing did not run, so the view hold derate is not yet judged.

What it leaves
--------------

- ``make signoff`` reproduces the partition exactly from a clean checkout,
  and its sign-off passes there.
- The top's build from a clean checkout reached a routed database with no
  violation. Its ECO, which with added cells routes every net again (about
  80 minutes), the final stage, GDS, sign-off and the project's checks on
  it have still to run from a clean checkout.
