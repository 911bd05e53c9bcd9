Sign-off 7 of the top: SIGNOFF FAIL, crossings and setup
========================================================

The top's sign-off in run make-signoff-3, on the database that the flow
built there (RTL of commit ``89e64ba``, constraints of commit ``0971029``),
with the partition's final views:

::

   signoff run signoff/pdaf_top.toml -j 13 --record -D part_views=build/flow/pdaf_part/views

::

   SIGNOFF FAIL pdaf_top (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record

It took 51 minutes, 35 of them in DRC. ``--record`` wrote its figures to
``runs/signoff.csv`` in the clone; the next run recorded over them.

The two failures:

- crossings, ``unlisted/func``: the setup false path then on ``scan_in``
  (commit ``70b6869``) leaves those inputs untimed in setup, and sign-off
  took them as asynchronous inputs: 16 crossings into the copies' scan
  inputs with no ``[[crossing]]`` entry. Commit ``489c850`` gives them a
  two-cycle setup multicycle instead, which keeps them timed against
  ``core_clk``, and commit ``3031c90`` limits it to paths into ``core_clk``
  registers.
- slack, ``setup/func/SS``: -45.3 ps, lens_ready to the clock gate
  ``u_kalman/_15857_`` (its ENA), 3 of 17,616 endpoints, -59.1 ps in all.
  The ECO's hold repair at FF had put a 106 ps hold cell behind lens_ready,
  and its route of every net moved two ``u_kalman`` paths a few ps. The
  final stage now makes threshold-twin swaps for setup at SS (commit
  ``496d527``; run make-signoff-3, The final stage again).

Figures that passed: hold +4.0 ps at SS, +6.0 ps at TT and +4.6 ps at FF in
both modes; setup +107 ps at TT and +179 ps at FF; shift setup +4,497 ps;
clock skew 82.1 ps, port skew 31.7 ps, clock slew 54.8 ps; DRC 0 on the
drawn windows; LVS and routing (0 violations) passed, antenna not applicable; IR drop
1.712% (VSS); 202.95 mW on the workload; gate simulation 16 of 16; mutants
with survivors 6, 33 and 104 as before; coverage 97.0% of lines and 96.1%
of branches.
