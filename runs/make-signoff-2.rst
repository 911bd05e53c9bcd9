Make signoff 2: the partition's gate simulation finds a power-up fault
=====================================================================

``make signoff`` at commit ``70b6869`` (the top's scan input exception),
fast-forwarded to ``b0e80b0`` (measurement docs and scripts only) at 10:10,
in the clone of run make-signoff-1 with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set, started at 10:07. It is not a clean
checkout: the partition's stages were up to date from run make-signoff-1,
whose inputs they share, so ``part-build`` passed in 5 s. The top was built
again from synthesis, since its RTL (commit ``99d94cd``) and constraints had
changed. Logs in the clone's ``build/steps-make-signoff-2/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - part-build, fourstate, latency
     - pass
     - 5 s, 5 s, 20 s
   * - part-signoff (``-j 6``)
     - SIGNOFF FAIL: 27 passed; gatesim failed (below)
     - 1,290 s
   * - top-build
     - stopped by hand in the ECO stage at 11:42, once the gate
       simulation's finding called for an RTL change
     - tree 340 s, global route 723 s, route 4,086 s
   * - top-signoff, flat-timing, ir-split
     - not run: their inputs had failed
     - \-

The gate simulation
-------------------

Sign-off's ``gatesim`` check plays the top-level bench with the partition
as its synthesized and its final netlist, from power-up states of all ones
and of seeds 1 to 3. Every test failed from seed 2 at both netlists with
``ERROR cycle 24: bvalid with no write open``. The same bench on the RTL
alone, built by the project with Verilator's random power-up values, fails
the same way from seed 2 and passes from the other states, so the fault is
in the RTL, not in the netlist.

A core reset holds ``axil_clk`` still, and the register file's handshake
flip-flops keep their power-up values until the first ``axil_clk`` edge
after the reset, where a master samples them. Commit ``99d94cd`` moved that
edge three cycles later, into the first cycle that the bench monitors; the
fault was in the frozen RTL too, three cycles before the monitors started.
Run make-signoff-1's partition sign-off passed ``gatesim`` on the frozen
RTL for that reason. The fix is commit ``89e64ba`` (doc/plan.rst, RTL
changes after the freeze; doc/verification.rst, Power-up states).

The top
-------

- Tree: 5,748 hold buffers at the both-corner repair, 101 at WC and 24 at
  BC afterwards.
- Global route: setup -2.17 ps after repair, hold +8.70 ps, no overflow.
- Route: 0 violations, 68 minutes.
- ECO, first session: routed setup +11.4 ps at SS, no slew or capacitance
  miss; hold -9.53 ps at SS on one endpoint, one hold buffer. With a cell
  added, the second session routes every net again (about 70 minutes); the
  run was stopped as it began.

This database holds the RTL of commit ``99d94cd`` and is not signed off.
