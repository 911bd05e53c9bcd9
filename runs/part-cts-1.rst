Partition tree stage 1: clock gates taken off the tree builder's delay buffers
==============================================================================

Why: the partition's port registers reached 58.3 ps after the mean clock
arrival at SS in run signoff-part-11, against sign-off's 50 ps. The tree
stage of run make-signoff-10 (commit ``5c4fb80``) printed the same as run
make-signoff-9's: after its three rounds of delaying early port registers,
800 port registers at -17.8 to +43.7 ps from the mean of 399.0 ps.

Read: a session on that run's ``4_cts.odb`` (slow views, estimated wires)
listed the port registers over +20 ps from the mean with their clock path.
The 34 over +30 ps (``ln_req_addr``, ``ln_req_bank`` and ``rp_addr_q``, at
+42.9 to +44.2 ps) all stand behind the clock gates ``_1027_``, ``_1028_``
and ``_1033_``, whose clock comes from ``clknet_leaf_8_core_clk`` through
``delaybuf_0_core_clk`` (BUFx12), a delay buffer of the tree builder's
that drives only those three gates. The next group, behind gates without a
delay buffer, sat at +22 ps.

Change: ``flow/scripts/part_cts.tcl`` takes the clock gate of any port
register over +30 ps from the mean off the tree builder's delay buffers
(``delaybuf_*``) ahead of it and hangs it on their input net; a delay buffer
left without a load is removed. The early rounds run after it.

Run: ``make part-views`` in the work tree with the change, from the same
placement (stages through scan rebuilt from the same inputs; the tree
stage's log shows the same worst slack as run make-signoff-10's before the
tree, -32.76 ps setup and -125.65 ps hold), at fourteen threads and low
priority beside run make-signoff-10. The tree stage printed:

::

    Clock gate _1028_: taken from clknet_leaf_8_core_clk, ahead of delaybuf_0_core_clk
    Clock gate _1027_: taken from clknet_leaf_8_core_clk, ahead of delaybuf_0_core_clk
    Clock gate _1033_: taken from clknet_leaf_8_core_clk, ahead of delaybuf_0_core_clk
    Removed delaybuf_0_core_clk, left without a load
    Late port registers over +30 ps from the mean of 397.9 ps: 34; clock gates moved ahead of delay buffers: 3; delay buffers removed: 1
    Port registers, round 1: 800 at -29.1 to +29.9 ps from the mean of 397.9 ps; 53 leaves with early ones
    Port registers, round 2: 800 at -18.4 to +29.0 ps from the mean of 398.8 ps; 10 leaves with early ones
    Port registers, round 3: 800 at -17.9 to +28.8 ps from the mean of 398.9 ps; 7 leaves with early ones

After the stage's repairs the same session read setup +1.29 ps and hold
+3.70 ps (run make-signoff-10's tree stage: +1.29 and +3.65). The same
listing on the stage's ``4_cts.odb`` put the latest port registers at
+29.3 ps (``u_part_ctl/res_defocus[15]``, behind gate ``u_part_ctl/_108_``,
no delay buffer). Global route then read setup -4.45 ps and hold +2.69 ps
after its repairs (run make-signoff-10: -2.82 and +3.84).

First start: the detailed route was stopped at 90% of its first pass (16
minutes, 23.7 GB), since beside run make-signoff-10's ECO route (25 GB) it
left under 1 GB of the machine's 47 GB.

Second start at 03:25, at six threads (``ROUTE_THREADS=6``, so not the
database that the flow's fourteen threads give), low priority, with a guard
that stops it when under 4 GB stays free. Tree stage as above (latest port
register +28.8 ps after the rounds). Detailed route 3,175 s, 0 violations.
Its ECO read setup +4.3 ps at SS and hold -0.4 ps at FF before its repairs
(run make-signoff-10: +0.6 and -3.2), and the guard stopped it at 04:44 in
the ECO's route, beside the top's ECO route.

Port registers on the routed databases, by
``flow/scripts/port_register_report.tcl`` (slow views, the stage's
extracted SPEF; a report, no verdict):

.. list-table::
   :header-rows: 1

   * - Database
     - Mean arrival
     - Port registers from the mean
     - Latest
   * - make-signoff-10, final (sign-off read 58.28 ps, mean 356.2 ps)
     - 356.2 ps
     - -6.9 to +58.3 ps
     - ``ln_req_addr[13]``, behind ``_1027_`` and ``delaybuf_0_core_clk``
   * - make-signoff-10, route before the ECO
     - 356.0 ps
     - up to +58.8 ps
     - ``ln_req_addr[10]``
   * - this run, route before the ECO
     - 357.0 ps
     - -6.7 to +40.2 ps
     - ``u_part_ctl/res_defocus[15]``, behind ``u_part_ctl/_108_``, no
       delay buffer

The report reads sign-off's figure on the final database of run
make-signoff-10, and the ECO moved that run's latest register by 0.5 ps.
Not done: the change's ECO, final stage and sign-off. Whether sign-off's
port skew falls under 50 ps is therefore not shown; the report puts it at
about 40 ps before the ECO.
