Sign-off 4 of the partition: SIGNOFF PASS
=========================================

The same database as run signoff-part-3 (run part-route-4, RTL of commit
311c122, flow of commit 6ebce02), judged again after the pending rows for
electrical, clocks and ir were removed, since run signoff-part-3 had found
nothing failing under them:

::

   signoff run signoff/pdaf_part.toml -j 6 --record

::

   SIGNOFF PASS pdaf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run signoff-part-3's: setup +9.864 ps at SS and hold
+4.916 ps at FF, data slew 0.2912 ns, clock slew 44.5 ps at TT, port
registers within 29.4 ps of the mean arrival, VSS drop 0.472% and VDD
0.469%, 0 DRC violations on 65 of 324 windows, 53.6% utilization, 46.9 mW on
the workload. The run took 24 minutes on six cores beside the top's detailed
route.

Not applicable, with sign-off's reasons: frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no view listed),
levels (no hardened block below the partition), goals and faults (none
listed), record (written, not compared).

The mutant check passed with one survivor in the control set, listed by the
run: ``u_history.answered_tag_q`` inverted (``rtl/history.sv``, line 98),
19 of 20 caught. A surviving mutant needs a better test; see the README's
open items.
