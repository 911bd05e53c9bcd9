Make signoff 8: the clock leaf split in the top's ECO
=====================================================

The clone of runs make-signoff-6 and make-signoff-7 (its build folder kept)
moved to commit ``bb6109b``, which splits the top's far clock leaves in the
first session of the ECO (``flow/scripts/clock_leaves.tcl``) and adds a
clock slew report at TT to the final stage
(``flow/scripts/top_clock_slew.tcl``). ``make signoff RECORD=1`` then ran
twice there, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set:

- at commit ``bb6109b``, from 17:05 to 19:16 on 2026-12-24. Its steps found
  the partition's stages and the top's stages through the route up to date
  (their inputs had not changed) and ran the top's ECO, final stage, GDS and
  every sign-off step. The top's sign-off (run signoff-top-13) failed only
  on the pending row ``pdaf_top:clocks``, under which nothing failed any
  more; the row was removed at commit ``8a1ad16``. A dry run of CI ran on
  the same machine at low priority during its ECO, which lengthened the
  ECO's route;
- at commit ``8a1ad16``, from 19:21 to 20:33. Every build stage was up to
  date; the sign-off steps ran again on the same databases, and all 13
  steps passed: SIGNOFF PASS at both levels (runs signoff-part-10 and
  signoff-top-14), flat timing met (run flat-timing-9), IR split within its
  limits.

Not one make from a clean checkout at one commit: the top's stages through
the route come from run make-signoff-7's clone (``make top-eco`` at
``8968c7a``), the partition's from run make-signoff-6. Logs in the clone's
``build/steps/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - fourstate, latency, part-build
     - pass (up to date)
     - 5 s each
   * - top-build (``make top-gds``) at ``bb6109b``: ECO, final stage, GDS,
       picture, clock reports
     - pass
     - 5,061 s in all: ECO at SS 98 s, ECO at FF and route 4,421 s, then
       the final stage, GDS and reports
   * - part-signoff at ``bb6109b`` (``-j 6 --record``)
     - SIGNOFF PASS, 27 checks (run signoff-part-9)
     - 1,685 s
   * - power-sources, utilization, slvt-share, scan-in-proof, scan-flush
     - pass
     - 5 s to 525 s
   * - top-signoff at ``bb6109b`` (``-j 13 --record``)
     - SIGNOFF FAIL: 28 passed; ``clocks`` failed only on its pending row
       (run signoff-top-13)
     - 2,010 s
   * - flat-timing, ir-split at ``bb6109b``
     - not run: the step runner holds them back after a failed top sign-off
     - \-
   * - fourstate, latency, part-build, top-build at ``8a1ad16``
     - pass (up to date)
     - 5 s each
   * - part-signoff at ``8a1ad16``
     - SIGNOFF PASS, 27 checks (run signoff-part-10)
     - 1,540 s
   * - power-sources, utilization, slvt-share, scan-in-proof, scan-flush at
       ``8a1ad16``
     - pass
     - 5 s to 85 s
   * - top-signoff at ``8a1ad16``
     - SIGNOFF PASS, 29 checks (run signoff-top-14)
     - 2,180 s
   * - flat-timing, ir-split at ``8a1ad16``
     - pass (run flat-timing-9)
     - 460 s, 5 s

The top's ECO at ``bb6109b``
----------------------------

- The routed database as in run make-signoff-7: setup +1.8 ps at SS, hold
  at SS +8.2 ps with the shift paths, no slew or capacitance miss.
- Clock leaves: seven leaves behind ``u_line_writer``'s clock gates
  ``_1911_`` and ``_1912_`` reached 54.9 to 94.7 um; six got a copy of
  their buffer (``clkbuf_leaf_split_1`` to ``_6``, BUFx12 LVT, driving 1 to
  6 registers each) and one (``clkbuf_4_4__f_u_line_writer/_1912_``, with
  its dummy load ``clkload420``) moved 67.8 um south to its six registers.
  No leaf then reached beyond 43.2 um.
