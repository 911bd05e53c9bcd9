Sign-off 4 of the top: the first full run
=========================================

A full sign-off run of ``pdaf_top``, every check, on the same database as run
signoff-top-3: the route stage's database of run top-route-5 without the
ECO, finished by hand with the final stage's commands (kept aside in
``build/keep/top-route-5``), with the partition's final views and GDS of run
part-route-4. RTL of commit ``311c122``, flow of commit ``e912df0``, six
cores, beside the top's clock tree and routing of run top-route-6:

::

   signoff run signoff/pdaf_top.toml -D part_views=build/flow/pdaf_part/views \
     -D top_build=build/keep/top-route-5 -j 6 --out build/so-top-4 --record

::

   SIGNOFF OPEN pdaf_top (not signed off): 25 passed; open: routing, ir, lvs, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The run took 70 minutes, 43 of them in DRC. Each open item is a row of
``signoff/pending`` and its figure is that of run signoff-top-3, since the
database is the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - pass
     - setup +10.2 ps at SS, hold +2.9 ps at FF, both modes
   * - clocks, sdc, constrained, exceptions, corners, parasitics, power
     - pass
     - 202.9 mW on the workload, 470,211 um of wire
   * - bench, coverage, mutants
     - pass
     - 11 of 11 bench items; mutants with three survivors: 6 (all),
       ``min_search.sv:84``, the condition ``start`` inverted in the logic of
       ``res_void_q``; 33 (all), ``line_writer.sv:571``, bit 1 of the reset
       value of ``row_frame_q``; 104 (control), ``sad_lane.sv:345``,
       ``sums_void_q`` inverted
   * - gatesim, equiv, rtl
     - pass
     - 16, 6 and 6 items, on the final netlist
   * - drc
     - pass
     - 0 judged markers on 296 of the die's 1,476 windows (sign-off's draw);
       178,313 markers in the 18 rules that stock blocks also break are not
       judged by sign-off
   * - electrical
     - open
     - data slew 0.357 ns at SS on 61 ``u_read_xbar`` pins (the ECO that
       repairs them was not in this database)
   * - routing
     - open
     - 58 violations, every one a top wire against a copy's shapes within
       y 0 to 1.06 um of the copy's own outline at the inner corners
   * - lvs
     - open
     - 2 shorts, ``ln_req_addr[28]``, ``ln_req_addr[31]`` and ``net12449`` into
       ``u_part_ne``; the inside of ``u_part_se`` to ``u_read_xbar/net4787``
   * - ir
     - open
     - VSS 2.93% (20.5 mV) at ``u_part_se``, VDD 2.80% (19.6 mV) at
       ``u_part_nw``, against 2.5%
   * - levels, goals, lock, size, design, structure, placement, crossings,
       grid, macros
     - pass
     -

Causes found
------------

Routing and LVS. The top's database kept the partition master that it read
at the floorplan, the LEF of the partition's placement, whose obstructions
start at y 1.057 um; the routed partition's start at 0.256 um (final) and
0.211 um (route stage). The ECO and final stages linked the database to the
routed LEF, but the tree, the global route and the detailed route ran on the
old master, so the top's router used the strip y 0 to 1.057 um inside each
copy along the channel. Every violation and both shorts lie in that strip at
the copies' inner corners, where the crossbar's wires meet the copies' pins.
The top's clock tree stage now links the placed database to the LEF of the
views in use first (commit ``e35fd8d``).

Data slew. On the 61 pins that missed, the slew after extraction was 1.10 to
1.63 times the global route's estimate (the route stage's databases of run
top-route-5, read in one OpenROAD session: a fresh global route with the
platform's layer adjustment and ``estimate_parasitics -global_routing``,
then the route stage's SPEF). Global route now repairs with a slew margin of
40% (commit ``e35fd8d``).

IR drop. The peaks are at the copies' supply pins, which the top feeds from
M7 straps under M8 and M9 straps of 1.6 um every 10 um per rail (16% of each
layer), fed at one point per strap under each bump. The grid now has 1.8 um
straps every 6 um per rail and feed points every 2 um along each strap under
a pad (commit ``e35fd8d``). The share of the drop in each layer was not
measured.

The three mutant survivors are those that run mutants-1 found to change no
output at the ports: two lane void flags that finish in the same cycle as
their twins, and the reset value of the writer's row frame number, loaded on
the edge that first uses it. No test catches them yet.
