// Lane-to-bank read latency and row timing
`timescale 1ns/1ps

module latency_tb;

  `include "pdaf_scene.svh"

  localparam int FRAMES = 4;
  localparam int LATENCY_LIMIT = 15;
  localparam int ROW_LIMIT = 2048;
  localparam int ROWS = 16 * FRAMES;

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
  logic         axil_phase;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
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
    .lens_ready     (1'b1),
    .axil_phase     (axil_phase),
    .s_axil_awaddr  (12'h000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // probes, global lane i = 2p + l
  logic [7:0]  request_valid;
  logic [31:0] request_bank;
  logic [7:0]  input_valid;
  logic [3:0]  write_valid;
  logic [3:0]  result_valid;
  logic [27:0] result_point;
  logic        step;
  logic [3:0]  step_row;

  assign request_valid = {dut.u_part_se.g_lane[1].u_lane.req_valid_q, dut.u_part_se.g_lane[0].u_lane.req_valid_q,
                          dut.u_part_sw.g_lane[1].u_lane.req_valid_q, dut.u_part_sw.g_lane[0].u_lane.req_valid_q,
                          dut.u_part_ne.g_lane[1].u_lane.req_valid_q, dut.u_part_ne.g_lane[0].u_lane.req_valid_q,
                          dut.u_part_nw.g_lane[1].u_lane.req_valid_q, dut.u_part_nw.g_lane[0].u_lane.req_valid_q};
  assign request_bank = {dut.u_part_se.g_lane[1].u_lane.req_bank_q, dut.u_part_se.g_lane[0].u_lane.req_bank_q,
                         dut.u_part_sw.g_lane[1].u_lane.req_bank_q, dut.u_part_sw.g_lane[0].u_lane.req_bank_q,
                         dut.u_part_ne.g_lane[1].u_lane.req_bank_q, dut.u_part_ne.g_lane[0].u_lane.req_bank_q,
                         dut.u_part_nw.g_lane[1].u_lane.req_bank_q, dut.u_part_nw.g_lane[0].u_lane.req_bank_q};
  assign input_valid = {dut.u_part_se.g_lane[1].u_lane.in_valid_q, dut.u_part_se.g_lane[0].u_lane.in_valid_q,
                        dut.u_part_sw.g_lane[1].u_lane.in_valid_q, dut.u_part_sw.g_lane[0].u_lane.in_valid_q,
                        dut.u_part_ne.g_lane[1].u_lane.in_valid_q, dut.u_part_ne.g_lane[0].u_lane.in_valid_q,
                        dut.u_part_nw.g_lane[1].u_lane.in_valid_q, dut.u_part_nw.g_lane[0].u_lane.in_valid_q};
  assign write_valid = {dut.u_part_se.wr_valid, dut.u_part_sw.wr_valid, dut.u_part_ne.wr_valid,
                        dut.u_part_nw.wr_valid};
  assign result_valid = {dut.u_part_se.res_valid, dut.u_part_sw.res_valid, dut.u_part_ne.res_valid,
                         dut.u_part_nw.res_valid};
  assign result_point = {dut.u_part_se.res_point, dut.u_part_sw.res_point, dut.u_part_ne.res_point,
                         dut.u_part_nw.res_point};
  assign step = dut.u_part_nw.ctl_step;
  assign step_row = dut.u_part_nw.ctl_rd_row;

  longint cycle = 0;
  int errors = 0;
  bit measuring = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // latency samples: [writer running][lane][set bank]
  int lowest[2][8][8];
  int highest[2][8][8];
  int samples[2][8][8];
  longint request_cycle[8][$];
  int request_set_bank[8][$];
  longint last_write_cycle = -1000;

  // row timing
  longint row_start[ROWS];
  int row_index[ROWS];
  int row_results[ROWS];
  longint row_complete[ROWS];
  int rows_started = 0;
  longint steps = 0;
  longint line_end[FRAMES][128];

  initial begin
    for (int w = 0; w < 2; w++)
      for (int i = 0; i < 8; i++)
        for (int b = 0; b < 8; b++) begin
          lowest[w][i][b] = 1 << 30;
          highest[w][i][b] = -1;
          samples[w][i][b] = 0;
        end
    for (int s = 0; s < ROWS; s++) begin
      row_results[s] = 0;
      row_complete[s] = -1;
    end
  end

  // Sample the probes at the falling edge
  always @(negedge core_clk) begin
    if (measuring) begin
      if (write_valid != 0)
        last_write_cycle = cycle;

      for (int i = 0; i < 8; i++) begin
        if (request_valid[i]) begin
          request_cycle[i].push_back(cycle);
          request_set_bank[i].push_back({request_bank[4*i+2 +: 2], request_bank[4*i]});
        end
        if (input_valid[i]) begin
          if (request_cycle[i].size() == 0) begin
            fail($sformatf("lane %0d input with no request open", i));
          end
          else begin
            longint issued;
            int bank;
            int latency;
            int running;
            issued = request_cycle[i].pop_front();
            bank = request_set_bank[i].pop_front();
            latency = int'(cycle - issued);
            running = last_write_cycle >= issued ? 1 : 0;
            samples[running][i][bank]++;
            if (latency < lowest[running][i][bank])
              lowest[running][i][bank] = latency;
            if (latency > highest[running][i][bank])
              highest[running][i][bank] = latency;
          end
        end
      end

      if (step) begin
        if (steps % 512 == 0) begin
          if (rows_started < ROWS) begin
            row_start[rows_started] = cycle;
            row_index[rows_started] = step_row;
          end
          rows_started++;
        end
        steps++;
      end

      for (int p = 0; p < 4; p++) begin
        if (result_valid[p]) begin
          int row;
          bit placed;
          row = result_point[7*p+3 +: 4];
          placed = 1'b0;
          for (int s = 0; s < rows_started && s < ROWS && !placed; s++) begin
            if (row_index[s] == row && row_results[s] < 32) begin
              row_results[s]++;
              if (row_results[s] == 32)
                row_complete[s] = cycle;
              placed = 1'b1;
            end
          end
          if (!placed)
            fail($sformatf("result for row %0d of partition %0d matches no started row", row, p));
        end
      end
    end
  end

  task automatic stream_frames();
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int line = 0; line < 128; line++) begin
        for (int word = 0; word < 256; word++) begin
          s_axis_tdata = scene_word(32'(700 + frame), 32'h0, line, word);
          s_axis_tuser = line == 0 && word == 0;
          s_axis_tlast = word == 255;
          s_axis_tvalid = 1'b1;
          forever begin
            @(negedge core_clk);
            if (s_axis_tready)
              break;
            fail("s_axis_tready low at full rate");
            @(posedge core_clk);
            #0.1;
          end
          @(posedge core_clk);
          if (word == 255)
            line_end[frame][line] = cycle;
          #0.1;
        end
      end
      $display("cycle %0d: frame %0d sent", cycle, frame);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic report_latency();
    int count;
    int worst;
    int first;
    string text;
    count = -1;
    worst = 0;
    first = 1;
    for (int w = 0; w < 2; w++) begin
      if (w == 0)
        $display("TABLE read latency in cycles, request register to lane input register, writer idle");
      else
        $display("TABLE read latency in cycles, request register to lane input register, writer running");
      $display("TABLE lane  bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7");
      for (int i = 0; i < 8; i++) begin
        text = $sformatf("TABLE %4d", i);
        for (int b = 0; b < 8; b++) begin
          if (samples[w][i][b] == 0) begin
            text = {text, "     -"};
            fail($sformatf("lane %0d bank %0d has no sample with the writer %s", i, b,
                           w ? "running" : "idle"));
            continue;
          end
          if (lowest[w][i][b] == highest[w][i][b])
            text = {text, $sformatf("%6d", lowest[w][i][b])};
          else
            text = {text, $sformatf(" %2d-%2d", lowest[w][i][b], highest[w][i][b])};
          if (lowest[w][i][b] != highest[w][i][b])
            fail($sformatf("lane %0d bank %0d latency varies from %0d to %0d", i, b,
                           lowest[w][i][b], highest[w][i][b]));
          if (first) begin
            count = lowest[w][i][b];
            first = 0;
          end
          if (lowest[w][i][b] != count || highest[w][i][b] != count)
            fail($sformatf("lane %0d bank %0d latency %0d differs from %0d", i, b, highest[w][i][b], count));
          if (highest[w][i][b] > worst)
            worst = highest[w][i][b];
        end
        $display("%s", text);
      end
    end
    $display("TABLE samples: %0d with the writer idle, %0d with it running", total(0), total(1));
    $display("TABLE worst latency %0d cycles, limit %0d", worst, LATENCY_LIMIT);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d exceeds %0d", worst, LATENCY_LIMIT));
  endtask

  function automatic int total(input int w);
    int sum;
    sum = 0;
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 8; b++)
        sum += samples[w][i][b];
    return sum;
  endfunction

  // Row start against line 5, and completion against the row's last line pair
  task automatic report_rows();
    longint offset;
    longint settled;
    longint completion;
    longint worst;
    int frame;
    int row;
    settled = 0;
    worst = 0;
    $display("TABLE row timing in cycles");
    $display("TABLE frame row  start     line5_end  start-line5  complete  line7_end  complete-line7");
    for (int s = 0; s < ROWS; s++) begin
      frame = s / 16;
      row = s % 16;
      if (s >= rows_started) begin
        fail($sformatf("frame %0d row %0d never started", frame, row));
        continue;
      end
      if (row_index[s] != row)
        fail($sformatf("row %0d started as row %0d", s, row_index[s]));
      offset = row_start[s] - line_end[frame][8 * row + 5];
      completion = row_complete[s] - line_end[frame][8 * row + 7];
      $display("TABLE %5d %3d  %8d  %9d  %11d  %8d  %9d  %14d", frame, row, row_start[s],
               line_end[frame][8 * row + 5], offset, row_complete[s], line_end[frame][8 * row + 7], completion);
      if (row_complete[s] < 0)
        fail($sformatf("frame %0d row %0d never completed (%0d results)", frame, row, row_results[s]));
      else if (completion > ROW_LIMIT)
        fail($sformatf("frame %0d row %0d completes %0d cycles after its last line pair", frame, row, completion));
      if (completion > worst)
        worst = completion;
      // The first row after reset starts from idle lanes at word 52 of its
      // line 0, so the offset is held constant from the second row on.
      if (s == 1)
        settled = offset;
      if (s >= 1 && offset != settled)
        fail($sformatf("frame %0d row %0d starts %0d cycles from line 5, not %0d", frame, row, offset, settled));
    end
    $display("TABLE row start minus line 5 end: %0d cycles from the second row on", settled);
    $display("TABLE worst row completion after its last line pair: %0d cycles, limit %0d", worst, ROW_LIMIT);
  endtask

  initial begin
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.1;
    measuring = 1'b1;
    stream_frames();
    repeat (4 * ROW_LIMIT) @(posedge core_clk);
    report_latency();
    report_rows();
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
