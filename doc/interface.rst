Lappet-PDAF interface
=====================

This is what you see at the ports and registers of ``pdaf_top`` and
``pdaf_part``. Behaviour inside the block is in the specification
(doc/plan.rst).

Top-level ports
---------------

All top ports sit on the spine's north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - register-file reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core_clk
     - four line pairs, pair 0 in bits 31:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - core_clk
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of a line
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``lens_target``
     - out
     - 32
     - core_clk
     - lens target, Q16.16 lens units
   * - ``lens_valid``
     - out
     - 1
     - core_clk
     - target offered
   * - ``lens_ready``
     - in
     - 1
     - core_clk
     - target taken
   * - ``axil_phase``
     - out
     - 1
     - core_clk
     - high in the ``core_clk`` cycle that ends with an ``axil_clk`` rising
       edge
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - axil_clk
     - write address
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axil_clk
     - write data
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - axil_clk
     - write response, always OKAY
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - axil_clk
     - read address
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axil_clk
     - read data, always OKAY
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - core_clk
     - chains 0 to 3 are the spine's, chains ``4 + 4p`` to ``7 + 4p``
       partition ``p``'s

The AXI4-Lite master runs on ``axil_clk``, which it finds from ``axil_phase``:
an ``axil_clk`` rising edge coincides with the ``core_clk`` rising edge that
ends a cycle in which ``axil_phase`` is high. The block has no AXI4-Lite
``prot`` signals.

Stream input
------------

A beat is accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both high
at a ``core_clk`` edge. ``s_axis_tready`` is low during core reset, and while
the writer waits for a line of a set that the lanes still read (``OVERRUN``).
It can also be low for one or two cycles at a time within six cycles after it
accepts the first word of a line that follows a short line, or a frame start
in mid-line, while the writer spaces the words so that no partition receives
a third word within four cycles. A frame-start beat that arrives while the
writer waits is held like any other beat. Otherwise ``s_axis_tready`` is high.

- The beat with ``s_axis_tuser`` starts a frame. Beats before the first frame
  start after reset, and beats after the 128th line of a frame until the next
  frame start, are accepted and dropped, and set ``LINE_ERR``.
- A line ends at the beat with ``s_axis_tlast`` or after its 256th beat,
  whichever comes first. A short line (``tlast`` early) leaves the rest of that
  line unwritten and sets ``LINE_ERR``. In a long line the beats after the
  256th, up to and including the one with ``tlast``, are dropped and set
  ``LINE_ERR``.
- A frame start before the 128th line of the previous frame has ended
  abandons that frame (``ABANDONED``). The beat that carries ``tuser`` is the
  first word of line 0 of the new frame.
- ``tvalid`` may drop at any beat. The lanes then wait instead of reading
  words not yet written.

Lens target output
------------------

``lens_valid`` rises with a new target and stays high, with ``lens_target``
unchanged, until ``lens_ready`` is high at a ``core_clk`` edge. If the next
target is ready while the previous one is still offered, the new one is
dropped and ``LENS_DROP`` is set, but the filter's state has still advanced.
``lens_valid`` is low during core reset.

Registers
---------

Addresses are byte addresses of 32-bit registers. Writes honour
``s_axil_wstrb``. Bits that the table does not name (``HIST_SLOT`` 31:2,
``CTRL`` 31:1, ``STATUS`` 31:5, ``ZONE_LAST`` 30:16) read 0 and ignore writes.
A read of an unused address returns 0 and a write to it, or to a read-only
register, does nothing. Both respond OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50444146
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``APPLY``: write 1 to apply the staging settings at the next
       frame start; reads 1 until then. Writing 0 does nothing.
   * - 0x008
     - ``STATUS``
     - W1C
     - 0
     - sticky: bit 0 ``OVERRUN``, bit 1 ``ABANDONED``, bit 2 ``LINE_ERR``,
       bit 3 ``NO_MEAS``, bit 4 ``LENS_DROP``
   * - 0x00C
     - ``FRAME_COUNT``
     - RO
     - 0
     - frame starts since core reset, modulo 2^32
   * - 0x010
     - ``LENS_LAST``
     - RO
     - 0
     - the last target the filter produced
   * - 0x014
     - ``ZONE_LAST``
     - RO
     - 0
     - bits 15:0 the last zone defocus ``M``, bit 31 set when that frame had
       a measurement
   * - 0x020
     - ``KF_GAIN``
     - RW, staged
     - 0x00010000
     - defocus to lens units, Q16.16
   * - 0x024
     - ``KF_Q0``
     - RW, staged
     - 0x00000100
     - process noise of position
   * - 0x028
     - ``KF_Q1``
     - RW, staged
     - 0x00000100
     - process noise of velocity
   * - 0x02C
     - ``KF_Q2``
     - RW, staged
     - 0x00000100
     - process noise of acceleration
   * - 0x030
     - ``KF_R``
     - RW, staged
     - 0x00040000
     - measurement noise
   * - 0x034
     - ``KF_P0``
     - RW, staged
     - 0x00100000
     - initial variance
   * - 0x040 to 0x07C
     - ``ZONE_MASK0`` to ``ZONE_MASK15``
     - RW, staged
     - 0x000FF000 for words 4 to 11, else 0
     - bit ``c`` of word ``r`` masks point ``32r + c``; the default zone is
       the central 8 x 8 windows
   * - 0x080
     - ``HIST_SLOT``
     - RW
     - 0
     - bits 1:0, the history slot that the history window reads
   * - 0x800 to 0xFFC
     - ``HIST``
     - RO
     - n/a
     - address ``0x800 + 4g`` reads the result ``{conf, defocus}`` of point
       ``g`` in slot ``HIST_SLOT``

