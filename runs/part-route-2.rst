Partition routing 2: port registers, a clean global route and a slow detailed route
====================================================================================

The partition was rebuilt from synthesis at commit 311c122 (the RTL that is
frozen) with the flow of commit 10a67af, and taken through clock tree, hold
repair and global routing to detailed routing. Detailed routing had not
finished when this record was written; see the last section.

Port registers at the mean arrival
----------------------------------

In the first run the input ports missed setup by 37.9 ps, and the cause was
read off the path: the port register was clocked 41 ps before the mean
arrival that the port budget counts from. The tree builder already puts the
free registers and the gated ones at the same mean (415.8 ps against 418.0
ps over the 3,197 free registers, measured in a first attempt), so the
spread is local. The clock tree stage now measures the arrival of every
port register (registers fed by an input other than the clock and
``scan_en``, and registers that drive an output) and gives each leaf's early
ones a buffer of their own, sized by their count:

::

   Port registers, round 1: 802 at -28.2 to +37.0 ps from the mean of 430.3 ps; 39 leaves with early ones
   Port registers, round 2: 802 at -15.1 to +36.3 ps from the mean of 431.0 ps; 1 leaves with early ones

Before hold repair the worst setup slack was then +9.2 ps. Late port
registers are only reported; the latest is 36 ps after the mean.

Hold cells on the input ports
-----------------------------

Hold repair at FF found 7,998 endpoints below the 10 ps margin, and afterwards
setup was -72.7 ps, all on input ports:

::

    650.0 1108.9 v input external delay
    151.0 1265.0 v hold4953/Y (HB4xp67_ASAP7_75t_R)
     47.7 1312.7 v input155/Y (BUFx2_ASAP7_75t_L)
    118.6 1431.3 v hold4954/Y (HB4xp67_ASAP7_75t_R)
    -72.7   slack (VIOLATED)

The input delay counts from the late mean arrival (458.9 ps with the 5%
derate) and the register captures on its early arrival (407.1 ps), so 52 ps
of the 350 ps kept inside the partition go to the derates before any logic.
At FF the same two ends are 234.7 and 279.8 ps apart, and with the 6.8 ps hold
time and the 10 ps hold uncertainty the port path needs about 62 ps of delay.
One ``HB4xp67`` gives that at FF and takes about 150 ps at SS, and the repair
put two on some ports to reach its margin.

The ECO stage (``flow/scripts/part_eco.tcl``) steps every hold cell on a
failing setup path down one size at a time while the hold slack after it
stays at least 2 ps. Tried on this clock-tree database with estimated wires:

================================== ============ ============
Figure                             before       after
================================== ============ ============
worst setup slack, SS              -68.1 ps     +3.9 ps
worst hold slack, FF               -1.9 ps      -1.9 ps
total negative slack               -1,222 ps    0
================================== ============ ============

The trim is not yet part of the clock tree and global route stages, whose
own repairs therefore still leave these paths failing until the ECO.

Global routing
--------------

With 22% adjustment on M2 and M3 and 12% on M4 to M6 the router finished
without overflow; 20.7% of the resources are used, M6 18.5%. After repair on
the global routes, setup was -37.2 ps (total -97.6 ps), on input ports
(``wr_data[36]``) and on the read data to the output ports
(``u_strip_banks/rp_data_q[0][168]``, -22.4 ps), and hold +0.3 ps.

Detailed routing
----------------

Detailed routing started from a stage that stopped at once: the router no
longer takes ``-bottom_routing_layer`` (DRT-0509), so the layers are now set
by ``set_routing_layers``. The first iteration then took 42 minutes on eight
threads (the machine was shared with the top's routing) and left 24,560
violations, most of them on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1916    117    953     35    605     53    270      9     31
   eolKeepOut           0   5457      0   1349      0   1556      0    439      0     54
   Recheck              9   3455      0   2246      0    533      0    103      0      7
   [INFO DRT-0267] cpu time = 04:52:16, elapsed time = 00:42:16, memory = 17101.18 (MB), peak = 19152.56 (MB)

The second iteration was at 70% with 15,791 violations after 43 minutes,
when the run was stopped and started again with ``ROUTE_END_ITER=1`` as a
time box, so that a routed database could reach sign-off however many
violations it kept. The router counts that limit inclusively and ran two
iterations. The first gave the same 24,560 violations in 57.5 minutes, and
the second had reached 80% with 11,333 violations after 48.5 minutes when
the session's time ran out, so no routed database was written.

The global route left M2 and M3 at a 22% adjustment, which is less than the
cells' pin access needs at 60% utilization with 7,244 ``HB4xp67`` hold cells,
most of them on the scan shift paths. These are the next things to change:
a partition outline that holds 54% after hold repair (about 170.5 um, see
doc/plan.rst, RTL freeze), larger adjustments on M2 and M3 in the global
route, and fewer hold cells on the chains, each judged at global route before
detailed routing starts again.

Not run or not judged
---------------------

The ECO on the routed database, the final database, the GDS, the routed views
and the full sign-off run were not reached. The partition's ``rtl`` check was
run on the global-route database and failed on register names (see
``signoff/pending``).
