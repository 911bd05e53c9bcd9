Flat timing 2
=============

``make flat-timing`` across the hierarchy, on the layouts that sign-off
exported: the top's route-stage database of run top-route-5 without the ECO
(run signoff-top-3) and the partition of run part-route-4 (run
signoff-part-4), each with its extracted parasitics, the partition's netlist
and SPEF read for each of the four copies:

::

   make flat-timing FLAT_TOP_NETLIST=build/so-top-3/layout/final.v \
     FLAT_TOP_SPEF='build/so-top-3/parasitics/{corner}.spef' \
     FLAT_TOP_ODB=build/so-top-3/layout/final.odb FLAT_JOBS=4

::

   check  mode   corner  worst ps     TNS ps  misses  worst path
   setup  func   SS         -85.4     -492.3      13  scan_in[4] -> u_part_nw/wr_bank_q[0]$_DFFE_PP_/SI
   hold   func   FF          -1.5       -1.5       1  u_part_nw/u_strip_banks/rp_data_q[0][15]$_DFFE_PP_/QN -> u_read_xbar/data_in_q[0][15]$_DFF_P_/D
   setup  shift  SS        4414.6        0.0       0  scan_in[4] -> u_part_nw/wr_bank_q[0]$_DFFE_PP_/SI
   hold   shift  FF          -1.5       -1.5       1  (the same path)

The farthest-bank path runs from ``u_part_se`` strip bank 0, at (395.8, 43.2)
um and 325.7 um from the die centre, through the crossbar to the lanes of
``u_part_nw``. Its worst stages are the crossbar's grant and route register
(setup +298.4 ps, lane 1) and the crossbar data input register (hold +4.2
ps). Every stage passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-timing-1
     - flat-timing-2
   * - setup at SS, func
     - -150.8 ps, 10 endpoints
     - -85.4 ps, 13 endpoints
   * - hold at FF
     - -59.2 ps, 563 endpoints
     - -1.5 ps, 1 endpoint

The hold repair one corner at a time and the tree balanced to the routed
partition (run top-route-5) took the hold misses from 563 to one, a
partition's read data into the crossbar, 1.5 ps short, which is within the
4 to 6 ps by which flat timing can read a block's inner hold worse than the
block alone. The setup misses are the top's ``scan_in`` ports into the
copies' scan inputs in the functional mode, timed from the ports' input
delay through the top's wires to the far copies. Both stay in
``signoff/pending``. The top's layout is the route stage's, without the ECO.
