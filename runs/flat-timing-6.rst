Flat timing 6: the clean-checkout build at one commit
=====================================================

``make flat-timing`` (two jobs) by hand on the netlists and parasitics of
runs signoff-part-6 and signoff-top-9 (commit ``bfc6395``), in the clone of
run make-signoff-5, after that run's step runner had left it out because
the top's sign-off failed:

::

   PASS setup func SS: worst slack 17.5 ps, 0 endpoints miss, TNS 0.0 ps
   PASS hold func FF: worst slack 4.1 ps, 0 endpoints miss, TNS 0.0 ps
   PASS setup shift SS: worst slack 4469.5 ps, 0 endpoints miss, TNS 0.0 ps
   PASS hold shift FF: worst slack 4.1 ps, 0 endpoints miss, TNS 0.0 ps
   Worst setup overall: 17.5 ps in func, u_kalman/add_operand_q$_DFF_P_/QN -> u_kalman/regs_q[267]$_SDFFE_PN0P_/D
   Worst hold overall: 4.1 ps in func, u_axil_regs/active_mask_q[1][435]$_DFFE_PP_/QN -> u_axil_regs/active_mask_q[0][343]$_DFFE_PP_/SI
   flat timing met

Every master has a timing view and every loaded driver has parasitics, at
the spine and in all four copies. The worst paths lie inside the spine and
equal sign-off's figures for the top alone at those corners.

The farthest strip bank is ``u_part_se`` bank 0 at (395.8, 43.2) um,
325.7 um from the die centre, read by the lanes of ``u_part_nw``. Path 1
(to lane 0): worst setup stage 3, the grant and route register, +346.7 ps
(``u_read_xbar/queue_port_q[0][10]`` to ``u_read_xbar/rp_addr_q[1][19]``);
worst hold stage 1, +14.9 ps. Path 2 (to lane 1): worst setup stage 3,
+302.8 ps; worst hold stage 12, the lane input register, +16.4 ps.

The script checks setup at SS and hold at FF, as the plan asks, so it does
not see the hold miss at SS of run signoff-top-9.
