Top routing 4: placed again around the fixed partition outline
==============================================================

The top was synthesized, placed and clocked again at the frozen RTL with
the flow of commits ec61cb3 and 91691b3, around copies of the 172.632 um
partition (run part-route-3), and routed. The die is 405.258 x 351.384 um.
The partition's routed views were not ready when the top's clock tree was
built, so ``TOP_PART_VIEWS`` named the views written from the partition's
global route (``make part-views-grt``), whose clock tree paths come from the
built tree with estimated wires. The top's balance against the partitions
is therefore that of the global route, not of the routed partition.

Clock tree
----------

``flow/scripts/top_clock_report.tcl`` on the clock-tree database, placement
estimates:

::

   Clock arrival at WC (slow views)
   group                      registers     mean      min      max     skew
   spine core_clk                  7787    571.9    557.8    618.7     60.8
   spine axil_clk                    98    577.2    567.8    579.9     12.1
   Partition registers: pin arrival plus the view's insertion delay of 271.9 to 438.5 ps
   Offset of each group's mean from the spine's core_clk mean
   spine axil_clk                 +5.3
   u_part_nw                     -13.5   (the other copies within 0.2 ps)

   Clock arrival at BC (fast views)
   spine axil_clk                -17.5
   u_part_nw                     +13.5

The partitions' own trees spread over 167 ps at SS (271.9 to 438.5 ps),
most of it between the free tree and the banks' clock pins, so the copies
are balanced to the mean of their registers only.

Global and detailed routing
---------------------------

Global routing finished without overflow, with 23.4% of the resources used
(M3 32.5%, M5 24.9%). After repair on the global routes setup was -1.8 ps
and hold +1.1 ps. The detailed router, on eight threads beside the
partition's routing, ECO and sign-off:

::

   [INFO DRT-0199]   Number of violations = 17348.   (0th, 41.5 min)
   [INFO DRT-0199]   Number of violations = 3159.    (1st, 62.5 min)
   [INFO DRT-0199]   Number of violations = 2373.    (2nd, 42.2 min)
   [INFO DRT-0199]   Number of violations = 99.      (3rd, 23.9 min)
   [INFO DRT-0199]   Number of violations = 16.      (4th)
   [INFO DRT-0199]   Number of violations = 0.       (8th, 201.5 min in all)

Final database and GDS
----------------------

The ECO stage was not run, for want of time. The route stage's database was
filled and taken through the final stage's scripts outside the flow's
folders (``flow/scripts/top_final.tcl``, the top's GDS, the picture and the
clock report), with the partition's views and GDS from the route stage's
database of run part-route-3, the ones that sign-off judged in run
signoff-part-1. The assembled GDS holds the four copies.

The flow's own timing of that session gives setup -12.8 ps at SS. Its hold
report at FF shows -233.4 ps on paths from ``scan_in`` to ``axil_clk``
registers, where ``axil_clk`` arrives at 531 ps: the session loads both
corners, and a divided clock then takes the slow corner's latency up to its
divider at the fast corner too. That figure is not a sign-off figure; the
flat timing below times each corner in a session of its own.

The clock report on the final database, with the routed partition's views,
at SS:

::

   group                      registers     mean      min      max     skew
   spine core_clk                  7787    548.6    526.5    616.4     89.9
   spine axil_clk                    98    556.9    547.2    559.5     12.3
   Partition registers: pin arrival plus the view's insertion delay of 241.6 to 395.7 ps
   u_part_nw                     -59.5   (offset from the spine's core_clk mean)

The routed partition's tree is about 30 ps shorter than the global route's
views gave, so the partitions' registers now sit 59 ps before the spine's
mean. The top's tree must be built again against the routed views.

Not run or not judged
---------------------

The ECO, the full sign-off run of the top (so its DRC, LVS, timing, power
and IR drop are not judged by sign-off), and the top's IR drop.
