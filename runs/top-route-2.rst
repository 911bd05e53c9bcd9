Top routing 2: a tree for the partitions' insertion delay
========================================================

The placed top (``3_place.odb`` of run top-route-1's netlist) was taken
through its own clock tree, global route, detailed route, the ECO stage,
fill and GDS by ``flow/top_route.mk``. The routed partition's views were
not written during the run, so every stage used the views from the
partition's placement. Their clock tree paths are zero, and their clock pin
carries the 1,756 fF of every unbuffered register pin (1,857 and 2,024 fF in
the other views), which no routed partition has. The run used copies in
``build/flow/pdaf_top/early_views`` with that capacitance set to 2 fF, a root
buffer's input. Every figure below is therefore a trial of the flow. The
balancing of the partitions against the spine is real only once
``TOP_PART_VIEWS`` names the routed views.

Commit: working tree on 10a67af.

Clock tree
----------

The tree builder gave three kinds of trouble. It put the partitions' clock
pins on its macro tree, which a top built that way clocked apart from its
registers, so the four pins are taken off ``core_clk`` before the tree is
built. They are fed afterwards from the clock port through a trunk buffer,
a buffer between the four pins in the die's centre and a buffer at each
pin, and the partitions' registers are counted as pin arrival plus the
view's insertion delay (the midpoint of ``min_clock_tree_path`` and
``max_clock_tree_path``).

The builder balanced the divider's clock gate as though ``axil_clk``
started at the gate's output, and put 17 delay buffers ahead of it:

::

   GROUP core_clk n=7787 mean=381.6 min=329.3 max=424.4
   GROUP axil_clk n=98 mean=885.4 min=876.1 max=888.0

The chain is removed, the gate is hung on the clock port's net, and delay
buffers ahead of it bring ``axil_clk`` to the mean of ``core_clk``.

The gated branches of ``core_clk`` were spread from 330 to 424 ps at SS, and
setup before repair was -51.7 ps, against -41.3 ps once they were evened
out. Each gate whose registers are
early gets a delay buffer ahead of it, a round at a time; a late gate is
moved once a level up the tree. That took the gates' means to 367 to 416 ps.
The partitions and the spine are then balanced by delay buffers ahead of
the partitions' trunk or the spine's trunk, within 8 ps at SS.

Two traps of the timer were met. With both corners loaded, ``axil_clk`` gets
the slow corner's latency up to the divider at the fast corner too, which
read -128 ps of hold where the fast corner alone reads +9 ps. The tree is
therefore built and balanced with the slow views alone, hold is repaired
with ``axil_clk``'s paths left out, and ``flow/scripts/top_clock_report.tcl``
times each corner in a session of its own. After the tree was edited in
odb, the wires had to be estimated after the constraints were read again,
or the new clock nets had no wires and ``core_clk`` read 140 ps early.

The clock report of ``4_cts.odb`` (placement estimates):

.. list-table:: Mean clock arrival and spread, in ps
   :header-rows: 1

   * - Group
     - SS mean
     - SS min to max
     - FF mean
     - FF min to max
   * - spine ``core_clk`` (7,787 registers)
     - 377.1
     - 363.6 to 416.7
     - 233.4
     - 223.2 to 252.3
   * - free tree (3,168)
     - 376.8
     - 371.5 to 386.4
     - 234.8
     - 231.5 to 241.5
   * - gated, mean of each of 83 gates
     - 381.3
     - 367.2 to 416.4
     - 233.6
     - 223.6 to 251.3
   * - spine ``axil_clk`` (98)
     - 371.3
     - 361.4 to 374.6
     - 210.6
     - 207.5 to 212.2
   * - each partition copy, pin plus 0 ps
     - 372.6 to 372.8
     - \-
     - 235.5 to 235.6
     - \-

At SS the group means lie within 5.9 ps of each other. At FF ``axil_clk`` is
22.8 ps early, since its delay buffers scale with the corner unlike the
wire-heavy tree above the registers. Setup at SS alone was +2.4 ps and hold
at FF alone +9.4 ps.

Global route
------------

Global routing on M2 to M7 at the platform's 25% adjustment ended without
overflow:

::

   M2              562261        163953           29.16%             0 /  0 /  0
   M3              766424        252799           32.98%             0 /  0 /  0
   M5              566049        141457           24.99%             0 /  0 /  0
   M7              354948         53253           15.00%             0 /  0 /  0
   Total          3187595        774462           24.30%             0 /  0 /  0

Setup was -34.0 ps before repair and -6.2 ps after it (total -60.5 ps), all
in the filter. The worst path loses its 57 ps to the 5% derates on a clock
of 380 ps whose launch and capture branches part near the root:

::

    416.7  416.7   clock network delay (propagated)
     76.6  493.3 ^ u_kalman/kind_mul_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    360.0 1360.0   clock network delay (propagated)
      4.9 1334.8   clock reconvergence pessimism
     -6.2   slack (VIOLATED)

Hold repair added 482 delay cells and ended at +9.5 ps.

Detailed route
--------------

RESULT_PENDING

.. list-table:: Figures at SS (setup) and FF (hold)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area with the copies (um2)
     - Time
   * - clock tree, before repair
     - -41.3
     - -6,477
     - \-
     - \-
     - \-
     - 111,182
     - \-
   * - clock tree
     - +2.4
     - 0
     - +9.4
     - \-
     - \-
     - 111,694
     - 24 min
   * - global route, before repair
     - -34.0
     - -5,092
     - \-
     - 0
     - \-
     - \-
     - \-
   * - global route
     - -6.2
     - -60.5
     - +9.5
     - 0
     - \-
     - 111,754
     - 10 min

Not run or not judged
---------------------

RESULT_PENDING
