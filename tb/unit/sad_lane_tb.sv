// Correlation lane unit testbench

`timescale 1ns / 1ps

module sad_lane_tb;

  localparam int LANES = 8;
  localparam int RING = 64;

  // Run settings
  int rows = 6;
  int latency = 12;
  int credit_delay = 3;
  int spacing = 4;
  int gap = 0;
  int reset_row = -1;
  int reset_step = 0;
  int seed = 1;
  int take_max = 400;
  int spurious = -1;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              step = 1'b0;
  logic              rd_set = 1'b0;
  logic [3:0]        rd_row = '0;
  logic [1:0]        rd_slot = '0;
  logic              rd_void = 1'b0;

  logic [LANES-1:0]  req_valid;
  logic [3:0]        req_bank [LANES];
  logic [7:0]        req_addr [LANES];
  logic [LANES-1:0]  req_credit = '0;
  logic [LANES-1:0]  rsp_valid = '0;
  logic [127:0]      rsp_data [LANES];
  logic [LANES-1:0]  sums_valid;
  logic [767:0]      sums [LANES];
  logic [6:0]        sums_point [LANES];
  logic [1:0]        sums_slot [LANES];
  logic [LANES-1:0]  sums_void;
  logic [LANES-1:0]  sums_take = '0;

  always #0.5 clk = ~clk;

  // One lane for every global lane i = 2p + l
  for (genvar p = 0; p < 4; p++) begin : g_part
    for (genvar l = 0; l < 2; l++) begin : g_lane
      sad_lane #(.LANE(l)) u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .part_id    (2'(p)),
        .step       (step),
        .rd_set     (rd_set),
        .rd_row     (rd_row),
        .rd_slot    (rd_slot),
        .rd_void    (rd_void),
        .req_valid  (req_valid[2*p+l]),
        .req_bank   (req_bank[2*p+l]),
        .req_addr   (req_addr[2*p+l]),
        .req_credit (req_credit[2*p+l]),
        .rsp_valid  (rsp_valid[2*p+l]),
        .rsp_data   (rsp_data[2*p+l]),
        .sums_valid (sums_valid[2*p+l]),
        .sums       (sums[2*p+l]),
        .sums_point (sums_point[2*p+l]),
        .sums_slot  (sums_slot[2*p+l]),
        .sums_void  (sums_void[2*p+l]),
        .sums_take  (sums_take[2*p+l])
      );
    end
  end

  // Frame data

  function automatic int unsigned mix(int unsigned a);
    a = a ^ (a >> 16);
    a = a * 32'h7feb352d;
    a = a ^ (a >> 15);
    a = a * 32'h846ca68b;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic int unsigned noise(int seq, int y, int x, int side);
    return mix(32'(seed) * 32'h9e3779b9 + 32'(seq) * 32'h01000193 + 32'(y) * 32'h00100000 + 32'(x) * 32'h00000004 + 32'(side));
  endfunction

  // row kinds: 0 shifted texture, 1 random, 2 extremes, 3 flat offset, 4 largest sums
  function automatic int row_kind(int seq);
    return seq % 5;
  endfunction

  function automatic int texture(int seq, int y, int x);
    return 8000 + int'(noise(seq, y, x >>> 2, 7) % 30000) + int'(noise(seq, y, x, 8) % 2000);
  endfunction

  function automatic int shift_of(int seq, int y);
    return int'(mix(32'(seq * 8 + y + seed)) % 31) - 15;
  endfunction

  function automatic int left_sample(int seq, int y, int x);
    case (row_kind(seq))
      0: return texture(seq, y, x);
      1: return int'(noise(seq, y, x, 0) & 32'hffff);
      2: return (noise(seq, y, x, 0) & 1) != 0 ? 65535 : 0;
      3: return 40000;
      default: return 65535;
    endcase
  endfunction

  function automatic int right_sample(int seq, int y, int x);
    case (row_kind(seq))
      0: return texture(seq, y, x - shift_of(seq, y));
      1: return int'(noise(seq, y, x, 1) & 32'hffff);
      2: return (noise(seq, y, x, 1) & 1) != 0 ? 65535 : 0;
      3: return 1234;
      default: return 0;
    endcase
  endfunction

  function automatic logic [127:0] frame_word(int seq, int y, int w);
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      data[32*k +: 16] = 16'(left_sample(seq, y, 4*w + k));
      data[32*k+16 +: 16] = 16'(right_sample(seq, y, 4*w + k));
    end
    return data;
  endfunction

  // SAD[s] of window column c straight from the definition, with the edge clamp
  function automatic int expected_sad(int seq, int c, int s);
    int total = 0;
    for (int y = 0; y < 8; y++) begin
      for (int x = 32*c; x < 32*c + 32; x++) begin
        int xr = x + s - 16;
        int diff;
        if (xr < 0) xr = 0;
        if (xr > 1023) xr = 1023;
        diff = left_sample(seq, y, x) - right_sample(seq, y, xr);
        total += (diff < 0) ? -diff : diff;
      end
    end
    return total;
  endfunction

  // Row labels
  function automatic logic void_at(int seq, int t);
    return (seq == 2) || (seq == 4 && t >= 200);
  endfunction

  // Bench state
  int          cyc = 0;
  int          errors = 0;
  int          step_seq = 0;
  int          step_t = 0;
  int          set_row [2] = '{-1, -1};
  int          credits [LANES];
  logic        ring_valid [LANES][RING];
  logic [127:0] ring_data [LANES][RING];
  logic        ring_credit [LANES][RING];
  logic        exp_pending [LANES];
  int          exp_edge [LANES];
  logic        exp_fetch [LANES];
  logic [3:0]  exp_bank [LANES];
  logic [7:0]  exp_addr [LANES];
  int          next_window [LANES];
  int          take_state [LANES];
  int          take_edge [LANES];
  logic [767:0] held_sums [LANES];
  int          last_step_edge [int];
  int          lag_real = -1;
  int          last_snap [LANES];
  int          windows_checked = 0;
  int          requests_seen = 0;
  int          bubble_checks = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, text);
  endtask

  task automatic clear_bench();
    for (int i = 0; i < LANES; i++) begin
      credits[i] = 4;
      exp_pending[i] = 1'b0;
      take_state[i] = 0;
      last_snap[i] = -1;
      for (int k = 0; k < RING; k++) begin
        ring_valid[i][k] = 1'b0;
        ring_credit[i][k] = 1'b0;
      end
    end
  endtask

  // check a snapshot against the definition
  task automatic check_window(int i);
    int index = next_window[i];
    int seq = index / 4;
    int n = index % 4;
    int c = i + 8 * n;
    int lag;
    logic [6:0] point = 7'(8 * (seq % 16) + 2 * n + (i % 2));
    for (int s = 0; s < 32; s++) begin
      int want = expected_sad(seq, c, s);
      int got = int'(sums[i][24*s +: 24]);
      if (got != want) begin
        fail($sformatf("lane %0d row %0d column %0d SAD[%0d] = %0d, expected %0d", i, seq, c, s, got, want));
      end
    end
    if (sums_point[i] != point) fail($sformatf("lane %0d window %0d point %0d, expected %0d", i, index, sums_point[i], point));
    if (sums_slot[i] != 2'(seq % 4)) fail($sformatf("lane %0d window %0d slot %0d", i, index, sums_slot[i]));
    if (sums_void[i] != void_at(seq, 128 * n + 127)) fail($sformatf("lane %0d window %0d void %0d", i, index, sums_void[i]));

    // every window must end a fixed time after its last step; a right-edge
    // window ends on pads and may be early
    lag = cyc - last_step_edge[index];
    if (c != 31) begin
      if (lag_real < 0) begin
        lag_real = lag;
        $display("  window lag after its last step: %0d cycles", lag);
      end else if (lag != lag_real) begin
        fail($sformatf("lane %0d window %0d lag %0d, earlier windows %0d", i, index, lag, lag_real));
      end
    end else if (lag > lag_real) begin
      fail($sformatf("lane %0d right-edge window %0d lag %0d", i, index, lag));
    end

    // at full rate every window takes exactly 512 cycles, across rows too
    if (gap == 0 && spacing == 4 && i != 7 && last_snap[i] >= 0) begin
      bubble_checks++;
      if (last_snap[i] + 512 != cyc) fail($sformatf("lane %0d window %0d came %0d cycles after the last", i, index, cyc - last_snap[i]));
    end
    last_snap[i] = cyc;
    held_sums[i] = sums[i];
    windows_checked++;
  endtask

  // Memory, credits and checks, edge by edge
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_bench();
      rsp_valid <= '0;
      req_credit <= '0;
      sums_take <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        automatic int slot = cyc % RING;

        // expect the request one cycle after the lane takes the step
        if (step) begin
          automatic int c = i + 8 * (step_t / 128);
          automatic int y = (step_t / 16) % 8;
          automatic int w = 8 * c - 4 + (step_t % 16);
          automatic int b = (w + w / 8) % 8;
          exp_pending[i] = 1'b1;
          exp_edge[i] = cyc + 1;
          exp_fetch[i] = (w >= 0) && (w <= 255);
          exp_bank[i] = {2'(b / 2), 1'(step_seq % 2), 1'(b % 2)};
          exp_addr[i] = 8'(32 * y + w / 8);
        end
        if (exp_pending[i] && cyc == exp_edge[i]) begin
          exp_pending[i] = 1'b0;
          if (req_valid[i] != exp_fetch[i]) begin
            fail($sformatf("lane %0d request valid %0d, expected %0d", i, req_valid[i], exp_fetch[i]));
          end else if (req_valid[i] && (req_bank[i] != exp_bank[i] || req_addr[i] != exp_addr[i])) begin
            fail($sformatf("lane %0d request bank %0h addr %0h, expected %0h %0h", i, req_bank[i], req_addr[i], exp_bank[i], exp_addr[i]));
          end
        end else if (req_valid[i]) begin
          fail($sformatf("lane %0d request without a step", i));
        end

        // answer a request from the row that owns the set
        if (req_valid[i]) begin
          automatic int bank_set = int'(req_bank[i][1]);
          automatic int b = int'({req_bank[i][3:2], req_bank[i][0]});
          automatic int y = int'(req_addr[i][7:5]);
          automatic int block = int'(req_addr[i][4:0]);
          automatic int w = 8 * block + ((b - block) & 7);
          automatic int due = (cyc + latency - 2) % RING;
          requests_seen++;
          if (credits[i] == 0) fail($sformatf("lane %0d request without a credit", i));
          credits[i]--;
          ring_valid[i][due] = 1'b1;
          ring_data[i][due] = frame_word(set_row[bank_set], y, w);
          ring_credit[i][(cyc + credit_delay) % RING] = 1'b1;
        end
        rsp_valid[i] <= ring_valid[i][slot] || (i == 3 && cyc == spurious);
        rsp_data[i] <= ring_valid[i][slot] ? ring_data[i][slot] : {4{mix(32'(cyc + i))}};
        req_credit[i] <= ring_credit[i][slot];
        if (ring_credit[i][slot]) credits[i]++;
        ring_valid[i][slot] = 1'b0;
        ring_credit[i][slot] = 1'b0;

        // check each window's sums, then take them after a random wait
        case (take_state[i])
          0: begin
            if (sums_valid[i]) begin
              check_window(i);
              take_edge[i] = cyc + 1 + int'($urandom % take_max);
              take_state[i] = 1;
            end
          end
          1: begin
            if (!sums_valid[i] || sums[i] != held_sums[i]) fail($sformatf("lane %0d sums changed before the take", i));
            if (cyc >= take_edge[i]) begin
              sums_take[i] <= 1'b1;
              take_state[i] = 2;
            end
          end
          default: begin
            sums_take[i] <= 1'b0;
            next_window[i]++;
            take_state[i] = 0;
          end
        endcase
      end
      if (step && step_t == 0) begin
        set_row[step_seq % 2] = step_seq;
      end
      if (step && step_t % 128 == 127) begin
        last_step_edge[4 * step_seq + step_t / 128] = cyc;
      end
    end
    cyc++;
  end

  // Steps
  initial begin
    int seq;
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("reset_row=%d", reset_row));
    void'($value$plusargs("reset_step=%d", reset_step));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("take_max=%d", take_max));
    void'($value$plusargs("spurious=%d", spurious));
    void'($urandom(seed));
    $display("sad_lane_tb: rows %0d latency %0d credit delay %0d step spacing %0d gap %0d reset row %0d step %0d seed %0d",
             rows, latency, credit_delay, spacing, gap, reset_row, reset_step, seed);
    for (int i = 0; i < LANES; i++) next_window[i] = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    seq = 0;
    while (seq < rows) begin
      automatic int t = 0;
      $display("  row %0d (kind %0d) starts at cycle %0d, %0d windows checked", seq, row_kind(seq), cyc, windows_checked);
      while (t < 512) begin
        // reset in mid-row and carry on with the next row
        if (seq == reset_row && t == reset_step) begin
          $display("  reset at row %0d step %0d, cycle %0d", seq, t, cyc);
          rst_n <= 1'b0;
          repeat (3) @(posedge clk);
          for (int i = 0; i < LANES; i++) next_window[i] = 4 * (seq + 1);
          rst_n <= 1'b1;
          break;
        end
        step_seq = seq;
        step_t = t;
        step <= 1'b1;
        rd_set <= 1'(seq % 2);
        rd_row <= 4'(seq % 16);
        rd_slot <= 2'(seq % 4);
        rd_void <= void_at(seq, t);
        @(posedge clk);
        step <= 1'b0;
        repeat (spacing - 1 + (gap > 0 ? int'($urandom % (gap + 1)) : 0)) @(posedge clk);
        t++;
      end
      seq++;
    end

    // drain and judge
    repeat (600) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      automatic int want = 4 * rows;
      if (next_window[i] != want) fail($sformatf("lane %0d checked %0d windows, expected %0d", i, next_window[i], want));
      if (credits[i] != 4) fail($sformatf("lane %0d holds %0d credits at the end", i, credits[i]));
    end
    $display("  %0d requests, %0d windows checked, %0d window intervals of 512 cycles", requests_seen, windows_checked, bubble_checks);
    if (errors == 0 && windows_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
