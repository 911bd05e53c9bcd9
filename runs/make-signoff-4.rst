Make signoff 4: stopped in the top's ECO, then lost with the machine
===================================================================

``make signoff RECORD=1`` at commit ``223e408`` in the clone of runs
make-signoff-1 to -3, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT
and PYTHON_EXE set, started at 18:28. It is not a clean checkout: the
partition's stages were up to date by content from run make-signoff-1,
whose inputs they share. The top was built again from synthesis. Logs were
in the clone's ``build/steps-make-signoff-4-first/``; the machine was
replaced before they could be committed, so this record rests on the
figures read from them during the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build
     - pass, up to date
     - 5 s
   * - part-signoff (``-j 6 --record``)
     - SIGNOFF PASS, 27 checks; ``record`` not applicable (14 figures
       written); of the written figures only the power's rounding changed
       (46.886 to 46.8859 mW)
     - about 21 minutes
   * - top-build
     - stopped by hand in the ECO stage at about 21:40 (below)
     - synthesis to placement about 7 minutes, tree 904 s, global route
       2,144 s, route 6,674 s
   * - top-signoff and the steps after it
     - not run
     - \-

The top's build
---------------

- Global route: setup -1.31 ps after repair, hold +9.20 ps; the hold
  repairs of the routed trees reached +11.0 ps at WC and +7.9 ps at BC.
- Route: 0 violations.
- ECO, session at SS: setup +15.0 ps as routed; 12 slew misses, mended by
  4 buffers on 10 nets; 26 cells changed; hold at SS +3.0 ps.
- ECO, session at FF: worst hold +0.4 ps, so the stage's rule of that
  commit (repair only a negative hold) left it as it was, and the route of
  every net began, since cells had been added.

That route would have moved hold again with no repair after it: in run
make-signoff-3, sign-off read FF hold 5.4 ps under the flow's own figure
after the same route. The run was stopped, and commit ``e480178`` makes
the FF session repair hold up to the 10 ps margin whenever the SS session
has changed a cell. The run was started again at that commit at 21:42 from
the ECO stage (the stages before it up to date by content). The machine
was replaced while that ECO ran, and the clone and its build folder went
with it: no database of this run survives, and none reached GDS or
sign-off. Run make-signoff-5 starts again from a clean checkout.
