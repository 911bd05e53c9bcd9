Sign-off 1 of the top (stopped)
===============================

A full sign-off run of ``pdaf_top`` on the route stage's database of run
top-route-4, filled and streamed by the final stage's scripts without the
ECO, with the views and GDS of the partition from sign-off run
signoff-part-1:

::

   signoff run signoff/pdaf_top.toml -D top_build=build/noeco_top -D part_build=build/noeco_part \
     -D part_views=build/noeco_part/views --out build/so-top-1 -j 6

It was stopped after 28 minutes, before drc, lvs, clocks, gatesim and
mutants had finished, when the machine ran out of memory with the two ECO
routers beside it (the partition's router was killed by the kernel). It is
not a full run and has no verdict. What it found decided the top's ECO and
final stages:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Finding and what was done
   * - lock, size, placement, design, structure, crossings, coverage, bench,
       equiv, parasitics, corners, power
     - pass
     - \-
   * - grid
     - fail
     - 261 pins and shapes on VSS cut off: the rails of the bottom row
       beside the notch (x 173.7 to 187.7 and 217.7 to 231.5 um) lie half
       outside the die and get no via, with 253 fill cells and 4 end caps on
       them. The final stage now removes such unfed edge rails with the
       cells on them, and stops if a logic cell sits there.
   * - ir
     - error
     - VSS not in one piece (as above), and a VDD feed point at
       (217.5, 12.5) um, inside the notch, on no strap: the list in the
       configuration was of an older die. It is now copied again from the
       grid step's list (110 VDD and 111 VSS points).
   * - macros
     - fail
     - 12 differences between the partition's routed LEF and the one the
       top was made with (the global-route views): the routed partition's
       obstructions reach 0.8 um further into its margin, where its router
       ran answer_data on M2, and the top's router had put 28 wire pieces
       on M2 to M4 there. The top's ECO and final stages now link the
       database to the routed partition's LEF first.
   * - electrical
     - fail
     - data slew 0.378 ns at SS on 109 pins (crossbar); scan_in[2] and
       scan_in[3] meet logic with no buffer. The ECO now buffers such ports
       and repairs slew.
   * - slack
     - fail
     - setup -16.2 ps at SS (scan_in[14] to u_part_sw), hold -103 ps at SS,
       -63.7 ps at TT and -40.9 ps at FF (scan_in[3] to the axil_clk
       registers' scan inputs, 410 endpoints at SS). The ECO now repairs
       hold at SS as well as at FF, each corner in a session of its own.

Not run: drc, lvs, clocks, gatesim, mutants, rtl, exceptions, constrained,
sdc and the rest that had not finished.
