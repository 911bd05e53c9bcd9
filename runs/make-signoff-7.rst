Make signoff 7: the top rebuilt with its arrays mapped word by word
===================================================================

The clone of run make-signoff-6 (its build folder kept) moved to commit
``8968c7a``, which maps the spine's register arrays word by word in
synthesis, and ``make top-eco`` rebuilt the top from synthesis to its ECO
there (11:48 to about 14:10). The partition's stages were up to date, since
none of their inputs had changed. ``make signoff RECORD=1`` then ran three
times in that clone, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT
and PYTHON_EXE set:

- at commit ``beb2612`` (the final stage's slew swaps and its hold session
  at FF): the final stage stopped, since the resizer's threshold swap had
  given the port buffer ``output425`` (BUFx2) the master HB2xp67, which the
  stage's twin check refused; it had also taken the worst setup slack at SS
  from -12.5 to -37.4 ps. That run's partition sign-off went on to pass and
  collided with the next run's;
- at commit ``73875cc`` (the final stage's own setup swaps), started while
  the first run's partition sign-off still held its folder: its partition
  sign-off was refused ("another run is using"), and it was stopped;
- at commit ``73875cc`` again, from 15:06 to 16:11. This is the run recorded
  here. Its steps found every stage through the ECO up to date and ran the
  top's final stage, the GDS and all sign-off steps.

Flat timing and the IR split, which the step runner holds back after a
failed top sign-off, were run by hand on the same databases afterwards.
Logs in the clone's ``build/steps/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - top, synthesis to ECO (``make top-eco`` at ``8968c7a``)
     - pass
     - synthesis 106 s, floorplan to placement 216 s, tree 693 s, global
       route 1,427 s, route 2,873 s, ECO 2,993 s
   * - fourstate, latency, part-build
     - pass (up to date)
     - 5 s each
   * - part-signoff (``-j 6 --record``)
     - SIGNOFF PASS, 27 checks (run signoff-part-8)
     - 1,450 s
   * - top-build (``make top-gds``): final stage, GDS, picture, clock report
     - pass
     - about 8 minutes
   * - power-sources, utilization, slvt-share, scan-in-proof, scan-flush
     - pass
     - 5 s to 515 s
   * - top-signoff (``-j 13 --record``)
     - SIGNOFF FAIL: 26 passed; ``clocks`` failed, and ``electrical`` and
       ``rtl`` failed only on their pending rows, which nothing fails under
       (run signoff-top-12)
     - 2,068 s
   * - flat-timing, ir-split
     - not run by the step runner; run by hand on the same databases
     - see below

The partition (run signoff-part-8)
----------------------------------

The same database as run make-signoff-6, with the same figures: SIGNOFF
PASS, 27 checks, setup +8.894 ps at SS, hold +6.072 ps at FF, 46.884 mW.

The top
-------

- Synthesis: 41,011 cells; the crossbar's ``data_in_q`` now has the RTL's
  [port][bit] names, ``data_in_q[0..7][0..127]``, where the earlier
  netlists had ``data_in_q[0..1][0..511]``.
- Tree: 5,102 hold buffers at the both-corner repair, then 113 at WC and 25
  at BC. Global route: 415 hold buffers, setup -1.67 ps and hold +2.92 ps
  after repair.
- Route: 0 violations.
- ECO at SS: setup +1.8 ps as routed, no slew or capacitance miss, hold at
  SS +8.2 ps with the shift paths; nothing repaired.
- ECO at FF: hold -4.6 ps, repaired to +10.0 ps by 21 hold buffers (129
  cells changed); all 49,710 nets routed again, 0 violations.
- Final stage, on the ECO's routed wires: setup at SS -12.5 ps
  (``scan_out[7]``) and -4.4 ps (``u_kalman/divisor_q[30]``, behind the
  ECO's hold cell ``hold13805``), mended by three threshold swaps
  (``output425`` and ``place6859`` to SLVT, ``hold13805`` to LVT) to
  +7.5 ps; hold at SS +25.2 ps, no hold swap; one net over the slew target
  of 304 ps (``ln_rsp_data[502]``, 305.7 ps), mended by the LVT twin of its
  driver (253.3 ps). The session at FF kept all four swaps (worst hold at
  FF +4.3 ps before and after).

The top's sign-off (run signoff-top-12)
---------------------------------------

SIGNOFF FAIL, 26 checks pass.

- ``clocks``: clock slew at TT 100.84 ps against 60 ps on 9 of 7,886 clock
  pins in both modes, worst ``u_line_writer/skid_data_q[127]`` CLK. The
  leaf ``clkbuf_4_1__f_u_line_writer/_1911_`` (BUFx12, LVT), behind a
  ``u_line_writer`` clock gate, drives six sinks from y 218 um to 335 um
  through 17.6 fF of wire (read in a timing session of the final database
  at TT, by hand). No stage after the tree checks clock slew at TT. Listed
  in ``signoff/pending``.
- ``rtl``: every item passes (7,974 registers' next states and 1,808 copy
  inputs proved equal to the RTL); the check fails only because the pending row for it is still
  there. The row is removed.
- ``electrical``: every item passes (no slew over 0.32 ns at SS); it fails
  only on its pending row, which is removed.
- Setup +15.1 ps at SS, hold +25.2 ps at SS and +4.3 ps at FF; port
  registers within 23.1 ps of the mean arrival; IR drop 1.712%; 202.9 mW;
  470,439 um of wire; DRC 0 on sign-off's windows; coverage 97.0% of lines
  and 96.1% of branches; mutants 28 of 30 and 19 of 20 (survivors 6, 33 and
  104, as before).

By hand on the same databases
-----------------------------

- IR split (``make ir-split``): VSS 1.712% at the top, 2.184% at both
  levels; passes.
- Flat timing (``make flat-timing``, run flat-timing-8): met in both modes,
  setup +15.1 ps at SS (``u_kalman/parity_q`` to ``u_kalman/divisor_q[30]``),
  hold +4.3 ps at FF; the farthest-bank paths (``u_part_se`` bank 0 to
  ``u_part_nw``'s lanes) at +348.2 ps setup and +14.2 ps hold at their worst
  stage.
