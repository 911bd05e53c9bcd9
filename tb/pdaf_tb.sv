// Lappet-PDAF top-level testbench
`timescale 1ns/1ps

module pdaf_tb;

  `include "pdaf_scene.svh"

  // script commands
  localparam int OP_FRAME      = 1;
  localparam int OP_JUNK       = 2;
  localparam int OP_WAIT       = 3;
  localparam int OP_WRITE      = 4;
  localparam int OP_READ       = 5;
  localparam int OP_LENS       = 6;
  localparam int OP_TARGET     = 7;
  localparam int OP_CORE_RESET = 8;
  localparam int OP_AXIL_RESET = 9;
  localparam int OP_CYCLES     = 10;
  localparam int OP_END        = 11;
  localparam int OP_STALLS     = 12;
  localparam int OP_SAME_CYCLE = 13;
  localparam int OP_WATCHDOG   = 14;
  localparam int OP_READ_BLOCK = 16;
  localparam int OP_OFFER_EDGE = 17;
  localparam int OP_LOOP_LIMIT = 18;

  localparam logic [31:0] SCRIPT_MAGIC = 32'h7DAF5C01;
  localparam int SCRIPT_WORDS = 32768;
  localparam int MAX_ITEMS = 64;
  localparam logic [31:0] NONE = 32'hFFFFFFFF;

  // Bounds in core_clk cycles. A reset input passes a synchronizer and two
  // plain flip-flops, so its effect is seen three to four edges later.
  localparam int RESET_ASSERT_BOUND  = 4;
  localparam int AXIL_ASSERT_BOUND   = 6;
  localparam int RELEASE_BOUND       = 12;
  localparam int OFFER_DELAY         = 4;
  localparam int AXIL_LIMIT          = 2000;
  localparam int MAX_REPORTED        = 40;

  // clock
  real period_ns;
  real drive_ns;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    drive_ns = period_ns / 10.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ports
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
  logic [3:0]   s_axil_wstrb = '0;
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
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  pdaf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .lens_target    (lens_target),
    .lens_valid     (lens_valid),
    .lens_ready     (lens_ready),
    .axil_phase     (axil_phase),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state
  string test_name;
  logic [31:0] script [SCRIPT_WORDS];
  int errors = 0;
  longint unsigned cycle = 0;
  bit monitors_on = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  int printed = 0;

  task automatic fail(input string message);
    errors++;
    printed++;
    if (printed <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (printed == MAX_REPORTED)
      $display("ERROR further errors are counted, not printed");
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Inputs change a tenth of a period after an edge, and everything is
  // sampled at the falling edge, so the bench never races the design.
  task automatic to_drive();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  event sampled;

  // sampled handshakes, valid at the next rising edge
  bit take_beat;
  bit axil_edge_next;
  bit take_aw;
  bit take_w;
  bit take_b;
  bit take_ar;
  bit take_r;

  // stream source state
  int stream_queue[$];
  int item_beats[MAX_ITEMS];
  bit item_done[MAX_ITEMS];
  longint item_offer_edge[MAX_ITEMS];
  longint item_first_edge[MAX_ITEMS];
  longint item_last_edge[MAX_ITEMS];
  int items_queued = 0;
  bit stream_cut = 1'b0;
  longint stall_cycles = 0;
  longint frame_end_edges[$];
  longint worst_frame_cycles = -1;
  int frames_completed = 0;

  // lens monitor state
  logic [31:0] expected_targets[$];
  logic [31:0] offered_target;
  bit offer_open = 1'b0;
  longint targets_taken = 0;
  longint loop_limit = 0;

  // AXI4-Lite monitor state
  longint ar_count = 0;
  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  logic [31:0] read_data[longint];
  longint read_order[$];

  // reset monitor state
  int core_reset_age = -1;
  int axil_reset_age = -1;
  int core_low_age = -1;
  int axil_low_age = -1;

  // Sample at the falling edge
  always @(negedge core_clk) begin
    take_beat = s_axis_tvalid && s_axis_tready;
    axil_edge_next = axil_phase;
    take_aw = axil_phase && s_axil_awvalid && s_axil_awready;
    take_w = axil_phase && s_axil_wvalid && s_axil_wready;
    take_b = axil_phase && s_axil_bvalid && s_axil_bready;
    take_ar = axil_phase && s_axil_arvalid && s_axil_arready;
    take_r = axil_phase && s_axil_rvalid && s_axil_rready;

    if (monitors_on) begin
      check_stream();
      check_lens();
      check_axil();
      check_resets();
    end

    -> sampled;
  end

  task automatic check_stream();
    if ($isunknown({s_axis_tready, lens_valid, axil_phase, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid}))
      fail($sformatf("control output unknown: tready %b lens_valid %b axil_phase %b awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axis_tready, lens_valid, axil_phase, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid));
    if (s_axis_tvalid && !s_axis_tready && core_rst_n && axil_rst_n)
      stall_cycles++;
    if (s_axis_tvalid && !s_axis_tready && !axil_rst_n && core_rst_n)
      fail("s_axis_tready low during an AXI4-Lite reset alone");
  endtask

  // Targets must come in the model's order, held unchanged until taken
  task automatic check_lens();
    if (lens_valid && core_rst_n) begin
      if (!offer_open) begin
        offered_target = lens_target;
        offer_open = 1'b1;
        if (expected_targets.size() == 0)
          fail($sformatf("lens target 0x%08h offered where the model gives none", lens_target));
        if (frame_end_edges.size() != 0) begin
          longint loop_cycles;
          loop_cycles = longint'(cycle) - frame_end_edges.pop_front();
          if (loop_cycles > worst_frame_cycles)
            worst_frame_cycles = loop_cycles;
          if (loop_limit > 0 && loop_cycles > loop_limit)
            fail($sformatf("lens target 0x%08h offered %0d cycles after its frame's last line pair, limit %0d",
                           lens_target, loop_cycles, loop_limit));
          else if (loop_limit > 0)
            $display("cycle %0d: lens target offered %0d cycles after its frame's last line pair",
                     cycle, loop_cycles);
        end
      end
      else if (lens_target !== offered_target) begin
        fail($sformatf("lens_target changed from 0x%08h to 0x%08h before it was taken",
                       offered_target, lens_target));
        offered_target = lens_target;
      end
      if (lens_ready) begin
        if (expected_targets.size() != 0) begin
          logic [31:0] expected;
          expected = expected_targets.pop_front();
          if (lens_target !== expected)
            fail($sformatf("lens target %0d: expected 0x%08h, seen 0x%08h",
                           targets_taken, expected, lens_target));
          else
            $display("cycle %0d: lens target %0d 0x%08h matches", cycle, targets_taken, lens_target);
        end
        targets_taken++;
        offer_open = 1'b0;
      end
    end
    else begin
      offer_open = 1'b0;
    end

    // A frame whose target is overdue counts as lost, so later targets pair with their own frames
    if (loop_limit > 0 && !offer_open && frame_end_edges.size() != 0
        && longint'(cycle) - frame_end_edges[0] > loop_limit) begin
      if (expected_targets.size() != 0)
        fail($sformatf("no lens target within %0d cycles of the last line pair at edge %0d, expected 0x%08h",
                       loop_limit, frame_end_edges[0], expected_targets.pop_front()));
      else
        fail($sformatf("no lens target within %0d cycles of the last line pair at edge %0d",
                       loop_limit, frame_end_edges[0]));
      void'(frame_end_edges.pop_front());
    end
  endtask

  // Responses only to transfers that are open
  task automatic check_axil();
    if (!axil_phase)
      return;
    if (take_ar) begin
      read_order.push_back(ar_count);
      ar_count++;
    end
    if (take_r) begin
      if (read_order.size() == 0) begin
        fail($sformatf("rvalid with no read open (rdata 0x%08h)", s_axil_rdata));
      end
      else begin
        longint number;
        number = read_order.pop_front();
        read_data[number] = s_axil_rdata;
      end
      if (s_axil_rresp != 2'b00)
        fail($sformatf("rresp %0d, expected OKAY", s_axil_rresp));
    end
    if (take_aw)
      aw_count++;
    if (take_w)
      w_count++;
    if (take_b) begin
      if (b_count >= aw_count || b_count >= w_count)
        fail("bvalid with no write open");
      b_count++;
      if (s_axil_bresp != 2'b00)
        fail($sformatf("bresp %0d, expected OKAY", s_axil_bresp));
    end
  endtask

  // Outputs that offer or accept a transfer are low in reset
  task automatic check_resets();
    if (!core_rst_n) begin
      core_reset_age++;
      if (core_low_age < 0 && !s_axis_tready && !lens_valid && !axil_phase)
        core_low_age = core_reset_age;
      if (core_reset_age >= RESET_ASSERT_BOUND) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready %b %0d cycles into core reset", s_axis_tready, core_reset_age));
        if (lens_valid !== 1'b0)
          fail($sformatf("lens_valid %b %0d cycles into core reset", lens_valid, core_reset_age));
        if (axil_phase !== 1'b0)
          fail($sformatf("axil_phase %b %0d cycles into core reset", axil_phase, core_reset_age));
      end
    end
    if (!axil_rst_n) begin
      axil_reset_age++;
      if (axil_low_age < 0 && !s_axil_awready && !s_axil_wready && !s_axil_arready
          && !s_axil_bvalid && !s_axil_rvalid)
        axil_low_age = axil_reset_age;
      if (axil_reset_age >= AXIL_ASSERT_BOUND) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          fail($sformatf("AXI4-Lite awready wready arready bvalid rvalid = %b%b%b%b%b %0d cycles into AXI4-Lite reset",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                         axil_reset_age));
      end
    end
  endtask

  // stream source

  task automatic put_beat(input int item, input logic [127:0] data, input bit user, input bit last,
                          output bit cut);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    cut = 1'b0;
    if (item_beats[item] == 0 && item_offer_edge[item] == 0)
      item_offer_edge[item] = longint'(cycle) + 1;
    forever begin
      @(sampled);
      if (take_beat) begin
        if (item_beats[item] == 0)
          item_first_edge[item] = longint'(cycle) + 1;
        item_last_edge[item] = longint'(cycle) + 1;
        item_beats[item]++;
        break;
      end
      if (stream_cut && !user) begin
        cut = 1'b1;
        break;
      end
      to_drive();
    end
    to_drive();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic idle_cycles(input int count, output bit cut);
    cut = 1'b0;
    for (int k = 0; k < count; k++) begin
      @(sampled);
      if (stream_cut) begin
        cut = 1'b1;
        return;
      end
      to_drive();
    end
  endtask

  task automatic play_frame(input int item, input int at);
    logic [31:0] seed;
    logic [31:0] flat;
    int lines;
    int idle_before;
    int gap_after_five;
    int short_line;
    int short_beats;
    int long_line;
    int long_beats;
    logic [127:0] invert;
    int lead;
    logic [31:0] limit;
    int played;
    bit stopped;
    int beats;
    bit cut;
    seed = script[at + 1];
    flat = script[at + 2];
    lines = script[at + 3];
    idle_before = script[at + 4];
    gap_after_five = script[at + 5];
    short_line = script[at + 6];
    short_beats = script[at + 7];
    long_line = script[at + 8];
    long_beats = script[at + 9];
    invert = {128{script[at + 10][0]}};
    lead = script[at + 11];
    limit = script[at + 12];
    played = 0;
    stopped = 1'b0;
    cut = 1'b0;

    // wait before the first beat
    if (lead != 0)
      idle_cycles(lead, cut);
    for (int line = 0; line < lines && !cut; line++) begin
      beats = 256;
      if (line == short_line)
        beats = short_beats;
      if (line == long_line)
        beats = long_beats;
      if (idle_before != 0 && line != 0) begin
        idle_cycles(idle_before, cut);
        if (cut)
          break;
      end
      if (gap_after_five != 0 && line % 8 == 6) begin
        idle_cycles(gap_after_five, cut);
        if (cut)
          break;
      end
      for (int beat = 0; beat < beats; beat++) begin
        put_beat(item, scene_word(seed, flat, line, beat % 256) ^ invert, line == 0 && beat == 0,
                 beat == beats - 1, cut);
        if (cut)
          break;

        // stop at the beat count, without tlast
        played++;
        if (limit != NONE && played == int'(limit)) begin
          stopped = 1'b1;
          break;
        end
      end
      if (cut || stopped)
        break;
    end
    if (cut) begin
      stream_cut = 1'b0;
      $display("cycle %0d: stream item %0d cut after %0d beats", cycle, item, item_beats[item]);
    end
    else if (stopped) begin
      $display("cycle %0d: stream item %0d stopped after %0d beats", cycle, item, played);
    end
    else if (lines == 128) begin
      frame_end_edges.push_back(longint'(cycle));
      frames_completed++;
    end
  endtask

  task automatic play_junk(input int item, input int at);
    bit cut;
    idle_cycles(script[at + 2], cut);
    for (int beat = 0; beat < int'(script[at + 1]) && !cut; beat++)
      put_beat(item, {4{32'hDEAD0000 | 32'(beat)}}, 1'b0, beat == int'(script[at + 1]) - 1, cut);
    if (cut)
      stream_cut = 1'b0;
  endtask

  task automatic stream_source();
    int at;
    int item;
    item = 0;
    forever begin
      if (stream_queue.size() == 0) begin
        to_drive();
        continue;
      end
      at = stream_queue.pop_front();
      if (int'(script[at][31:16]) == OP_FRAME)
        play_frame(item, at);
      else
        play_junk(item, at);
      item_done[item] = 1'b1;
      item++;
    end
  endtask

  // AXI4-Lite master, aligned to axil_clk by axil_phase

  task automatic axil_sample(inout int waited);
    do begin
      @(sampled);
      waited++;
    end while (!axil_edge_next);
  endtask

  // Start an offer just after an axil_clk edge
  task automatic axil_align();
    int waited;
    waited = 0;
    axil_sample(waited);
    to_drive();
  endtask

  task automatic axil_address_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, output longint number);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    axil_align();
    number = aw_count;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      axil_sample(waited);
      if (take_aw)
        address_done = 1'b1;
      if (take_w)
        data_done = 1'b1;
      if (waited > AXIL_LIMIT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h not accepted in %0d cycles", address, waited));
        break;
      end
      to_drive();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_response_write(input longint number, input logic [11:0] address);
    int waited;
    waited = 0;
    while (b_count <= number) begin
      @(sampled);
      waited++;
      if (waited > AXIL_LIMIT) begin
        fail($sformatf("no write response for 0x%03h in %0d cycles", address, waited));
        return;
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    longint number;
    axil_address_write(address, data, strobe, number);
    axil_response_write(number, address);
    to_drive();
  endtask

  task automatic axil_address_read(input logic [11:0] address, output longint number);
    int waited;
    waited = 0;
    axil_align();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      axil_sample(waited);
      if (take_ar) begin
        number = ar_count - 1;
        break;
      end
      if (waited > AXIL_LIMIT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h not accepted in %0d cycles", address, waited));
        number = -1;
        break;
      end
    end
    to_drive();
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axil_response_read(input longint number, input logic [11:0] address,
                                    input int limit, output logic [31:0] data, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    data = 'x;
    if (number < 0)
      return;
    while (!read_data.exists(number)) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rvalid for the read of 0x%03h not seen in %0d cycles", address, waited));
        return;
      end
    end
    data = read_data[number];
    read_data.delete(number);
    ok = 1'b1;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    longint number;
    axil_address_read(address, number);
    axil_response_read(number, address, AXIL_LIMIT, data, ok);
    to_drive();
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic [31:0] mask, input string label);
    if (mask == 0) begin
      $display("cycle %0d: %s read 0x%03h = 0x%08h (not compared)", cycle, label, address, data);
    end
    else if (((data ^ expected) & mask) != 0 || $isunknown(data & mask)) begin
      fail($sformatf("%s read 0x%03h: expected 0x%08h (mask 0x%08h), seen 0x%08h",
                     label, address, expected, mask, data));
    end
  endtask

  // script steps

  task automatic wait_stream(input int item, input logic [31:0] beat);
    forever begin
      if (item < items_queued && (item_done[item] || (beat != NONE && item_beats[item] > int'(beat))))
        break;
      @(sampled);
    end
    to_drive();
  endtask

  task automatic do_read(input int at);
    logic [31:0] data;
    bit ok;
    axil_read(script[at + 1][11:0], data, ok);
    if (ok)
      check_read(script[at + 1][11:0], data, script[at + 2], script[at + 3], "register");
  endtask

  task automatic do_read_block(input int at);
    logic [31:0] data;
    bit ok;
    int count;
    int mismatches;
    count = script[at + 2];
    mismatches = errors;
    for (int k = 0; k < count; k++) begin
      axil_read(script[at + 1][11:0] + 12'(4 * k), data, ok);
      if (!ok)
        continue;
      if (errors - mismatches < 4)
        check_read(script[at + 1][11:0] + 12'(4 * k), data, script[at + 4 + k], script[at + 3], "block");
      else if (((data ^ script[at + 4 + k]) & script[at + 3]) != 0 || $isunknown(data))
        errors++;
    end
    $display("cycle %0d: %0d reads from 0x%03h checked, %0d mismatches", cycle, count,
             script[at + 1][11:0], errors - mismatches);
  endtask

  // A write and a read of one register offered together
  task automatic do_same_cycle(input int at);
    logic [11:0] address;
    logic [31:0] data;
    longint write_number;
    longint read_number;
    longint write_edge;
    longint read_edge;
    bit ok;
    address = script[at + 1][11:0];
    fork
      begin
        axil_address_write(address, script[at + 2], 4'hF, write_number);
        write_edge = longint'(cycle);
      end
      begin
        axil_address_read(address, read_number);
        read_edge = longint'(cycle);
      end
    join
    axil_response_write(write_number, address);
    axil_response_read(read_number, address, AXIL_LIMIT, data, ok);
    to_drive();
    if (!ok)
      return;
    if (read_edge <= write_edge)
      check_read(address, data, script[at + 3], NONE, "read beside a write");
    else
      check_read(address, data, script[at + 2], NONE, "read after a write");
  endtask

  // Reset one domain in mid-traffic with a read open, then access every
  // port in the first cycle after release
  task automatic do_reset(input int at, input bit core);
    int hold;
    logic [11:0] pre_address;
    logic [11:0] post_address;
    logic [11:0] write_address;
    longint pre_number;
    longint post_number;
    longint write_number;
    longint release_edge;
    longint beat_edge;
    longint read_edge;
    longint write_edge;
    logic [31:0] data;
    bit ok;
    int next_item;
    int waited;
    bit offered;
    bit released;
    string domain;

    domain = core ? "core" : "AXI4-Lite";
    hold = script[at + 1];
    pre_address = script[at + 2][11:0];
    post_address = script[at + 5][11:0];
    write_address = script[at + 8][11:0];
    next_item = 0;
    while (next_item < items_queued && item_done[next_item])
      next_item++;
    next_item++;

    // read address a set number of cycles before the reset
    axil_address_read(pre_address, pre_number);
    repeat (int'(script[at + 10]) - 1) to_drive();
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_age = -1;
      core_low_age = -1;
      stream_cut = 1'b1;
    end
    else begin
      axil_rst_n = 1'b0;
      axil_reset_age = -1;
      axil_low_age = -1;
    end
    $display("cycle %0d: %s reset asserted, read of 0x%03h open", cycle, domain, pre_address);

    // The reset acts within OFFER_DELAY cycles, and the read and the write are offered from then on
    post_number = -1;
    write_number = aw_count;
    read_edge = -1;
    write_edge = -1;
    release_edge = -1;
    offered = 1'b0;
    released = 1'b0;
    for (int k = 0; !(offered && released); k++) begin
      if (k == OFFER_DELAY) begin
        s_axil_araddr = post_address;
        s_axil_arvalid = 1'b1;
        s_axil_awaddr = write_address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = script[at + 9];
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        offered = 1'b1;
      end
      if (k == hold) begin
        $display("cycle %0d: %s reset released (outputs low %0d cycles after assertion)", cycle, domain,
                 core ? core_low_age : axil_low_age);
        if (hold >= AXIL_ASSERT_BOUND && (core ? core_low_age : axil_low_age) < 0)
          fail($sformatf("outputs never all low during the %s reset", domain));
        if (core) begin
          core_rst_n = 1'b1;
          stream_cut = 1'b0;
        end
        else begin
          // An AXI4-Lite reset drops the open read and its answer
          axil_rst_n = 1'b1;
          read_order.delete();
          aw_count = 0;
          w_count = 0;
          b_count = 0;
          write_number = 0;
        end
        release_edge = longint'(cycle);
        released = 1'b1;
      end
      if (offered && released)
        break;
      @(sampled);
      if (offered && !released && (take_ar || take_aw || take_w))
        fail($sformatf("AXI4-Lite transfer accepted during the %s reset", domain));
      if (!core && take_r)
        fail("rvalid during the AXI4-Lite reset");
      to_drive();
    end
    beat_edge = -1;

    // accept the offers in the first cycles after release
    waited = 0;
    while ((post_number < 0 && s_axil_arvalid) || s_axil_awvalid || s_axil_wvalid
           || (core && beat_edge < 0)) begin
      @(sampled);
      waited++;
      if (take_ar && s_axil_arvalid) begin
        post_number = ar_count - 1;
        read_edge = longint'(cycle) + 1;
      end
      if (take_aw || take_w)
        write_edge = longint'(cycle) + 1;
      if (core && beat_edge < 0 && next_item < items_queued && item_beats[next_item] > 0)
        beat_edge = longint'(cycle);
      if (waited > AXIL_LIMIT) begin
        fail($sformatf("offers after the %s reset not accepted in %0d cycles", domain, waited));
        break;
      end
      to_drive();
      if (post_number >= 0)
        s_axil_arvalid = 1'b0;
      if (take_aw)
        s_axil_awvalid = 1'b0;
      if (take_w)
        s_axil_wvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    $display("cycle %0d: after the %s reset, read taken +%0d, write +%0d, beat +%0d cycles", cycle, domain,
             read_edge - release_edge, write_edge - release_edge,
             core ? beat_edge - release_edge : 0);
    if (core && beat_edge - release_edge > longint'(RELEASE_BOUND))
      fail($sformatf("first stream beat after core reset taken %0d cycles after release",
                     beat_edge - release_edge));
    if (write_edge - release_edge > longint'(RELEASE_BOUND))
      fail($sformatf("first write after the %s reset taken %0d cycles after release",
                     domain, write_edge - release_edge));

    // The open read completes after a core reset and is dropped by an AXI4-Lite reset
    if (core) begin
      axil_response_read(pre_number, pre_address, AXIL_LIMIT, data, ok);
      if (ok)
        check_read(pre_address, data, script[at + 3], script[at + 4], "read open across core reset");
    end
    else begin
      if (read_data.exists(pre_number))
        fail("the read open at the AXI4-Lite reset was answered");
    end
    axil_response_read(post_number, post_address, AXIL_LIMIT, data, ok);
    if (ok)
      check_read(post_address, data, script[at + 6], script[at + 7], "first read after reset");
    if (!core && read_edge - release_edge > longint'(RELEASE_BOUND))
      fail($sformatf("first read after the AXI4-Lite reset taken %0d cycles after release",
                     read_edge - release_edge));
    axil_response_write(write_number, write_address);
    to_drive();
  endtask

  // Check when an item's first beat was offered
  task automatic do_offer_edge(input int at);
    int item;
    int reference;
    longint edges;
    item = script[at + 1];
    reference = script[at + 2];
    edges = script[at + 3];
    while (!(item < items_queued && item_beats[item] > 0))
      @(sampled);
    if (item_offer_edge[item] - item_last_edge[reference] != edges)
      fail($sformatf("stream item %0d offered %0d edges after the last beat of item %0d, planned %0d",
                     item, item_offer_edge[item] - item_last_edge[reference], reference, edges));
    else
      $display("cycle %0d: stream item %0d offered %0d and taken %0d edges after the last beat of item %0d",
               cycle, item, edges, item_first_edge[item] - item_last_edge[reference], reference);
  endtask

  task automatic wait_targets(input int limit);
    int waited;
    waited = 0;
    while (expected_targets.size() != 0 && waited < limit) begin
      @(sampled);
      waited++;
    end
    if (expected_targets.size() != 0)
      fail($sformatf("%0d lens targets missing, next expected 0x%08h", expected_targets.size(),
                     expected_targets[0]));
    to_drive();
  endtask

  task automatic run_script();
    int at;
    int op;
    int length;
    int count;
    logic [31:0] data;
    bit ok;
    at = 2;
    count = script[1];
    for (int command = 0; command < count; command++) begin
      op = int'(script[at][31:16]);
      length = int'(script[at][15:0]);
      if (length == 0) begin
        fail($sformatf("script command %0d has no length", command));
        return;
      end
      case (op)
        OP_FRAME, OP_JUNK: begin
          if (items_queued == MAX_ITEMS) begin
            fail($sformatf("more than %0d stream items", MAX_ITEMS));
            return;
          end
          stream_queue.push_back(at);
          items_queued++;
        end
        OP_WAIT:       wait_stream(script[at + 1], script[at + 2]);
        OP_WRITE:      axil_write(script[at + 1][11:0], script[at + 2], script[at + 3][3:0]);
        OP_READ:       do_read(at);
        OP_READ_BLOCK: do_read_block(at);
        OP_LENS:       lens_ready = script[at + 1][0];
        OP_TARGET:     ;
        OP_CORE_RESET: do_reset(at, 1'b1);
        OP_AXIL_RESET: do_reset(at, 1'b0);
        OP_CYCLES:     repeat (script[at + 1]) to_drive();
        OP_SAME_CYCLE: do_same_cycle(at);
        OP_OFFER_EDGE: do_offer_edge(at);
        OP_LOOP_LIMIT: loop_limit = script[at + 1];
        OP_WATCHDOG:   ;
        OP_STALLS: begin
          if (stall_cycles != longint'(script[at + 1]))
            fail($sformatf("stream stall cycles: model %0d, seen %0d", script[at + 1], stall_cycles));
          else
            $display("cycle %0d: %0d stream stall cycles, as the model gives", cycle, stall_cycles);
        end
        OP_END:        wait_targets(script[at + 1]);
        default: begin
          fail($sformatf("unknown script command %0d at word %0d", op, at));
          return;
        end
      endcase
      at += length;
    end
  endtask

  // Check the scene generator against its published values
  task automatic check_value(input string name, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected)
      fail($sformatf("scene check %s: expected 0x%0h, computed 0x%0h", name, expected, seen));
  endtask

  task automatic check_scene();
    logic [31:0] central;
    int errors_before;
    errors_before = errors;
    central = 32'(1 << 18) | 32'(4 << 14) | 32'(11 << 10) | 32'(11 << 5) | 32'(20);
    check_value("mix(1)", 128'(scene_mix(32'd1)), 128'h688990C0);
    check_value("T(0, 0)", 128'(scene_mix(scene_key(32'd1, 0, 0))), 128'h6D523710);
    check_value("T(0, -8)", 128'(scene_mix(scene_key(32'd1, 0, -8))), 128'h9F71E1B6);
    check_value("d(0, 0)", 128'(scene_disparity(32'd1, 0, 0) + 4096), 128'(-690 + 4096));
    check_value("i(0, 0)", 128'((scene_disparity(32'd1, 0, 0) >>> 8) + 16), 128'(-3 + 16));
    check_value("f(0, 0)", 128'(scene_disparity(32'd1, 0, 0) & 255), 128'd78);
    check_value("L(0, 0)", 128'(scene_left(32'd1, 32'h0, 0, 0)), 128'h46D5);
    check_value("R(0, 0)", 128'(scene_right(32'd1, 32'h0, 0, 0)), 128'h4A99);
    check_value("line 0 beat 0", scene_word(32'd1, 32'h0, 0, 0), 128'h4B0C4B52455B48F247C742F14A9946D5);
    check_value("line 127 beat 255", scene_word(32'd1, 32'h0, 127, 255), 128'h4BD6412C4CC048E84B5944834AAE4FF6);
    check_value("seed 1 line 0", 128'(scene_line_sum(32'd1, 32'h0, 0)), 128'h02408103);
    check_value("seed 1 line 40", 128'(scene_line_sum(32'd1, 32'h0, 40)), 128'h023F549A);
    check_value("seed 1 line 127", 128'(scene_line_sum(32'd1, 32'h0, 127)), 128'h023E3FFC);
    check_value("seed 2 line 0", 128'(scene_line_sum(32'd2, 32'h0, 0)), 128'h0240DD69);
    check_value("seed 2 line 40", 128'(scene_line_sum(32'd2, 32'h0, 40)), 128'h023FD335);
    check_value("seed 2 line 127", 128'(scene_line_sum(32'd2, 32'h0, 127)), 128'h023E92F6);
    check_value("seed 52 flat line 0", 128'(scene_line_sum(32'd52, central, 0)), 128'h0240BE8B);
    check_value("seed 52 flat line 40", 128'(scene_line_sum(32'd52, central, 40)), 128'h02CD7E62);
    check_value("seed 52 flat line 127", 128'(scene_line_sum(32'd52, central, 127)), 128'h023F2F36);
    if (errors == errors_before)
      $display("scene generator: 19 check values match");
  endtask

  task automatic load_script();
    string path;
    int at;
    path = $sformatf("tests/cases/bench_%s.hex", test_name);
    for (int k = 0; k < SCRIPT_WORDS; k++)
      script[k] = '0;
    $readmemh(path, script);
    if (script[0] !== SCRIPT_MAGIC) begin
      fail($sformatf("%s is missing or not a bench script", path));
      finish_run();
    end

    // expected targets and the watchdog
    at = 2;
    for (int command = 0; command < int'(script[1]); command++) begin
      if (int'(script[at][31:16]) == OP_TARGET)
        expected_targets.push_back(script[at + 1]);
      if (int'(script[at][31:16]) == OP_WATCHDOG)
        start_watchdog(int'(script[at + 1]));
      at += int'(script[at][15:0]);
    end
    $display("test %s: %0d commands, %0d lens targets expected", test_name, script[1],
             expected_targets.size());
  endtask

  task automatic start_watchdog(input int limit);
    fork
      begin
        repeat (limit) @(posedge core_clk);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
    check_scene();
    load_script();

    // power-on reset of both domains
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (16) to_drive();
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) to_drive();
    monitors_on = 1'b1;

    fork
      stream_source();
    join_none
    run_script();

    if (test_name == "workload") begin
      $display("FIGURE stream_stall_cycles %0d", stall_cycles);
      $display("FIGURE frame_cycles %0d", worst_frame_cycles);
      if (worst_frame_cycles < 0)
        fail("no frame gave a lens target, frame_cycles not measured");
    end
    if (expected_targets.size() != 0)
      fail($sformatf("test ended with %0d lens targets not taken", expected_targets.size()));
    $display("test %s: %0d frames completed, %0d targets taken, %0d stall cycles", test_name,
             frames_completed, targets_taken, stall_cycles);
    finish_run();
  end

endmodule
