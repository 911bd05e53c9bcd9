Make signoff 13: the top against the two-pass partition
=======================================================

``make signoff RECORD=1`` at commit ``5d045a5``, in the clone of runs
make-signoff-11 and make-signoff-12, from 20:19 on 2026-12-25. The
partition's stages were up to date by their content (the databases and
views of run make-signoff-12); the top reran from its tree stage, since the
partition's views had changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build (``make part-views``)
     - pass, every stage up to date
     - 5 s
   * - fourstate, latency
     - pass
     - 5 s, 5 s
   * - part-signoff (``-j 6 --record``, run signoff-part-16)
     - SIGNOFF PASS: 26 passed; the recorded figures equal those of run
       signoff-part-15, on the same database
     - 1,310 s
   * - bank-power
     - pass
     - 5 s
   * - top-build (``make top-gds``)
     - pass: tree 583 s, global route 481 s, route 2,843 s (0 violations),
       ECO 4,140 s, final stage 358 s, GDS 30 s
     - 8,441 s
   * - top-views, power-sources, utilization, slvt-share, scan-in-proof,
       scan-flush
     - pass
     - 125 s, 5 s, 15 s, 15 s, 25 s, 515 s
   * - top-signoff (run signoff-top-17)
     - stopped by hand after 7.5 minutes, once its ``slack`` check had
       failed; flat-timing and ir-split were not run
     - \-

The ECO read setup +1.8 ps at SS after the route and +7.1 ps after its
repair, and hold +3.3 ps at FF before its hold repair and +10.0 ps after it
(133 hold buffers). Its route of every net then left setup -0.5 ps at SS,
which one threshold swap in the final stage mended (+0.2 ps), and hold
-0.7 ps at FF on one scan hop, which no step of the final stage repaired:
``u_read_xbar/out_data_q[7][2]/QN`` through the hold cell ``hold7821`` to
``u_line_writer/wr_addr_q[3][3]/SI``.

Sign-off (run signoff-top-17, stopped): ``slack`` failed on that hop alone,
-0.726 ps at FF in both modes (1 of 17,650 endpoints in func, 1 of 25,628
in shift); size, placement, bench, structure, design, equiv, coverage,
electrical, parasitics, crossings, corners, grid and gatesim (22 of 22)
passed before the stop. Nothing was recorded for the top.

Commit ``9dd4f82`` gives the final stage hold swaps at FF (slower threshold
twins on the paths under 3 ps, judged at SS): on a scratch copy of this
run's final-stage inputs, three swaps took hold at FF from -0.7 to +3.3 ps
with setup and hold at SS unchanged. Run make-signoff-14 reran the top from
its final stage with it.
