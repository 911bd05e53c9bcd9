// Zone sum unit testbench

`timescale 1ns / 1ps

module zone_accum_tb;

  localparam int FRAMES_MAX    = 128;
  localparam int NOT_ABANDONED = 16;
  localparam int BEFORE_ROW_0  = 31;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [3:0]         res_valid = '0;
  logic [27:0]        res_point = '0;
  logic [63:0]        res_defocus = '0;
  logic [63:0]        res_conf = '0;
  logic               row_start = 1'b0;
  logic [3:0]         row_idx = '0;
  logic               row_void = 1'b0;
  logic [1023:0]      act_mask = '0;
  logic               zone_valid;
  logic               zone_slot;
  logic signed [40:0] zone_num;
  logic [24:0]        zone_den;
  logic               zone_ready = 1'b1;

  zone_accum dut (.*);

  always #0.5 clk = !clk;

  // Frames read from the vectors
  int          frames;
  logic        slot [FRAMES_MAX];
  int          abandon_row [FRAMES_MAX];
  int          abandon_at [FRAMES_MAX];
  logic [40:0] want_num [FRAMES_MAX];
  logic [24:0] want_den [FRAMES_MAX];
  logic [31:0] mask [FRAMES_MAX][16];
  logic [31:0] word [FRAMES_MAX][512];

  // Rows in start order: frame, row, or -1 for an abandon before row 0
  int rows_total = 0;
  int row_of_frame [FRAMES_MAX * 17];
  int row_number [FRAMES_MAX * 17];
  int rows_started = 0;
  int rows_begun = 0;
  int errors = 0;
  int seen = 0;
  int expected [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_vectors(input string path);
    int file;
    int count;
    int number;
    int row;
    int at;
    logic next_slot;
    logic [40:0] num;
    logic [24:0] den;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    count = $fscanf(file, "frames %d\n", frames);
    if (count != 1 || frames > FRAMES_MAX) begin
      $display("BENCH FAIL: bad header in %s", path);
      $finish;
    end

    // A frame after a complete frame takes the other settings slot
    next_slot = 1'b1;
    for (int f = 0; f < frames; f++) begin
      count = $fscanf(file, "%d %d %d %h %h\n", number, row, at, num, den);
      slot[f] = next_slot;
      next_slot = next_slot ^ (row == NOT_ABANDONED);
      abandon_row[f] = row;
      abandon_at[f] = at;
      want_num[f] = num;
      want_den[f] = den;
      for (int k = 0; k < 16; k++) begin
        count = $fscanf(file, "%h", value);
        mask[f][k] = value;
      end
      for (int k = 0; k < 512; k++) begin
        count = $fscanf(file, "%h", value);
        word[f][k] = value;
      end
      if (count != 1) begin
        $display("BENCH FAIL: short frame %0d in %s", f, path);
        $finish;
      end
      if (abandon_row[f] == NOT_ABANDONED) begin
        expected.push_back(f);
      end
      if (abandon_row[f] == BEFORE_ROW_0) begin
        row_of_frame[rows_total] = f;
        row_number[rows_total] = -1;
        rows_total++;
      end else begin
        for (int r = 0; r < 16 && r <= abandon_row[f]; r++) begin
          row_of_frame[rows_total] = f;
          row_number[rows_total] = r;
          rows_total++;
        end
      end
    end
    $fclose(file);
  endtask

  // Start rows, at most one ahead of the row whose results are coming. The
  // writer marks the latest row closed from its frame's abandonment until the
  // next row starts, and a frame abandoned before its row 0 shows nothing.
  task automatic start_rows();
    for (int k = 0; k < rows_total; k++) begin
      int f = row_of_frame[k];
      while (k > 0 && rows_begun < k) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 40)) @(negedge clk);
      @(negedge clk);
      if (row_number[k] >= 0) begin
        row_start = 1'b1;
        row_idx = 4'(row_number[k]);
        row_void = 1'b0;
      end
      rows_started = k + 1;
      if (row_number[k] < 0) begin
        rows_begun = k + 1;
      end
      @(negedge clk);
      row_start = 1'b0;

      // Close a row at once, often while the row before it still sends
      if (row_number[k] >= 0 && abandon_row[f] == row_number[k] && abandon_at[f] < 8) begin
        row_void = 1'b1;
      end
    end
  endtask

  // Send the 32 results of each started row in random bursts
  task automatic send_results();
    for (int k = 0; k < rows_total; k++) begin
      int f = row_of_frame[k];
      int r = row_number[k];
      int sent = 0;
      bit abandon_due;
      if (r < 0) begin
        continue;
      end
      while (rows_started <= k) begin
        @(negedge clk);
      end
      repeat ($urandom_range(5, 30)) @(negedge clk);
      if (r == 0) begin
        for (int w = 0; w < 16; w++) begin
          act_mask[512 * slot[f] + 32 * w +: 32] = mask[f][w];
        end
      end
      repeat ($urandom_range(60, 120)) @(negedge clk);

      // The next frame starts only with the abandonment
      abandon_due = (abandon_row[f] == r);
      if (!abandon_due) begin
        rows_begun = k + 1;
      end

      // Send each window's results, two from every partition within 40 cycles.
      // Windows end 512 cycles apart in the design; here 60 to 160.
      for (int n = 0; n < 4; n++) begin
        int due [4][2];
        if (n > 0) begin
          repeat ($urandom_range(60, 160)) @(negedge clk);
        end
        for (int p = 0; p < 4; p++) begin
          due[p][0] = $urandom_range(0, 39);
          due[p][1] = $urandom_range(0, 38);
          if (due[p][1] >= due[p][0]) begin
            due[p][1] = due[p][1] + 1;
          end
        end
        for (int t = 0; t < 40; t++) begin
          @(negedge clk);
          res_valid = '0;
          if (abandon_due && sent >= abandon_at[f]) begin
            row_void = 1'b1;
            abandon_due = 1'b0;
            rows_begun = k + 1;
          end
          for (int p = 0; p < 4; p++) begin
            for (int l = 0; l < 2; l++) begin
              if (due[p][l] == t) begin
                int g = 32 * r + 8 * n + 2 * p + l;
                res_valid[p] = 1'b1;
                res_point[7*p +: 7] = 7'(8 * r + 2 * n + l);
                res_conf[16*p +: 16] = word[f][g][31:16];
                res_defocus[16*p +: 16] = word[f][g][15:0];
                sent++;
              end
            end
          end
        end
        @(negedge clk);
        res_valid = '0;
      end
      if (abandon_due) begin
        @(negedge clk);
        res_valid = '0;
        row_void = 1'b1;
        rows_begun = k + 1;
      end
      @(negedge clk);
      res_valid = '0;
      res_point = 'x;
      res_conf = 'x;
      res_defocus = 'x;
    end
  endtask

  // Take the sums, sometimes late
  always @(posedge clk) begin
    int f;
    if (rst_n && zone_valid && zone_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: zone_valid with no frame due", cycle);
        errors++;
      end else begin
        f = expected.pop_front();
        if (zone_slot !== slot[f] || zone_num !== $signed(want_num[f]) || zone_den !== want_den[f]) begin
          $display("ERROR frame %0d: got slot %0d N %0d D %0d, model slot %0d N %0d D %0d",
                   f, zone_slot, zone_num, zone_den, slot[f], $signed(want_num[f]), want_den[f]);
          errors++;
        end
        seen++;
      end
    end
  end

  always @(negedge clk) begin
    zone_ready <= ($urandom_range(0, 3) != 0);
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    load_vectors(path);
    $display("zone_accum_tb: %0d frames, %0d rows, %0d complete frames expected", frames, rows_total, expected.size());

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fork
      start_rows();
      send_results();
    join
    repeat (400) @(negedge clk);

    $display("zone_accum_tb: %0d sums checked, %0d still due", seen, expected.size());
    if (expected.size() != 0 || seen == 0) begin
      $display("BENCH FAIL: %0d frames gave no sums", expected.size());
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