- The session at SS read those nets without wires: setup -7.5 ps at
  ``u_line_writer/skid_data_q[127]``, mended by one threshold swap to
  +11.6 ps; hold at SS -0.06 ps, mended by one hold buffer to +13.4 ps.
- The session at FF: hold -10.4 ps, repaired to +10.0 ps by 136 hold
  buffers; 146 cells changed, so all 49,695 routed nets were routed again,
  0 violations.
- Final stage on the ECO's wires: setup at SS -13.0 ps (``scan_out[7]``),
  mended by two threshold swaps (``place6859`` and ``output425`` to SLVT)
  to +1.3 ps; hold at SS +23.3 ps; no net over the slew target of 304 ps;
  the session at FF kept both swaps (worst hold at FF +6.6 ps before and
  after). Clock slew at TT in the stage's report: worst 31.0 ps
  (``u_line_writer/main_data_q[21]``), 0 of 7,890 register clock pins over
  60 ps.

The partition (run signoff-part-9)
----------------------------------

The database of run make-signoff-6, with the same figures: SIGNOFF PASS,
27 checks, setup +8.894 ps at SS, hold +6.072 ps at FF, 46.884 mW, IR drop
0.472%, clock slew 42.0 ps at TT.

The top's sign-off (run signoff-top-13)
---------------------------------------

SIGNOFF FAIL, 28 checks pass. ``clocks`` passes every item but fails on
the pending row ``pdaf_top:clocks`` ("nothing fails under the pending row"):
clock slew at TT 30.98 ps against 60 ps, 0 of 7,886 pins over; port
registers within 26.0 ps of the mean arrival at SS, 24.6 ps at TT and
23.1 ps at FF against 50 ps.

- Setup +1.299 ps at SS (``u_kalman/regs_q[352]`` to
  ``u_kalman/divisor_q[30]``), hold +23.3 ps at SS and +6.6 ps at FF
  (``u_line_writer/tail_live_q`` to ``u_line_writer/tail_row_q[3]`` SI);
  shift: setup +4,499.1 ps.
- Data slew at most 0.2982 ns at SS; IR drop VSS 1.712%, VDD 1.664%;
  202.9 mW; 469,996 um of wire; routing and DRC 0; coverage 97.0% of lines
  and 96.1% of branches; mutants 28 of 30 and 19 of 20 (survivors 6, 33 and
  104, as before); 49,042 cells placed, SLVT 13.4%.

The second run at ``8a1ad16``
-----------------------------

- Partition (run signoff-part-10): SIGNOFF PASS, 27 checks, with the
  figures of run signoff-part-9.
- Top (run signoff-top-14): SIGNOFF PASS, 29 checks, with the figures of
  run signoff-top-13 above; ``clocks`` now passes.
- Utilization (``make utilization``): partition (cells + macros) over the
  core 53.2%, outline 172.632 um square; die 405.258 x 351.384 um, notch
  30.000 x 60.210 um; north-south channel 6.120 um on both sides.
- SLVT share: partition 10.9% (6,629 of 60,964 cells), top 13.4% (6,575 of
  49,042).
- Scan flush: partition 4 of 4 chains, top 20 of 20, each break case
  failing as it should.
- Flat timing (run flat-timing-9): setup +1.3 ps at SS in the functional
  mode (``u_kalman/regs_q[352]`` to ``u_kalman/divisor_q[30]``), hold
  +6.1 ps at FF (inside ``u_part_nw``, ``wr_data_q[64]`` to
  ``u_strip_banks/rp_data_q[0][59]`` SI), shift setup +4,422.7 ps; the
  farthest-bank paths (``u_part_se`` bank 0 to ``u_part_nw``'s lanes) at
  +337.9 ps setup (stage 11, ``u_read_xbar/out_data_q[1][125]`` to
  ``u_part_nw/ln_rsp_data_q[253]``) and +14.8 ps hold (stage 1) at their
  worst stage.
- IR split: VSS 0.472% in the partition, 1.712% at the top, 2.184% in all;
  VDD 0.469%, 1.664%, 2.133%.

The top's setup margin is thin: +1.3 ps at SS, in sign-off, in flat timing
and in the final stage's own report alike.
