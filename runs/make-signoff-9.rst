Make signoff 9: the gated history banks, cut off by a machine change
====================================================================

``make signoff RECORD=1`` in a clean clone, with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, on 2026-12-24 from 22:12:

- first start at commit ``caec23a`` (history banks behind a clock gate
  each). Stopped by hand in the partition's tree stage: the tree builder
  put each history bank's clock gate on the macros' tree and clocked the
  bank 290 ps before its registers;
- restart at commit ``614f9f0`` (the gate's clock pin is taken off before
  the tree and hung on the nearest register leaf) at 22:23. Synthesis,
  floorplan, placement and scan were up to date, since their inputs had not
  changed. The clone later moved to commit ``2599799`` (two pending rows,
  no flow change).

What the run gave before the machine was replaced:

- part-build passed in 4,195 s: route 29 minutes at fourteen threads, the
  ECO's full route about 33 minutes with 53 hold buffers, 0 violations;
  the final stage read setup +2.2 ps and hold +4.2 ps. 52,069 cells at
  synthesis.
- part-signoff (run signoff-part-11): SIGNOFF FAIL, 24 checks passed;
  ``clocks`` failed on port skew at SS (58.28 ps against 50 ps: 34 of 800
  port registers late, the worst ``ln_req_addr[13]`` behind an inferred
  clock gate whose branch the tree builder delayed with a delay buffer
  ahead of the gate) and ``ir`` on VDD (0.530% against 0.5%, at three
  BUFx12 clock buffers within 6 um of (51.3, 89.2) in lane 1; VSS
  0.485%). Both were listed in ``signoff/pending`` at commit ``2599799``.
- sign-off again by hand with those rows, ``-j 6 --record`` (run
  signoff-part-12): SIGNOFF OPEN. Setup +4.477 ps at SS
  (``hist_slot[0]``), hold +4.929 ps at FF, power on the workload
  43.365 mW (46.884 mW ungated in run signoff-part-10), wire 334,890 um,
  clock slew 47.4 ps at TT, port skew 45.1 ps at TT and 38.0 ps at FF,
  data slew 0.2791 ns at SS, coverage 99.1% lines and 99.0% branches,
  mutants 100% and 95%.
- ``make bank-power`` on run signoff-part-12's reports: pass, history
  banks 0.9969 and 1.0039 mW against 1 mW, strip banks 4.0059 mW each
  against 4 mW.
- top-build started at 23:33 and reached detailed routing (global route:
  setup -7.96 ps, hold +10.0 ps). The machine was replaced while it
  routed, shortly after 01:00 on 2026-12-25.

Lost with the machine: the clone, its build folder, every log, run
signoff-part-12's record lines in runs/signoff.csv and the reports behind
the figures above. The figures here were taken down from the logs while
the run went on; no file of the run survives to check them against. The
top's build, its sign-off, flat timing and the IR split were not run.
Run make-signoff-10 starts again from a clean checkout.