Staged registers read back the staging copy. The applied copy is not readable.
Assert both resets at power-up: the AXI4-Lite reset leaves the default
settings pending for the first frame. ``awready``, ``wready``, ``bvalid``,
``arready`` and ``rvalid`` are low while the register file is in reset,
including the first ``axil_clk`` edge after a core reset that held an
AXI4-Lite reset, since ``axil_clk`` has no edge during a core reset.
Reset the AXI4-Lite master with ``axil_rst_n`` and hold it low for at least
four ``core_clk`` edges, the delay of its synchronizer: the handshake
outputs fall at the synchronized reset, between ``axil_clk`` edges, and only
a master in reset may see them fall there. The top's timing leaves out the
setup check on those falls (doc/plan.rst, Constraints after the freeze).
A history read waits for the core side: ``s_axil_rvalid`` rises some cycles
after the address is taken, and during a core reset it waits until the reset
ends.

Partition ports
---------------

All partition ports sit on the spine-facing edge, in the half nearest the die
centre, on M4 and M6. Arrays are flattened, port ``k`` in bits ``[W*k+W-1 :
W*k]``. Every input and output is registered at the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``sync_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cfg_part_id``
     - in
     - 2
     - partition index ``p``, tied at the top
   * - ``wr_valid``, ``wr_bank``, ``wr_addr``, ``wr_data``
     - in
     - 1, 2, 8, 128
     - strip bank write: local bank and address
   * - ``rp_valid``, ``rp_bank``, ``rp_addr``
     - in
     - 2, 4, 16
     - two read ports: local bank and address
   * - ``rp_data``
     - out
     - 256
     - read data, four cycles after the request reaches ``rp_``
   * - ``ln_req_valid``, ``ln_req_bank``, ``ln_req_addr``
     - out
     - 2, 8, 16
     - lane requests: bank ``{q, local bank}``, address
   * - ``ln_req_credit``
     - in
     - 2
     - one request-queue slot freed
   * - ``ln_rsp_valid``, ``ln_rsp_data``
     - in
     - 2, 256
     - lane read data
   * - ``ctl_step``
     - in
     - 1
     - step enable, one pulse a step
   * - ``ctl_rd_set``, ``ctl_rd_row``, ``ctl_rd_slot``, ``ctl_rd_void``
     - in
     - 1, 4, 2, 1
     - with each step: the set, window row and history slot of the row, and
       whether it is closed by an abandoned frame
   * - ``res_valid``, ``res_point``, ``res_defocus``, ``res_conf``
     - out
     - 1, 7, 16, 16
     - window results, local point ``8r + 2n + l``
   * - ``hist_req``, ``hist_tag``, ``hist_point``, ``hist_slot``
     - in
     - 1, 1, 7, 2
     - history read request, held until answered with its tag
   * - ``hist_ack``, ``hist_ack_tag``, ``hist_rdata``
     - out
     - 1, 1, 32
     - history answer, one cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite write and read of one register accepted in the same cycle
     - The read returns the value before the write.
   * - History read and ``HIST_SLOT`` write accepted in the same cycle
     - The read uses the slot before the write.
   * - Status event in the cycle of a W1C clear of its bit
     - The bit stays set.
   * - Write of a staged register, or of ``APPLY``, in the cycle of a frame
     - A write that completes (``bvalid`` rises) before the ``core_clk``
       edge that accepts the frame's first beat is part of that frame's
       apply. A later write waits for the next frame start.
   * - Two frame starts with an apply pending before the first
     - The first takes the settings; the second takes the first's copy.
   * - History read of a point while its history write runs
     - The update (read and write back) is not split. A read that is ready
       in the same cycle as an update of the same bank waits for it, so it
       returns the new result.
   * - Strip-bank read and write of one bank in one cycle
     - The read goes first; the write waits one cycle in the write queue. A
       read never sees a word of the row that the gate has not let it read.
   * - A lens target not taken before the next is ready
     - The offered target stays; the new one is dropped, ``LENS_DROP`` is
       set, and ``LENS_LAST`` shows the new one.
   * - Short or long line, frame start mid-frame
     - See Stream input above.
   * - ``core_rst_n`` alone in mid-traffic
     - The core domain and partitions reset; stream beats are refused
       (``tready`` low) from the first cycle of the synchronized reset.
       ``axil_clk`` stops, so a pending AXI4-Lite transfer pauses; it
       completes after the reset, and a pending history read is served then.
       The first beat after the reset must carry ``tuser``, or it is dropped.
   * - ``axil_rst_n`` alone in mid-traffic
     - The register file returns to its reset values and an apply of the
       defaults is pending. ``FRAME_COUNT``, ``LENS_LAST`` and ``ZONE_LAST``
       keep their values. A frame that starts while the register file is in
       reset (through the third ``core_clk`` edge after ``axil_rst_n`` rises)
       takes either the settings that it would have taken without the reset
       or the defaults, and the defaults' apply stays pending for the next
       frame start. A history answer to a request made before the
       reset is dropped; a new history request waits until the core side has
       no earlier request or answer outstanding. The stream and the lens
       output run on.
   * - First access after a reset ends
     - An AXI4-Lite transfer or stream beat in the first cycle after the
       synchronized reset is released is accepted normally. The release
       counts from the partitions' reset, which follows the core domain's
       input synchronizer by three edges.
   * - A ``core_rst_n`` pulse of any length, a glitch that spans no clock
       edge included
     - The whole core domain resets, the partitions with it, and the design
       runs on from the reset state.
