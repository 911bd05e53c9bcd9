Partition placement 1: the reset input
======================================

The first placement of ``pdaf_part`` at 1.0 GHz missed setup by 58.9 ps, with
a total of -31.6 ns. Every one of the worst paths started at the port
``sync_rst_n``:

::

   Startpoint: sync_rst_n (input port clocked by core_clk)
   Endpoint: g_lane[0].u_lane/carry_q[1][6]$_SDFF_PP0_
        650.0  650.0 v input external delay
         46.3  696.3 v input374/Y (BUFx12_ASAP7_75t_R)
         ...
         23.3 1002.0 v g_lane[0].u_lane/_25585_/Y (AO21x1_ASAP7_75t_SL)
                -54.8   slack (VIOLATED)

The reset entered the partition unregistered and fanned out to the
synchronous reset of about 10,000 flip-flops in the 350 ps that the port
budget leaves inside. Every other partition input is registered at the port.
The fix registers ``sync_rst_n`` at the port and once more before it drives
the partition (``rst_port_q``, ``rst_n_q`` in ``pdaf_part``), which delays the
partition's reset by two cycles. The partition bench was changed to expect
that latency.

======================= ============ ============
Figure                  before       after
======================= ============ ============
worst setup slack       -58.9 ps     +61.6 ps
total negative slack    -31,619 ps   0 ps
worst hold (ideal)      -10.6 ps     -10.7 ps
======================= ============ ============

The worst path after the fix is a port register to ``scan_out[2]``, which
holds a functional output budget of 650 ps in ``func``. Hold is before any
repair, with ideal clocks, and was not judged.
