Flat timing 1: the routed top with four routed partitions
=========================================================

``make flat-timing`` (``flow/measure/flat_timing.py``) timed the top's final
netlist and SPEF of run top-route-4 (route stage's database, no ECO) with
the partition's netlist and SPEF from sign-off run signoff-part-1 in all
four copies, one corner a session, with four sessions side by side. The top
was read from its flow folder, since no sign-off run of the top exists yet:

::

   make flat-timing FLAT_TOP_NETLIST=<top 6_final.v> FLAT_TOP_SPEF=<top 6_final.spef> \
     FLAT_TOP_ODB=<top 6_final.odb> FLAT_JOBS=4

The flow extracts one SPEF for both corners, as sign-off does with its one
set of RC rules.

::

   check  mode   corner  worst ps     TNS ps  misses  worst path
   setup  func   SS        -150.8     -472.3      10  scan_in[14] -> u_part_sw/wr_data_q[67]$_DFFE_PP_/SI
   hold   func   FF         -59.2    -7491.6     563  scan_in[3] -> u_axil_regs/w_data_q[28]$_DFFE_PP_/SI
   setup  shift  SS        4349.2        0.0       0  scan_in[14] -> u_part_sw/wr_data_q[67]$_DFFE_PP_/SI
   hold   shift  FF         -59.2    -7491.6     563  scan_in[3] -> u_axil_regs/w_data_q[28]$_DFFE_PP_/SI

The farthest strip bank is bank 0 of ``u_part_se`` at (395.8, 43.2) um,
325.7 um from the die centre, and its path is followed to both lanes of
``u_part_nw``. Slack of each register stage, in ps:

::

   stage  register reached                 setup func    hold func
       1  ln_req output port register           815.9         15.0
       2  crossbar request queue                564.3        -12.5
       3  grant and route register              339.5         42.1
       4  rp_ input port register               424.4         87.5
       5  bank address register                 478.4        107.4
       6  SRAM pins                             478.9         30.2
       7  bank read register                    566.4        196.3
       8  read-port output register             488.4         93.5
       9  crossbar data input register          687.5        -23.1
      10  crossbar output register              512.0         79.7
      11  ln_rsp input port register            320.7         62.2
      12  lane input register                   543.5         17.9

Setup holds along the farthest-bank path with 320 ps to spare at the worst
stage. The hold misses on it (stage 9, -23.1 ps, partition read data into
the crossbar) follow from the top's tree, which was balanced to the
partition's global-route views: against the routed views the partitions'
registers are clocked 59 ps before the spine's mean (run top-route-4). The
worst misses of either kind start at ``scan_in`` ports, whose budgets the
top's ECO, which was not run, is to repair. The run reports 7 failures;
each is listed in ``signoff/pending`` under the project's own keys.

Not run or not judged
---------------------

A flat run on the top's sign-off netlist and parasitics, which do not exist
yet, and on an ECO'd top.
