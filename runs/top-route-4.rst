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

The router was still working on the last 16 violations when the work of
this session was landed, so the stage had not yet written its database.

Not run or not judged
---------------------

The ECO, the final database, the GDS with the four copies, the picture of
the routed top, the full sign-off run of the top, flat timing across the
hierarchy and the top's IR drop. The top's tree must also be balanced again
against the routed partition's views once they are written from a final
database.
