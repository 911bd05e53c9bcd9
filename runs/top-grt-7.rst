Top global route 7: view hold derate and scan input views, trials
=================================================================

Trial runs of the top's clock tree and global route in a scratch clone of
commit ``9b7ccd5``, with a copy of the build of runs part-route-4 and
top-route-6 (partition views of run part-route-4), 8 threads. Nothing of
these runs was signed off; they decided the flow change of commit
``e024efd``.

Causes found before the runs
----------------------------

Both from flat timing's misses (run flat-timing-3), read against the top's
sign-off run signoff-top-6 and the routed partition alone in OpenSTA:

- Hold. On ``u_part_ne/ln_req_bank[7]`` to
  ``u_read_xbar/queue_port_q[0][38]``, sign-off on the views gave the arc
  from the copy's clock pin to the output 241.0 ps at FF (derated) and +5.3
  ps of slack; flat timing gave 230.6 ps and -5.7 ps. The partition alone
  reads 241.5 ps on the min-delay path and 250.9 ps on the max-delay path to
  that pin at 1.44 fF, and the view's table holds 250.1 ps:
  ``write_timing_model`` writes the max-delay figure. Over all 360 outputs
  the min-delay path is 3.1 to 4.8% shorter (median 4.1%).
- Setup. The views give each input one setup figure, taken at a sharp
  edge. ``scan_in`` pins have two ``HB4xp67`` hold cells behind them; at the
  224 ps edge that the top left on ``u_part_sw/scan_in[0]`` the first took
  179 ps.

Trial 1: view hold derate, scan input views at a 100 ps edge
------------------------------------------------------------

Hold repairs before routing with an early derate of 0.90 on the view cells
(``flow/scripts/top_hold.tcl``), and views whose ``scan_in`` setup figures
were taken at a 100 ps edge with those pins limited to 100 ps (32 to 37 ps
stricter at SS).

- Clock tree stage: 5,799 hold buffers at the both-corner repair, against
  5,019 without the derate (6,612 endpoints against 5,806).
- Global route: setup -2.12 ps (a ``u_kalman`` path), hold +6.27 ps; 8 of
  the copies' ``scan_in`` pins over their 100 ps limit, 107 to 423 ps.

Trial 2: a second ``repair_design`` after the hold repair
---------------------------------------------------------

It put 119 buffers on 71 nets, and global route read setup -30.77 ps and
hold -17.34 ps. Dropped.

Trial 3: a buffer at each slow scan input pin
---------------------------------------------

12 pins were buffered with ``BUFx4_ASAP7_75t_R`` at the pin. Global route
then read setup -119.07 ps: the far copies' ``scan_in`` paths, where the
route from the scan ports on the north edge (about 190 ps through the long
wire and the new buffer at SS) and the views' stricter setup figure no
longer fit the inside half of the 500 ps functional budget. Dropped; the
scan input views were left as they were.

Outcome
-------

Commit ``e024efd`` keeps the hold derate alone. The scan inputs' setup in
the functional mode stays open (``signoff/pending``, flat_setup): the
functional budget of ``scan_in`` is the project's own, and the ports are
not sampled in that mode, which needs either another budget or an exception
with a proof.
