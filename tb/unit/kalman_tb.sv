// Kalman filter unit testbench

`timescale 1ns / 1ps

module kalman_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               zone_valid = 1'b0;
  logic               zone_slot = 1'b0;
  logic signed [40:0] zone_num = '0;
  logic [24:0]        zone_den = '0;
  logic               zone_ready;
  logic [383:0]       act_kf = '0;
  logic [31:0]        lens_target;
  logic               lens_valid;
  logic               lens_ready = 1'b1;
  logic [31:0]        lens_last;
  logic [31:0]        zone_last;
  logic               ev_no_meas;
  logic               ev_lens_drop;

  kalman dut (.*);

  always #0.5 clk = !clk;

  int     errors = 0;
  int     cycle = 0;
  int     offered_pending = 0;
  logic [31:0] offered_value = '0;
  int     taken = 0;
  int     drops = 0;
  int     worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check each target taken by the lens
  always @(posedge clk) begin
    if (rst_n && lens_valid && lens_ready) begin
      if (offered_pending == 0 || lens_target !== offered_value) begin
        $display("ERROR cycle %0d: lens took %h, offered %h (pending %0d)", cycle, lens_target, offered_value, offered_pending);
        errors++;
      end
      offered_pending = 0;
      taken++;
    end
    if (rst_n && lens_valid && !lens_ready && offered_pending != 0 && lens_target !== offered_value) begin
      $display("ERROR cycle %0d: offered target changed to %h from %h", cycle, lens_target, offered_value);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want, input int frame);
    if (got !== want) begin
      $display("ERROR frame %0d: %s is %h, model %h", frame, what, got, want);
      errors++;
    end
  endtask

  initial begin
    string  path;
    int     file;
    int     count;
    static int frame = 0;
    logic [3:0]  reset_flag;
    logic [3:0]  number;
    logic [3:0]  hold;
    logic [40:0] num;
    logic [24:0] den;
    logic [31:0] copy [12];
    logic [31:0] target;
    logic [31:0] zone_word;
    logic [3:0]  measured;
    logic [31:0] state [10];
    logic [3:0]  init;
    int     start;
    int     latency;
    static string names [10] = '{"x0", "x1", "x2", "p00", "p01", "p02", "p11", "p12", "p22", "t"};

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      reset_flag, number, hold, num, den,
                      copy[0], copy[1], copy[2], copy[3], copy[4], copy[5],
                      copy[6], copy[7], copy[8], copy[9], copy[10], copy[11],
                      target, zone_word, measured,
                      state[0], state[1], state[2], state[3], state[4], state[5], state[6], state[7],
                      state[8], state[9]);
      if (count != 30) begin
        break;
      end
      count = $fscanf(file, "%h\n", init);

      // Reset the core domain at the start of a run
      if (reset_flag[0]) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (lens_valid !== 1'b0 || zone_ready !== 1'b1) begin
          $display("ERROR frame %0d: lens_valid %b zone_ready %b in reset", frame, lens_valid, zone_ready);
          errors++;
        end
        rst_n = 1'b1;
        offered_pending = 0;
        lens_ready = 1'b1;
      end

      // Offer the zone sums with both settings copies
      @(negedge clk);
      for (int k = 0; k < 12; k++) begin
        act_kf[32*k +: 32] = copy[k];
      end
      zone_valid = 1'b1;
      zone_slot  = number[0];
      zone_num   = num;
      zone_den   = den;
      do begin
        @(posedge clk);
      end while (!zone_ready);
      start = cycle;
      @(negedge clk);
      zone_valid = 1'b0;
      zone_num   = 'x;
      zone_den   = 'x;

      // Wait for the run to end
      while (!zone_ready) begin
        @(negedge clk);
        if (cycle - start > 400) begin
          $display("BENCH FAIL: frame %0d still running after 400 cycles", frame);
          $finish;
        end
      end
      latency = cycle - start;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > 300) begin
        $display("ERROR frame %0d: %0d cycles from zone_valid", frame, latency);
        errors++;
      end

      // Compare outputs and state with the model
      check("lens_last", lens_last, target, frame);
      check("zone_last", zone_last, zone_word, frame);
      check("ev_no_meas", {31'b0, ev_no_meas}, {31'b0, !measured[0]}, frame);
      check("init", {31'b0, dut.init_q}, {28'b0, init}, frame);
      for (int k = 0; k < 10; k++) begin
        check(names[k], dut.regs_q[k], state[k], frame);
      end
      if (offered_pending != 0) begin
        check("ev_lens_drop", {31'b0, ev_lens_drop}, 32'd1, frame);
        check("lens_target kept", lens_target, offered_value, frame);
        drops++;
      end else begin
        check("ev_lens_drop", {31'b0, ev_lens_drop}, 32'd0, frame);
        check("lens_valid", {31'b0, lens_valid}, 32'd1, frame);
        check("lens_target", lens_target, target, frame);
        offered_pending = 1;
        offered_value = target;
      end
      lens_ready = !hold[0];
      frame++;
      if (frame % 100 == 0) begin
        $display("kalman_tb: %0d frames, %0d errors", frame, errors);
      end
    end

    // Let the last target go
    lens_ready = 1'b1;
    repeat (4) @(negedge clk);
    if (offered_pending != 0) begin
      $display("ERROR: last target never taken");
      errors++;
    end

    $display("kalman_tb: %0d frames, %0d targets taken, %0d dropped, worst latency %0d cycles", frame, taken, drops, worst_latency);
    $display("FIGURE kalman_latency_cycles %0d", worst_latency);
    if (frame < 10) begin
      $display("BENCH FAIL: only %0d frames read", frame);
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
