Top routing 3: clock tree on early views, a clean global route, a slow detailed route
=====================================================================================

The top's placed database of run top-place-3 (RTL of commit 2009584, which
differs from the frozen RTL of 311c122 only in assertion code) was taken
through clock tree, hold repair and global routing with
``flow/top_route.mk``. The
partition's routed views did not exist yet, so the run used the views
written from the partition's placement (``TOP_PART_VIEWS`` pointed at a copy
of them), whose clock tree paths are zero. The top's tree is therefore
balanced to the partitions' clock pins, not to their registers, and the run
is a trial of the stages rather than a layout to sign off.

Clock tree
----------

The project's report (``flow/scripts/top_clock_report.tcl``, one corner a
session) reads at SS on placement estimates:

::

   group                      registers     mean      min      max     skew
   spine core_clk                  7787    377.1    363.6    416.7     53.1
     free tree                     3168    376.8    371.5    386.4     14.8
   spine axil_clk                    98    371.3    361.4    374.6     13.2
   Partition registers: pin arrival plus the view's insertion delay of 0.0 to 0.0 ps
   Largest gap between group means: 5.9 ps

The ``axil_clk`` branch sits 5.9 ps before the spine's ``core_clk`` mean and
the four partition pins 4.3 to 4.5 ps before it. With the routed views the
partitions' own insertion delay (about 430 ps at SS, run part-route-2) must
be added on the pins' side, so the spine's tree must then be delayed by that
much against the pins, or the pins fed from an early tap.

Global routing
--------------

Global routing finished without overflow, with 24.3% of the resources used.
After repair on the global routes setup was -6.2 ps (total -60.5 ps) and hold
+9.5 ps, against +2.4 ps and -47.3 ps after the clock tree.

Detailed routing
----------------

The first iteration took 51.6 minutes on eight threads, shared with the
partition's routing, and left 18,569 violations, most of them on M2 and M3:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   1804     76    554     14    195     30    156     15     64      1     52
   eolKeepOut           0      0   4965      0    885      0    510      0     57      0      6      0      0
   Recheck              9      0   2493      0   1625      0    485      0    150      0     37      0      3

The second iteration was at 30% with 14,336 violations after 18 minutes when
it was stopped, to give the partition's routing the machine. A second start
of the same stage was stopped in its first iteration for the same reason. No
routed database was written.

Not run or not judged
---------------------

Detailed routing to the end, the ECO, the final database, the GDS with the
four copies, the picture of the routed top, the full sign-off run and flat
timing. The top was also placed with copies of 161.688 um, while the
partition built from the frozen RTL is 161.880 um square (``make
utilization``), so the top must be placed again in any case.
