Partition routing 1: hold repair and the pin edge
=================================================

The first run of ``pdaf_part`` past placement built the clock tree, repaired
hold and reached global routing, where a few edges by the pins stayed
congested. Detailed routing, the final views, the GDS and the full sign-off
were not reached.

Clock tree
----------

The banks' clock pins were taken off ``core_clk`` before the tree was built
and hung on the nearest register leaf afterwards:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 63 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3197 sinks.
   Hung u_strip_banks/g_bank\[0\].u_sram/u_macro/clk on clknet_leaf_112_core_clk_regs, driver 45.6 um away
   Hung u_strip_banks/g_bank\[2\].u_sram/u_macro/clk on clknet_leaf_210_core_clk_regs, driver 6.4 um away

The 63 sinks of the first net are the clock gates. The registers' clock
arrival is 368 to 470 ps at SS (mean 413 ps) and 215 to 281 ps at FF. The
setup skew of 280 ps that ``report_clock_skew`` prints is the clock-gating
check, between a register and a gate that is clocked 200 ps earlier, and not
skew between registers. Strip bank 0 is clocked at 499 ps at SS, about 50 ps
after the registers around it.

Note that ``report_clock_latency`` with two corners loaded pairs the fast
minimum with the slow maximum (202 to 502 ps), so each corner must be
reported on its own (``-scenes``).

Hold
----

With both corners loaded and the scan shift paths timed, hold repair found
8,066 endpoints below the 10 ps margin, the worst on a scan input:

::

   [INFO RSZ-0046] Found 8066 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% | -82.744 | -101112.266 | cfg_part_id_q[1]$_DFF_P_/SI

With plain buffers alone the repair stopped at its limit of 20% of the
instances:

::

       final |  1 | 11362 | 0 | +5.7% | -16.974 | -2210.859 | cfg_part_id_q[1]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The platform's list of cells not to use bars the ``HB`` delay cells with every
other ``xp`` cell. They were freed for hold repair alone, and the repair then
ended with 6,951 delay cells, a worst hold slack of +3.8 ps at FF (inside the
margin, RSZ-0064) and 4.9% more area.

The delay cells cost setup on the input ports. An input counts its 650 ps
budget from the mean clock arrival with a minimum of 0, so the port register
needs hold delay at FF, and two ``HB4xp67`` cells that give it there take
250 ps at SS:

::

    650.0 1090.6 v input external delay
    131.7 1226.2 v hold4751/Y (HB4xp67_ASAP7_75t_R)
     42.2 1268.4 v input71/Y (BUFx2_ASAP7_75t_L)
    117.1 1385.6 v hold4752/Y (HB4xp67_ASAP7_75t_R)
    -37.9   slack (VIOLATED)

Global routing
--------------

With the platform's 25% layer adjustment, six edges stayed one track over
after 50 rounds while the layers were 22% used, and the router stopped:

::

   M2              489881        137255           28.02%             1 /  0 /  1
   M4              522042         90607           17.36%             1 /  0 /  4
   M6              423964         83198           19.62%             1 /  0 /  1
   Total          2686842        603302           22.45%             3 /  0 /  6
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge lies in the pin zone, at x = 152.2 um and y = 16 to
28 um, where the horizontal port nets (``rp_data``, ``ln_rsp_data``) meet the
east edge. The run was repeated at 22%, with eight rounds, and was allowed
to keep its overflow. It ended with twelve edges over, all one track, and the
router asked for 12%:

::

   M4              523213         87313           16.69%             2 /  0 /  4
   M5              572659         62864           10.98%             0 /  1 /  4
   Total          2767539        591284           21.36%             4 /  1 / 12
   [WARNING GRT-0704] Try reduce the layer adjustment from 22% to 12%

On the global routes, before any repair there, setup was -55.6 ps (total
-344 ps) and hold -26.0 ps. The repair of slew added seven buffers, and the
incremental routing after it was stopped after ten minutes at the end of the
time box, so no global-route database was written.

.. list-table:: Figures at SS (setup) and FF (hold)
   :header-rows: 1

   * - Figure
     - placement
     - clock tree
     - global route, before repair
   * - worst setup slack
     - +59.0 ps
     - -37.9 ps
     - -55.6 ps
   * - total negative slack
     - 0
     - -177 ps
     - -344 ps
   * - worst hold slack
     - -10.8 ps (ideal)
     - +3.0 ps
     - -26.0 ps
   * - instances
     - 49,835 cells
     - 63,845
     - 63,852
   * - area with banks
     - \-
     - 15,307 um2, 60%
     - \-

Not run or not judged
---------------------

Detailed routing, fill, the final database, the DEF, the GDS, the picture of
the routed partition and the full sign-off were not reached. Sign-off's
function and logic groups were run on the netlist after the clock tree, and
failed on three counts that routing does not change:

* ``equiv`` and ``rtl``: every register differs, because the configuration
  lists no ``[[inserted]]`` scan.
* ``gatesim``: every run fails from random starts, on both the synthesised and
  the final netlist, at the assertion ``line_writer.sv:647`` (new row in the set
  of the third queued row).

``bench``, ``coverage``, ``crossings``, ``mutants``, ``structure`` and ``size``
passed.
