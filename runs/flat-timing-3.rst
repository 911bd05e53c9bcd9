Flat timing 3
=============

``make flat-timing`` across the hierarchy, on the layouts that sign-off
exported: the top of run top-route-6 (run signoff-top-5's export and
parasitics) and the partition of run part-route-4 (run signoff-part-4), each
with its extracted parasitics, the partition's netlist and SPEF read for each
of the four copies. Flow of commit ``403c403``, whose script prints slack to
0.001 ps:

::

   make flat-timing FLAT_TOP_NETLIST=build/so-top-5/layout/final.v \
     FLAT_TOP_SPEF='build/so-top-5/parasitics/{corner}.spef' \
     FLAT_TOP_ODB=build/so-top-5/layout/final.odb FLAT_JOBS=2

::

   check  mode   corner  worst ps     TNS ps  misses  worst path
   setup  func   SS         -50.5     -128.8       6  scan_in[12] -> u_part_sw/wr_bank_q[0]$_DFFE_PP_/SI
   hold   func   FF          -5.7      -66.7      52  u_part_ne/ln_req_bank[7]$_DFFE_PP_/QN -> u_read_xbar/queue_port_q[0][38]$_DFFE_PP_/D
   setup  shift  SS        4449.5        0.0       0  scan_in[12] -> u_part_sw/wr_bank_q[0]$_DFFE_PP_/SI
   hold   shift  FF          -5.7      -66.7      52  (the same path)

The farthest-bank path runs from ``u_part_se`` strip bank 0, at (395.8, 43.2)
um and 325.7 um from the die centre, through the crossbar to the lanes of
``u_part_nw``. Its worst setup stage is the crossbar's grant and route
register (+342.4 ps for lane 0, +228.9 ps for lane 1). Its worst hold stage
is the crossbar data input register, -0.019 ps
(``u_part_se/u_strip_banks/rp_data_q[0][15]`` to
``u_read_xbar/data_in_q[1][271]``): a miss. The first run of this record
printed slack to 0.1 ps and read that stage's -0.0 ps as met; the script now
prints three decimals (commit ``403c403``), and the figures above are from
its second run on the same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-timing-2
     - flat-timing-3
   * - setup at SS, func
     - -85.4 ps, 13 endpoints
     - -50.5 ps, 6 endpoints
   * - hold at FF
     - -1.5 ps, 1 endpoint
     - -5.7 ps, 52 endpoints

Setup: the misses are still the top's ``scan_in`` ports into the copies'
scan inputs in the functional mode. With the views' slew limit the edge at
the copy's pin is 224 ps (was 343 ps), and the first of the partition's two
hold cells behind the pin takes 179 ps (was 215 ps); the path still misses,
since the top alone times it against the view's fixed setup value, while
flat timing sees the hold cells' delay at the real edge. Hold: 52 paths from
the copies' port registers into the crossbar's registers miss by up to 5.7
ps, which is within the 4 to 6 ps by which flat timing can read a block's
paths worse than the block's views; the top alone met hold with +2.0 ps at
FF. Both stay in ``signoff/pending``.
