// Minimum search unit testbench

`timescale 1ns / 1ps

module min_search_tb;

  localparam int KINDS = 12;

  // Run settings
  int windows = 96;
  int seed = 1;
  int reset_window = -1;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1:0]    sums_valid = '0;
  logic [1535:0] sums = '0;
  logic [13:0]   sums_point = '0;
  logic [3:0]    sums_slot = '0;
  logic [1:0]    sums_void = '0;
  logic [1:0]    sums_take;
  logic          res_valid;
  logic [6:0]    res_point;
  logic [15:0]   res_defocus;
  logic [15:0]   res_conf;
  logic [1:0]    res_slot;
  logic          res_void;

  always #0.5 clk = ~clk;

  min_search dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sums_valid  (sums_valid),
    .sums        (sums),
    .sums_point  (sums_point),
    .sums_slot   (sums_slot),
    .sums_void   (sums_void),
    .sums_take   (sums_take),
    .res_valid   (res_valid),
    .res_point   (res_point),
    .res_defocus (res_defocus),
    .res_conf    (res_conf),
    .res_slot    (res_slot),
    .res_void    (res_void)
  );

  // Curves

  localparam int TOP = 24'hffffff;

  function automatic int clip(longint v);
    if (v < 0) return 0;
    if (v > TOP) return TOP;
    return int'(v);
  endfunction

  function automatic int pick(int range);
    return int'($urandom % 32'(range));
  endfunction

  // kinds: 0 random, 1 parabola, 2 flat, 3 zero, 4 minimum at 0, 5 minimum at 31,
  // 6 tied minima, 7 right neighbour equal to the minimum, 8 extreme values,
  // 9 small values, 10 steep parabola, 11 minimum at 1 or 30
  task automatic make_curve(int kind, output int v [32]);
    int centre = pick(32);
    int base = pick(1 << 20);
    int scale = 1 + pick(1 << (1 + pick(15)));
    int other;
    for (int s = 0; s < 32; s++) begin
      case (kind)
        0: v[s] = pick(1 << 24);
        1: v[s] = clip(longint'(scale) * (s - centre) * (s - centre) + base + pick(scale));
        2: v[s] = base;
        3: v[s] = 0;
        4: v[s] = clip(longint'(scale) * s + base + pick(scale / 2 + 1));
        5: v[s] = clip(longint'(scale) * (31 - s) + base + pick(scale / 2 + 1));
        6: v[s] = base + 1 + pick(1 << 16);
        7: v[s] = clip(longint'(scale) * (s - centre) * (s - centre) + base);
        8: v[s] = (s == centre) ? 0 : TOP;
        9: v[s] = pick(16);
        10: v[s] = clip(longint'(4096) * (s - centre) * (s - centre) * (s - centre) * (s - centre) + pick(1 << 12));
        default: v[s] = clip(longint'(scale) * (s - centre) * (s - centre) + base + pick(scale));
      endcase
    end
    case (kind)
      6: begin
        other = (centre + 1 + pick(31)) % 32;
        v[centre] = base;
        v[other] = base;
      end
      7: begin
        if (centre < 31) v[centre + 1] = v[centre];
      end
      11: begin
        centre = pick(2) == 0 ? 1 : 30;
        for (int s = 0; s < 32; s++) v[s] = clip(longint'(scale) * (s - centre) * (s - centre) + base + pick(scale));
      end
      default: ;
    endcase
  endtask

  // Result straight from the definition
  task automatic reference(input int v [32], output int m, output int defocus, output int conf);
    longint total = 0;
    longint spread;
    int q = 0;
    m = 0;
    for (int s = 0; s < 32; s++) begin
      total += v[s];
      if (v[s] < v[m]) m = s;
    end
    if (m >= 1 && m <= 30) begin
      longint a = v[m-1];
      longint b = v[m];
      longint c = v[m+1];
      longint den = a - 2 * b + c;
      longint num = a - c;
      if (den != 0) begin
        longint magnitude = ((num < 0 ? -num : num) * 128) / den;
        q = int'(num < 0 ? -magnitude : magnitude);
      end
    end
    defocus = (m - 16) * 256 + q;
    spread = ((total >> 5) - v[m]) >> 4;
    conf = spread > 65535 ? 65535 : int'(spread);
  endtask

  // Bench state
  int   cyc = 0;
  int   errors = 0;
  int   results = 0;
  int   curve [2][32];
  int   want_point [2];
  int   want_slot [2];
  int   want_void [2];
  int   arrival [2];
  logic pending [2] = '{1'b0, 1'b0};
  logic taken [2] = '{1'b0, 1'b0};
  logic both_at_once = 1'b0;
  logic first_seen = 1'b0;
  int   served [2] = '{0, 0};
  int   worst_wait = 0;
  int   kind_count [KINDS];
  int   edge_m = 0;
  int   saturated = 0;
  int   full_offset = 0;
  int   negative_offset = 0;
  int   plain_conf = 0;

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, text);
  endtask

  // offer a window's sums on one lane
  task automatic offer(int lane, int window, int kind);
    int v [32];
    make_curve(kind, v);
    kind_count[kind]++;
    curve[lane] = v;
    for (int s = 0; s < 32; s++) sums[768*lane + 24*s +: 24] <= 24'(v[s]);
    want_point[lane] = (2 * window + lane) % 128;
    want_slot[lane] = window % 4;
    want_void[lane] = (window % 5 == 2) ? 1 : 0;
    sums_point[7*lane +: 7] <= 7'(want_point[lane]);
    sums_slot[2*lane +: 2] <= 2'(want_slot[lane]);
    sums_void[lane] <= 1'(want_void[lane]);
    sums_valid[lane] <= 1'b1;
    pending[lane] = 1'b1;
    taken[lane] = 1'b0;
    arrival[lane] = cyc;
  endtask

  // Takes and results, edge by edge
  always @(posedge clk) begin
    if (rst_n) begin
      // a take releases the sums, which are then scrambled
      for (int lane = 0; lane < 2; lane++) begin
        if (sums_take[lane]) begin
          if (!sums_valid[lane] || taken[lane]) fail($sformatf("lane %0d take without sums", lane));
          taken[lane] = 1'b1;
          sums_valid[lane] <= 1'b0;
          for (int s = 0; s < 32; s++) sums[768*lane + 24*s +: 24] <= 24'($urandom);
        end
      end

      if (res_valid) begin
        automatic int lane = int'(res_point[0]);
        int m;
        int defocus;
        int conf;
        if (!pending[lane] || !taken[lane]) begin
          fail($sformatf("result for lane %0d, which has no taken window", lane));
        end else begin
          reference(curve[lane], m, defocus, conf);
          if (res_defocus != 16'(defocus)) fail($sformatf("lane %0d defocus %0d, expected %0d (m %0d)", lane, $signed(res_defocus), defocus, m));
          if (res_conf != 16'(conf)) fail($sformatf("lane %0d conf %0d, expected %0d", lane, res_conf, conf));
          if (res_point != 7'(want_point[lane])) fail($sformatf("lane %0d point %0d", lane, res_point));
          if (res_slot != 2'(want_slot[lane])) fail($sformatf("lane %0d slot %0d", lane, res_slot));
          if (res_void != 1'(want_void[lane])) fail($sformatf("lane %0d void %0d", lane, res_void));
          if (both_at_once && !first_seen && lane != 0) fail("lane 1 served first although both were ready");
          if (cyc - arrival[lane] > worst_wait) worst_wait = cyc - arrival[lane];
          if (m == 0 || m == 31) edge_m++;
          if (conf == 65535) saturated++;
          if (defocus % 256 == 128) full_offset++;
          if (m > 0 && m < 31 && defocus < (m - 16) * 256) negative_offset++;
          if (conf > 0 && conf < 65535) plain_conf++;
          first_seen = 1'b1;
          pending[lane] = 1'b0;
          served[lane]++;
          results++;
        end
      end
    end
    cyc++;
  end

  // Windows, every 512 cycles for each lane
  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_window=%d", reset_window));
    void'($urandom(seed));
    $display("min_search_tb: windows %0d seed %0d reset window %0d", windows, seed, reset_window);
    for (int k = 0; k < KINDS; k++) kind_count[k] = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    for (int window = 0; window < windows; window++) begin
      automatic int scenario = window % 4;
      automatic int lead = 1 + pick(60);
      if (window % 16 == 0) $display("  window %0d at cycle %0d, %0d results", window, cyc, results);
      if (pending[0] || pending[1]) fail($sformatf("window %0d starts with an earlier one pending", window));
      first_seen = 1'b0;
      both_at_once = (scenario == 0);
      // reset during a service, then offer again in the first cycle after it
      if (window == reset_window) begin
        offer(0, window, window % KINDS);
        offer(1, window, (window + 5) % KINDS);
        repeat (20) @(posedge clk);
        $display("  reset at window %0d, cycle %0d", window, cyc);
        rst_n <= 1'b0;
        sums_valid <= '0;
        repeat (3) @(posedge clk);
        pending = '{1'b0, 1'b0};
        rst_n <= 1'b1;
        scenario = 0;
        both_at_once = 1'b1;
      end
      case (scenario)
        // both lanes at once
        0: begin
          offer(0, window, window % KINDS);
          offer(1, window, (window + 5) % KINDS);
          repeat (window == reset_window ? 489 : 512) @(posedge clk);
        end
        // lane 1 first, lane 0 a few cycles later or during its service
        1, 3: begin
          offer(1, window, (window + 5) % KINDS);
          repeat (scenario == 1 ? 2 : lead) @(posedge clk);
          offer(0, window, window % KINDS);
          repeat (512 - (scenario == 1 ? 2 : lead)) @(posedge clk);
        end
        // lane 0 first, lane 1 during its service
        default: begin
          offer(0, window, window % KINDS);
          repeat (lead) @(posedge clk);
          offer(1, window, (window + 5) % KINDS);
          repeat (512 - lead) @(posedge clk);
        end
      endcase
    end
    repeat (512) @(posedge clk);

    // judge
    if (served[0] != windows || served[1] != windows) fail($sformatf("served %0d and %0d windows, expected %0d each", served[0], served[1], windows));
    if (worst_wait >= 200) fail($sformatf("a result came %0d cycles after its sums", worst_wait));
    $display("  %0d results, worst wait %0d cycles from sums to result", results, worst_wait);
    $display("  edge minima %0d, confidence saturated %0d and unsaturated %0d, offsets of +128 %0d, negative offsets %0d",
             edge_m, saturated, plain_conf, full_offset, negative_offset);
    if (edge_m == 0 || saturated == 0 || plain_conf == 0 || full_offset == 0 || negative_offset == 0) fail("a corner case was never produced");
    if (errors == 0 && results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
