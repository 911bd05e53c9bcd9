Make signoff 3: both levels at the current RTL
==============================================

``make signoff`` at commit ``89e64ba`` (the handshake hold in reset), in the
clone of runs make-signoff-1 and -2, with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started at 11:44. It is not a clean
checkout: the partition's stages were up to date from run make-signoff-1,
whose inputs they share. The top was built again from synthesis. Logs in
the clone's ``build/steps/``.

Three things in this run were done by hand, and each is written down here:

1. The clone was fast-forwarded at 12:21 to commit ``0971029`` while the top
   was in detailed routing. That brought the setup exception from the
   register file's reset to the handshake outputs (commit ``c9ceae7``),
   which the tree and global route had timed at -296 ps without it.
   Stages up to routing ran with the constraints of commit ``89e64ba``, the
   ECO and final stages with those of ``0971029``. The stage stamps record
   that, so ``make`` at a later commit builds the top again from its
   floorplan.
2. The top's sign-off step was replaced by the same command with
   ``--record`` (run signoff-top-7), since the RTL change and the new
   exceptions move its recorded figures. ``make signoff`` therefore counts
   the step, and flat timing and the IR split after it, as failed; those
   two were run by hand after it.
3. After run signoff-top-7, the final and GDS stages were run again by hand
   (their commands from ``make -n top-gds``, with their stamps) at commit
   ``496d527``, which adds the threshold-twin swaps of
   ``flow/scripts/top_final_swaps.tcl``, and the top was signed off again
   (run signoff-top-8) with the constraints of commit ``3031c90``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build, fourstate, latency
     - pass
     - 5 s, 5 s, 15 s
   * - part-signoff (``-j 6``)
     - SIGNOFF PASS, 28 checks (run signoff-part-5)
     - 1,255 s
   * - top-build
     - pass
     - tree 297 s and hold repairs 299 s, global route 723 s, route
       5,239 s, ECO 5,690 s (83 s at SS, the rest the hold repair at FF
       and the route of every net), final 136 s, GDS 66 s
   * - power-sources, utilization, slvt-share, scan-in-proof
     - pass
     - 1 to 35 s
   * - scan-flush
     - pass: 4 of 4 partition chains and 20 of 20 top chains flushed, and
       each break case failed as it must
     - 845 s
   * - top-signoff
     - replaced by hand (above): SIGNOFF FAIL in run signoff-top-7
     - 51 minutes
   * - flat-timing, ir-split (by hand, on run signoff-top-7)
     - flat timing: setup -32.8 ps at SS on 3 endpoints, hold +4.6 ps at FF
       (run flat-timing-4); IR split pass: VSS 0.472% and 1.712%, 2.183% in
       all; VDD 0.469% and 1.664%, 2.133% in all
     - about 9 minutes

The top's build
---------------

- Tree: 3,966 hold buffers at the both-corner repair with the view hold
  derate, 86 at WC and 140 at BC afterwards.
- Global route: -300.6 ps before the handshake exception (the reset to
  handshake output paths alone), hold +9.93 ps.
- Route: 0 violations after 87 minutes, beside a CI dry run and a trial.
- ECO, first session: routed setup +3.2 ps at SS with 12 slew misses on
  the crossbar's data inputs; slew repair resized 28 cells and added 4
  buffers. Second session: hold -1.2 ps at FF, 73 hold buffers to +10.0 ps,
  and so the route of every net again (93 minutes, 0 violations).
- Final: the route after the FF hold repair was not judged at SS by the
  flow. Sign-off found lens_ready to a ``u_kalman`` clock gate at -45.3 ps
  (a hold cell that the FF repair put behind the port, 106 ps at SS) and two
  ``u_kalman`` paths a few ps short.

The final stage again, with threshold swaps
-------------------------------------------

``top_final_swaps.tcl`` extracts the ECO's database at SS and lets the
resizer make threshold swaps only, each cell to its own twin (a first trial
that let it choose a BUFx4 for a hold cell was dropped). It listed 10
swaps: nine ``u_kalman`` gates and the hold cell ``hold14219`` to SLVT,
setup -48.9 ps to +3.8 ps at SS in the flow's own timer. At FF, in a
session of its own with the swaps made, every path through the ten cells
kept at least +31.7 ps of hold. The final session makes the swaps on the
routed wires; the GDS was streamed again.
