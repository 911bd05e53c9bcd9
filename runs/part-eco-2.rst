Partition ECO 2: repairs, then the whole partition routed again
===============================================================

``make part-eco`` and ``make part-views`` on the routed database of run
part-route-3, flow of commit 818c8c8, eight threads. The repairs are those
of run part-eco-1, and came out the same (the stage repeats exactly at a
fixed thread count):

- clock slew: a BUFx12 repeater for ``g_lane[1].u_lane/sums_slot[0]`` and
  its neighbour leaf buffer, and the port-delay buffer of four
  ``wr_data_q`` registers resized from BUFx2 to BUFx4;
- the four strip bank clock buffers moved ten rows down;
- slew: 4 buffers on 5 nets, 2 cells resized; hold at FF: 112 delay cells;
  hold cells on 101 input paths stepped down 303 times;
- 225 cells new, moved or resized, legalized with the rest locked.

Then every wire of the 60,434 routed nets was removed and the router ran on
the guides of the incremental global route:

::

   pass  violations  minutes
      0      13,039     32.9
      1       1,293     41.9
      2         656     18.9
      3          14      6.6
      4           1      0.5
      5           1      -
      6           0      0.9

101.6 minutes in the router, 113 minutes for the stage; peak memory
24.3 GB. The route stage's first pass from the same kind of guides had left
13,075 (run part-route-3).

The final stage's own timing (``build/flow/pdaf_part/final_timing.txt``,
OpenROAD's extraction read at both corners): setup +2.5 ps at SS, hold
+7.8 ps at FF; data slew still over 320 ps on ``u_min_search`` inputs (up to
335.7 ps), on nets that the new route lengthened. The views for the top
were written one corner a session; the LEF is the same as that of sign-off
run signoff-part-1. Sign-off of this database: run signoff-part-2.
