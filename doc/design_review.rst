Design review
=============

Each row below is a fault of the plan, shown by a concrete case worked
through it against the requirements. It gives the failing case, its
severity, the fix in the specification, and the test or run that covers
it. The status of each test is kept in the README and in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lines 6 and 7 of a row are written into the set that the lanes read,
       so a write meets a read on one single-port strip bank about 120 times
       a row.
     - high
     - A read has priority at its bank; the write waits in a two-word queue
       in the partition.
     - The strip banks stop the simulation on a read and a write of one
       bank in one cycle (seen to fire with the read priority removed);
       bench ``workload``; latency bench table while the writer runs.
   * - R2
     - A legal ``tvalid`` pause during lines 6 and 7 lets a lane read a word
       that is not yet written and return the previous row's data.
     - high
     - The spine keeps the step counter and enables a step only when its
       words are written.
     - Bench ``gaps``: a 150-cycle gap after line 5 and 80 idle cycles before
       every line, checked against the model.
   * - R3
     - A row that starts only when the previous row's results are done slips
       about 64 cycles a row and stalls the writer from row 9 on.
     - high
     - The lanes run from row to row without a gap; results never decide a
       row start.
     - Latency bench row times over three frames; ``FIGURE
       stream_stall_cycles`` 0 in ``workload``.
   * - R4
     - Settings copied at the stream's frame start reach the previous
       frame's last row, zone sum and filter run.
     - high
     - Two active slots, advanced only past a complete frame; each unit uses
       its frame's slot.
     - Bench ``settings``: settings changed every frame, each target
       compared with the model on its own frame's settings. Benches
       ``settings_short``, ``settings_short_1500`` and ``abandon_burst``:
       short frames right after a complete frame, with and without an
       apply.
   * - R5
     - 900 ps of output delay on ``axil_phase`` leaves 70 ps inside, less
       than a flip-flop and a port buffer at SS.
     - high
     - ``axil_phase`` gets 450 ps outside and is driven by a register at the
       port.
     - Signoff timing, ``func`` at SS, endpoint ``axil_phase``; early run on
       the synthesized netlist.
   * - R6
     - A history read waiting on the core side is lost by a core reset
       alone, or answered with stale data after an AXI4-Lite reset alone.
     - high
     - Level request with a tag, served after a core reset; an answer the
       register file no longer waits for is dropped.
     - Bench ``history``: each reset alone two cycles after a history read
       address, then a read in the first cycle after release, with a
       watchdog on ``rvalid``.
   * - R7
     - Sets chosen by ``r mod 2`` make a new frame collide with the set still
       being read and stall the stream for up to 1,540 cycles.
     - medium
     - Sets alternate by rows actually written; an early frame start abandons
       the partial frame with its own status bit.
     - Bench ``lines``: a 9-row frame followed by a full frame, and a frame
       start mid-row; stall count, status bits and lens target checked.
   * - R8
     - A frame start in the middle of a 16-register zone-mask update takes
       half the old zone and half the new.
     - medium
     - Staging registers and an apply bit.
     - Bench ``settings``: a frame start between two mask writes.
   * - R9
     - With full scan the partition's cell area is a third larger than
       planned, and 136 um square gives about 60% utilization.
     - high
     - The outline is fixed at 172.632 um square, sized from the
       scan-inserted synthesis.
     - ``make utilization`` on the routed partition (53.3%, run
       make-signoff-11); floorplan check at global placement in CI.
   * - R10
     - One feed point per bump gives about 2.5% drop at the top, over a 2.0%
       share.
     - medium
     - Split 0.5% partition and 2.5% top, with feed points along the M9
       straps under each bump pad.
     - Signoff ``ir`` at both levels with those sources and the SRAM power.
   * - R11
     - Crossbar traffic across the die's centre line fills about 83% of the
       vertical tracks of a 40 um spine.
     - high
     - The spine is 60 um wide.
     - ``make top-route-check``: global route of the placed top, no
       overflow; M5 53.7% and M7 36.5% of the tracks at the centre line
       (run top-route-2).
   * - P1
     - A frame start in mid-row leaves the lanes waiting for words that
       will never be written, and the stream stops for good.
     - high
     - Rows of the abandoned frame that the lanes have not started are
       dropped and their set is reused; a row already being read is closed
       and runs at full rate, and its results are discarded.
     - Bench ``abandon``: frames cut at each of the eight lines of a row
       (both closed and dropped rows occur), each followed by a full frame
       checked against the model.
   * - P2
     - An asynchronously asserted reset reaches the divider's enable register
       and the retained register file in mid-cycle.
     - high
     - Each synchronized reset passes two plain flip-flops on the
       free-running ``core_clk`` before it reaches any logic.
     - Signoff ``crossings`` and ``structure``; bench ``resets``.
   * - P3
     - After a core reset alone the datapath runs on reset settings while
       the register file still shows the applied ones.
     - medium
     - The register file keeps an applied copy, and both active slots load
       from it at the first frame start after a core reset.
     - Bench ``resets``: settings applied, core reset, next frames checked
       against the model on the applied settings.
   * - P4
     - A zone with zero total confidence divides by zero.
     - medium
     - No measurement: the filter predicts only, the target is still sent,
       and ``NO_MEAS`` is set.
     - Bench ``lens_hold`` (an empty zone) and ``settings`` (a zone wholly
       in a flat scene region).
   * - P5
     - After an AXI4-Lite reset a new history read can reuse the tag of an
       answer still in flight and receive another point's data.
     - high
     - After an AXI4-Lite reset a new history request waits until the core
       side has no earlier request or answer outstanding.
     - Bench ``history``: AXI4-Lite reset one cycle after a history read
       address, then a read of another point.
