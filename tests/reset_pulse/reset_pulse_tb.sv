// Core reset pulses in mid-traffic, judged at the ports
//
// A frame after a power-up reset gives the reference: lens target,
// ZONE_LAST and all 512 history results. A frame is then cut after beat
// +cut= (default 5000, where the lanes step once every four cycles), and
// +first= to +last= cycles later core_rst_n is pulsed over +hold= rising
// edges (0: a glitch between two edges). +gap= cycles later (0: the next
// frame start is offered while the reset is on, so that it is accepted in
// the first cycle after it) the reference frame is played again, and every
// figure must equal the reference. With a gap, LENS_LAST and ZONE_LAST are
// read at its start and must be 0, their core reset value (Lappet-PDAF
// interface, Registers). The interface allows a reset of any length and
// accepts a beat in the first cycle after it (Lappet-PDAF interface, Where
// requests meet).
`timescale 1ns/1ps

module reset_pulse_tb;

  `include "pdaf_scene.svh"

  localparam logic [31:0] SEED_BEFORE = 32'h0000_0A11;
  localparam logic [31:0] SEED_AFTER  = 32'h0000_0B22;
  localparam int POINTS = 512;

  logic core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  lens_target;
  logic         lens_valid;
  logic         lens_ready = 1'b1;
  logic         axil_phase;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [19:0]  scan_out;

  pdaf_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .axil_rst_n (axil_rst_n),
    .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast), .s_axis_tready (s_axis_tready),
    .lens_target (lens_target), .lens_valid (lens_valid), .lens_ready (lens_ready),
    .axil_phase (axil_phase),
    .s_axil_awaddr (s_axil_awaddr), .s_axil_awvalid (s_axil_awvalid), .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata), .s_axil_wstrb (s_axil_wstrb), .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready), .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready), .s_axil_araddr (s_axil_araddr), .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready), .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid), .s_axil_rready (s_axil_rready),
    .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out)
  );

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Drive a tenth of a period after the edge, sample at the falling edge
  task automatic drive();
    @(posedge core_clk);
    #0.1;
  endtask

  // Count lens targets taken
  logic [31:0] targets [$];
  always @(negedge core_clk) begin
    if (lens_valid && lens_ready)
      targets.push_back(lens_target);
  end

  // Play a frame at full rate; stop after a given number of beats
  int beats_taken = 0;
  task automatic play_frame(input logic [31:0] seed, input int stop_after);
    beats_taken = 0;
    for (int line = 0; line < 128; line++) begin
      for (int beat = 0; beat < 256; beat++) begin
        if (beats_taken == stop_after) begin
          s_axis_tvalid = 1'b0;
          return;
        end
        s_axis_tdata = scene_word(seed, 32'd0, line, beat);
        s_axis_tuser = (line == 0 && beat == 0);
        s_axis_tlast = (beat == 255);
        s_axis_tvalid = 1'b1;
        do @(negedge core_clk); while (!(s_axis_tvalid && s_axis_tready));
        beats_taken++;
        drive();
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
  endtask

  // AXI4-Lite master on axil_clk edges
  task automatic axil_edge();
    do @(negedge core_clk); while (!axil_phase);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    axil_edge();
    drive();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do axil_edge(); while (!s_axil_arready);
    drive();
    s_axil_arvalid = 1'b0;
    do axil_edge(); while (!s_axil_rvalid);
    data = s_axil_rdata;
    drive();
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    axil_edge();
    drive();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do axil_edge(); while (!(s_axil_awready && s_axil_wready));
    drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do axil_edge(); while (!s_axil_bvalid);
    drive();
  endtask

  // Wait for the frame's lens target, then read every point's result
  task automatic collect(output logic [31:0] target, output logic [31:0] zone,
                         output logic [31:0] results [POINTS]);
    int waited;
    int count_before;
    count_before = targets.size();
    waited = 0;
    while (targets.size() == count_before && waited < 20000) begin
      drive();
      waited++;
    end
    if (targets.size() != count_before + 1) begin
      fail($sformatf("%0d lens targets after the frame, expected 1", targets.size() - count_before));
      target = 32'hFFFF_FFFF;
    end
    else begin
      target = targets[count_before];
    end
    axil_read(12'h014, zone);
    for (int g = 0; g < POINTS; g++)
      axil_read(12'h800 + 12'(4 * g), results[g]);
  endtask

  // Pull core_rst_n low for a number of rising edges; 0 keeps it between two edges
  task automatic core_pulse(input int edge_count);
    if (edge_count == 0) begin
      @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b0;
      #0.4;
      core_rst_n = 1'b1;
    end
    else begin
      drive();
      core_rst_n = 1'b0;
      repeat (edge_count) drive();
      core_rst_n = 1'b1;
    end
  endtask

  logic [31:0] ref_target;
  logic [31:0] ref_zone;
  logic [31:0] ref_results [POINTS];
  logic [31:0] got_target;
  logic [31:0] got_zone;
  logic [31:0] got_results [POINTS];

  initial begin
    int hold;
    int first_offset;
    int last_offset;
    int cut_beat;
      int nonzero;
    int bad_runs;
    int kept_runs;
    int gap;
    if (!$value$plusargs("hold=%d", hold)) hold = 1;
    if (!$value$plusargs("gap=%d", gap)) gap = 130;
    if (!$value$plusargs("first=%d", first_offset)) first_offset = 0;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 3;
    if (!$value$plusargs("cut=%d", cut_beat)) cut_beat = 5000;
    $display("core_rst_n pulse over %0d rising edges, %0d to %0d cycles after beat %0d of a frame, next frame %0d cycles later",
             hold, first_offset, last_offset, cut_beat, gap);

    // reference: the frame after a power-up reset
    repeat (16) drive();
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) drive();
    axil_write(12'h080, 32'd1);
    play_frame(SEED_AFTER, -1);
    collect(ref_target, ref_zone, ref_results);
    nonzero = 0;
    for (int g = 0; g < POINTS; g++)
      if (ref_results[g] != 0 && !$isunknown(ref_results[g]))
        nonzero++;
    $display("cycle %0d: reference lens target 0x%08h, ZONE_LAST 0x%08h, %0d of %0d results nonzero",
             cycle, ref_target, ref_zone, nonzero, POINTS);
    if (nonzero < POINTS / 2)
      fail("reference history mostly empty, so the comparison would check nothing");
    if (ref_zone == 0 || ref_target == 0)
      fail("reference ZONE_LAST or lens target is 0, so the reads after each reset could not see a kept value");

    // short core reset in mid-frame, then the same frame again
    bad_runs = 0;
    kept_runs = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int mismatches;
      int first_bad;
      repeat (200) drive();
      play_frame(SEED_BEFORE, cut_beat);
      repeat (offset) drive();
      $display("cycle %0d: core_rst_n low over %0d edges, %0d cycles after beat %0d", cycle, hold,
               offset, cut_beat);
      core_pulse(hold);
      if (gap != 0) begin
        // LENS_LAST and ZONE_LAST are cleared by the core reset (reset value 0)
        longint released;
        logic [31:0] lens_after;
        logic [31:0] zone_after;
        released = cycle;
        axil_read(12'h010, lens_after);
        axil_read(12'h014, zone_after);
        if (lens_after !== 32'd0 || zone_after !== 32'd0) begin
          kept_runs++;
          fail($sformatf("offset %0d: after the core reset LENS_LAST 0x%08h and ZONE_LAST 0x%08h, expected 0",
                         offset, lens_after, zone_after));
        end
        if (cycle - released >= gap)
          fail($sformatf("the LENS_LAST and ZONE_LAST reads took %0d cycles, longer than the gap of %0d",
                         cycle - released, gap));
        while (cycle - released < gap) drive();
      end
      if (gap == 0) begin
        // offer the frame start while the reset is on, so it goes in the first cycle after
        while (s_axis_tready) @(negedge core_clk);
      end
      else begin
        repeat (gap) drive();
      end
      play_frame(SEED_AFTER, -1);
      collect(got_target, got_zone, got_results);
      mismatches = 0;
      first_bad = -1;
      for (int g = 0; g < POINTS; g++) begin
        if (got_results[g] !== ref_results[g]) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = g;
        end
      end
      if (got_target !== ref_target || got_zone !== ref_zone || mismatches != 0) begin
        bad_runs++;
        fail($sformatf("offset %0d: lens target 0x%08h (expected 0x%08h), ZONE_LAST 0x%08h (expected 0x%08h), %0d history results differ, first point %0d: 0x%08h, expected 0x%08h",
                       offset, got_target, ref_target, got_zone, ref_zone, mismatches, first_bad,
                       first_bad < 0 ? 32'd0 : got_results[first_bad < 0 ? 0 : first_bad],
                       first_bad < 0 ? 32'd0 : ref_results[first_bad < 0 ? 0 : first_bad]));
      end
      else begin
        $display("cycle %0d: offset %0d: lens target, ZONE_LAST and %0d history results match the reference",
                 cycle, offset, POINTS);
      end
    end

    $display("%0d of %0d reset timings gave a wrong frame after the reset, %0d kept LENS_LAST or ZONE_LAST",
             bad_runs, last_offset - first_offset + 1, kept_runs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
