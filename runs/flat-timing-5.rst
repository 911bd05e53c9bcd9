Flat timing 5: the signed-off top at the current RTL
====================================================

``make flat-timing FLAT_JOBS=4`` on the netlists and parasitics of runs
signoff-part-5 and signoff-top-8 (RTL of commit ``89e64ba``, constraints of
commit ``3031c90``), in the clone of run make-signoff-3:

::

   PASS setup func SS: worst slack 3.8 ps, 0 endpoints miss, TNS 0.0 ps
   PASS hold func FF: worst slack 4.6 ps, 0 endpoints miss, TNS 0.0 ps
   PASS setup shift SS: worst slack 4470.4 ps, 0 endpoints miss, TNS 0.0 ps
   PASS hold shift FF: worst slack 4.6 ps, 0 endpoints miss, TNS 0.0 ps
   Worst setup overall: 3.8 ps in func, u_kalman/parity_q$_DFFE_PP_/QN -> u_kalman/divisor_q[24]$_DFFE_PP_/D
   Worst hold overall: 4.6 ps in func, u_kalman/partial_q[35]$_DFF_P_/QN -> u_kalman/partial_q[31]$_DFF_P_/SI
   flat timing met

Every master has a timing view and every loaded driver has parasitics, at
the spine and in all four copies. The worst paths in both checks lie inside
the spine and equal sign-off's figures for the top alone.

The farthest-bank path runs from ``u_part_se`` bank 0 (325.7 um from the
die centre) through the crossbar to the lanes of ``u_part_nw``. Its worst
stage in setup is the crossbar request queue, +316.7 ps for lane 0 and
+254.3 ps for lane 1; in hold, the ``ln_req`` output port register at
+14.9 ps (lane 0) and the lane input register at +16.5 ps (lane 1).

The IR split on the same runs passed: VSS 0.472% in the partition and
1.712% at the top, 2.183% in all; VDD 0.469% and 1.664%, 2.133% in all.
