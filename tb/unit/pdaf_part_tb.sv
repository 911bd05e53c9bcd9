// Correlation partition testbench

`timescale 1ns/1ps

module pdaf_part_tb;

  localparam int ENTRIES = 20;
  localparam int STEPS = 512;

  logic         clk = 1'b0;
  logic         sync_rst_n = 1'b0;
  logic [1:0]   part_id = 2'd0;

  logic         wr_valid = 1'b0;
  logic [1:0]   wr_bank = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;

  logic [1:0]   rp_valid;
  logic [3:0]   rp_bank;
  logic [15:0]  rp_addr;
  logic [255:0] rp_data;

  logic [1:0]   ln_req_valid;
  logic [7:0]   ln_req_bank;
  logic [15:0]  ln_req_addr;
  logic [1:0]   ln_req_credit = '0;
  logic [1:0]   ln_rsp_valid = '0;
  logic [255:0] ln_rsp_data = '0;

  logic         ctl_step = 1'b0;
  logic         ctl_rd_set = 1'b0;
  logic [3:0]   ctl_rd_row = '0;
  logic [1:0]   ctl_rd_slot = '0;
  logic         ctl_rd_void = 1'b0;

  logic         res_valid;
  logic [6:0]   res_point;
  logic [15:0]  res_defocus;
  logic [15:0]  res_conf;

  logic         hist_req = 1'b0;
  logic         hist_tag = 1'b0;
  logic [6:0]   hist_point = '0;
  logic [1:0]   hist_slot = '0;
  logic         hist_ack;
  logic         hist_ack_tag;
  logic [31:0]  hist_rdata;

  logic [3:0]   scan_out;

  int           errors = 0;
  int           cycle = 0;
  logic         verbose = 1'b0;
  logic         started = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Read ports driven by the directed tests or by the crossbar loop-back
  logic         crossbar_on = 1'b0;
  logic [1:0]   test_rp_valid = '0;
  logic [3:0]   test_rp_bank = '0;
  logic [15:0]  test_rp_addr = '0;
  logic [1:0]   crossbar_rp_valid = '0;
  logic [3:0]   crossbar_rp_bank = '0;
  logic [15:0]  crossbar_rp_addr = '0;

  assign rp_valid = crossbar_on ? crossbar_rp_valid : test_rp_valid;
  assign rp_bank = crossbar_on ? crossbar_rp_bank : test_rp_bank;
  assign rp_addr = crossbar_on ? crossbar_rp_addr : test_rp_addr;

  pdaf_part dut (
    .core_clk      (clk),
    .sync_rst_n    (sync_rst_n),
    .cfg_part_id   (part_id),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rp_valid      (rp_valid),
    .rp_bank       (rp_bank),
    .rp_addr       (rp_addr),
    .rp_data       (rp_data),
    .ln_req_valid  (ln_req_valid),
    .ln_req_bank   (ln_req_bank),
    .ln_req_addr   (ln_req_addr),
    .ln_req_credit (ln_req_credit),
    .ln_rsp_valid  (ln_rsp_valid),
    .ln_rsp_data   (ln_rsp_data),
    .ctl_step      (ctl_step),
    .ctl_rd_set    (ctl_rd_set),
    .ctl_rd_row    (ctl_rd_row),
    .ctl_rd_slot   (ctl_rd_slot),
    .ctl_rd_void   (ctl_rd_void),
    .res_valid     (res_valid),
    .res_point     (res_point),
    .res_defocus   (res_defocus),
    .res_conf      (res_conf),
    .hist_req      (hist_req),
    .hist_tag      (hist_tag),
    .hist_point    (hist_point),
    .hist_slot     (hist_slot),
    .hist_ack      (hist_ack),
    .hist_ack_tag  (hist_ack_tag),
    .hist_rdata    (hist_rdata),
    .scan_en       (1'b0),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Stop a hung run
  initial begin
    #400000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Strip bank reference and read-port checker

  logic [127:0] bank_ref [4][256];
  int           last_write [4][256];
  logic         expect_valid [2][16];
  logic [127:0] expect_data [2][16];
  int           reads_checked = 0;
  int           accesses = 0;
  int           enables = 0;
  int           writes_queued = 0;
  int           handovers = 0;

  // Check each read exactly four cycles after its port register
  always @(negedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (expect_valid[k][cycle % 16]) begin
        expect_valid[k][cycle % 16] = 1'b0;
        reads_checked++;
        if (rp_data[128*k +: 128] !== expect_data[k][cycle % 16]) begin
          fail($sformatf("read port %0d returned %h, expected %h", k, rp_data[128*k +: 128], expect_data[k][cycle % 16]));
        end
      end
    end
  end

  // Count macro enables and queued writes inside the banks
  always @(posedge clk) begin
    if (sync_rst_n) begin
      enables <= enables + $countones(dut.u_strip_banks.bank_re_q | dut.u_strip_banks.bank_we_q);
      if (dut.u_strip_banks.queue_valid_q) begin
        writes_queued <= writes_queued + 1;
      end
      if (dut.u_strip_banks.queue_valid_q && dut.u_strip_banks.wr_valid && dut.u_strip_banks.write_go) begin
        handovers <= handovers + 1;
      end
    end
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive one cycle of bank traffic, whose reads see the bank before this cycle's write
  task automatic bank_cycle(input logic [1:0] read_on, input int read_bank [2], input int read_addr [2],
                            input logic write_on, input int write_bank, input int write_addr, input logic [127:0] value);
    for (int k = 0; k < 2; k++) begin
      test_rp_valid[k] = read_on[k];
      test_rp_bank[2*k +: 2] = 2'(read_bank[k]);
      test_rp_addr[8*k +: 8] = 8'(read_addr[k]);
      if (read_on[k]) begin
        expect_valid[k][(cycle + 5) % 16] = 1'b1;
        expect_data[k][(cycle + 5) % 16] = bank_ref[read_bank[k]][read_addr[k]];
        accesses++;
      end
    end
    wr_valid = write_on;
    wr_bank = 2'(write_bank);
    wr_addr = 8'(write_addr);
    wr_data = value;
    if (write_on) begin
      bank_ref[write_bank][write_addr] = value;
      last_write[write_bank][write_addr] = cycle;
      accesses++;
    end
    tick(1);
    test_rp_valid = '0;
    wr_valid = 1'b0;
  endtask

  task automatic bank_idle(input int count);
    int none [2] = '{0, 0};
    repeat (count) begin
      bank_cycle(2'b00, none, none, 1'b0, 0, 0, '0);
    end
  endtask

  // Read every word of every bank through both ports
  task automatic read_all();
    int banks [2];
    int addrs [2];
    for (int a = 0; a < 256; a++) begin
      for (int j = 0; j < 4; j += 2) begin
        banks = '{j + (a % 2), j + 1 - (a % 2)};
        addrs = '{a, 255 - a};
        bank_cycle(2'b11, banks, addrs, 1'b0, 0, 0, '0);
      end
    end
    bank_idle(8);
  endtask

  task automatic test_banks();
    int banks [2];
    int addrs [2];
    int recent [4];
    int write_times [$];
    logic [1:0] read_on;
    int write_bank;
    int write_addr;
    logic write_on;
    int read_cycles = 0;
    int collisions = 0;

    $display("pdaf_part_tb: write every word of the four banks");
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 256; a++) begin
        bank_cycle(2'b00, '{0, 0}, '{0, 0}, 1'b1, j, a, random_word());
      end
    end
    bank_idle(4);

    $display("pdaf_part_tb: read every word on both ports, four cycles after the port register");
    read_all();

    $display("pdaf_part_tb: back-to-back reads of one bank, each port to every bank");
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 16; a++) begin
        banks = '{j, (j + 1) % 4};
        addrs = '{a * 7 % 256, a * 13 % 256};
        bank_cycle(2'b11, banks, addrs, 1'b0, 0, 0, '0);
      end
    end
    bank_idle(8);

    $display("pdaf_part_tb: write meeting a read of the same word");
    bank_cycle(2'b01, '{2, 0}, '{10, 0}, 1'b1, 2, 10, 128'h1111_0000_0000_0000_0000_0000_0000_000A);
    bank_idle(4);
    bank_cycle(2'b01, '{2, 0}, '{10, 0}, 1'b0, 0, 0, '0);
    bank_idle(8);

    $display("pdaf_part_tb: queued write leaving as the next one is held");
    bank_cycle(2'b01, '{0, 0}, '{21, 0}, 1'b1, 0, 20, 128'h2222_0000_0000_0000_0000_0000_0000_0014);
    bank_cycle(2'b10, '{0, 1}, '{0, 31}, 1'b1, 1, 30, 128'h3333_0000_0000_0000_0000_0000_0000_001E);
    bank_idle(4);
    bank_cycle(2'b11, '{0, 1}, '{20, 30}, 1'b0, 0, 0, '0);
    bank_idle(8);

    $display("pdaf_part_tb: random reads and writes at the specified rates");
    for (int j = 0; j < 4; j++) begin
      recent[j] = -100;
    end
    for (int n = 0; n < 6000; n++) begin
      read_on = '0;
      banks = '{0, 0};
      addrs = '{0, 0};
      for (int k = 0; k < 2; k++) begin
        int j = $urandom_range(0, 3);
        int a = $urandom_range(0, 255);
        if ($urandom_range(0, 1) == 1 && cycle - recent[j] >= 4 && !(read_on[0] && banks[0] == j)
            && cycle - last_write[j][a] > 6) begin
          read_on[k] = 1'b1;
          banks[k] = j;
          addrs[k] = a;
          recent[j] = cycle;
        end
      end
      while (write_times.size() > 0 && cycle - write_times[0] >= 4) begin
        void'(write_times.pop_front());
      end
      write_on = write_times.size() < 2 && $urandom_range(0, 1) == 1;
      write_bank = $urandom_range(0, 3);
      write_addr = $urandom_range(0, 255);
      if (write_on) begin
        write_times.push_back(cycle);
        if ((read_on[0] && banks[0] == write_bank) || (read_on[1] && banks[1] == write_bank)) begin
          collisions++;
        end
      end
      if (read_on != 2'b00) begin
        read_cycles++;
      end
      bank_cycle(read_on, banks, addrs, write_on, write_bank, write_addr, random_word());
    end
    bank_idle(8);
    $display("pdaf_part_tb: %0d read cycles, %0d writes met a read of their bank", read_cycles, collisions);

    $display("pdaf_part_tb: read everything back");
    read_all();

    $display("pdaf_part_tb: %0d reads checked, %0d cycles with a queued write, %0d handed over to the next write",
             reads_checked, writes_queued, handovers);
    if (writes_queued == 0 || handovers == 0) begin
      fail("the write queue was not exercised");
    end
    if (enables != accesses) begin
      fail($sformatf("%0d macro enables for %0d accesses", enables, accesses));
    end
  endtask

  // Frame data and spine emulation

  logic [15:0]  image_left [ENTRIES][8][1024];
  logic [15:0]  image_right [ENTRIES][8][1024];
  int           entry_row [ENTRIES];
  int           entry_slot [ENTRIES];
  logic         entry_void [ENTRIES];
  logic [127:0] spine_bank [4][4][256];

  logic         request_on [16][2];
  int           request_bank [16][2];
  int           request_addr [16][2];
  int           capture_lane [16][2];
  logic         response_on [16][2];
  logic [127:0] response_data [16][2];
  logic         credit_on [16][2];

  // Act as the crossbar, with the request queue at cycle 2, grant at 3, data input at 9 and output at 10
  always @(posedge clk) begin
    int now;
    int q;
    int local_bank;
    int address;
    int k;
    now = cycle;
    if (crossbar_on) begin
      for (int l = 0; l < 2; l++) begin
        if (ln_req_valid[l]) begin
          q = int'(ln_req_bank[4*l+2 +: 2]);
          local_bank = int'(ln_req_bank[4*l +: 2]);
          address = int'(ln_req_addr[8*l +: 8]);
          credit_on[(now + 1) % 16][l] = 1'b1;
          if (q == int'(part_id)) begin
            k = local_bank % 2;
            if (request_on[(now + 1) % 16][k]) begin
              fail($sformatf("two requests for read port %0d in one cycle", k));
            end
            request_on[(now + 1) % 16][k] = 1'b1;
            request_bank[(now + 1) % 16][k] = local_bank;
            request_addr[(now + 1) % 16][k] = address;
            capture_lane[(now + 7) % 16][k] = l;
          end else begin
            response_on[(now + 8) % 16][l] = 1'b1;
            response_data[(now + 8) % 16][l] = spine_bank[q][local_bank][address];
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (capture_lane[now % 16][p] >= 0) begin
          response_on[(now + 1) % 16][capture_lane[now % 16][p]] = 1'b1;
          response_data[(now + 1) % 16][capture_lane[now % 16][p]] = rp_data[128*p +: 128];
          capture_lane[now % 16][p] = -1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        crossbar_rp_valid[p] <= request_on[now % 16][p];
        crossbar_rp_bank[2*p +: 2] <= 2'(request_bank[now % 16][p]);
        crossbar_rp_addr[8*p +: 8] <= 8'(request_addr[now % 16][p]);
        request_on[now % 16][p] = 1'b0;
      end
      for (int l = 0; l < 2; l++) begin
        ln_rsp_valid[l] <= response_on[now % 16][l];
        ln_rsp_data[128*l +: 128] <= response_data[now % 16][l];
        ln_req_credit[l] <= credit_on[now % 16][l];
        response_on[now % 16][l] = 1'b0;
        credit_on[now % 16][l] = 1'b0;
      end
    end
  end

  function automatic int clamp(input int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  // Make a row whose right image is the left one shifted per window column
  task automatic make_image(input int entry, input int version);
    int shift;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 1024; x++) begin
        image_left[entry][y][x] = 16'($urandom_range(0, 4095));
      end
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 1024; x++) begin
        shift = ((x / 32) * 7 + entry_row[entry] * 5 + version * 3) % 23 - 11;
        image_right[entry][y][x] = image_left[entry][y][clamp(x - shift)] + 16'($urandom_range(0, 7));
      end
    end
  endtask

  function automatic logic [127:0] image_word(input int entry, input int y, input int w);
    logic [127:0] word;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 16] = image_left[entry][y][4*w + k];
      word[32*k + 16 +: 16] = image_right[entry][y][4*w + k];
    end
    return word;
  endfunction

  // Place a word as the line writer does
  function automatic int word_set_bank(input int w);
    return (w + w / 8) % 8;
  endfunction

  // Measure one window for reference
  task automatic measure(input int entry, input int column, output logic [15:0] defocus, output logic [15:0] conf);
    longint sad [32];
    longint total;
    longint a;
    longint b;
    longint c;
    longint den;
    longint num;
    longint magnitude;
    longint offset;
    longint spread;
    int m;
    for (int s = 0; s < 32; s++) begin
      sad[s] = 0;
      for (int y = 0; y < 8; y++) begin
        for (int x = 32 * column; x < 32 * column + 32; x++) begin
          longint diff = longint'(image_left[entry][y][x]) - longint'(image_right[entry][y][clamp(x + s - 16)]);
          sad[s] += diff < 0 ? -diff : diff;
        end
      end
    end
    m = 0;
    total = 0;
    for (int s = 0; s < 32; s++) begin
      total += sad[s];
      if (sad[s] < sad[m]) begin
        m = s;
      end
    end
    offset = 0;
    if (m >= 1 && m <= 30) begin
      a = sad[m - 1];
      b = sad[m];
      c = sad[m + 1];
      den = a - 2 * b + c;
      num = a - c;
      if (den != 0) begin
        magnitude = ((num < 0 ? -num : num) * 128) / den;
        offset = num < 0 ? -magnitude : magnitude;
      end
    end
    defocus = 16'((m - 16) * 256 + offset);
    spread = ((total >> 5) - sad[m]) >> 4;
    conf = spread > 65535 ? 16'hFFFF : 16'(spread);
  endtask

  int           result_count = 0;
  logic [6:0]   result_point [ENTRIES * 8];
  logic [15:0]  result_defocus [ENTRIES * 8];
  logic [15:0]  result_conf [ENTRIES * 8];

  // Count results once the first reset has acted
  always @(posedge clk) begin
    if (res_valid && started) begin
      if (verbose) begin
        $display("pdaf_part_tb: cycle %0d result %0d point %0d defocus %h conf %h", cycle, result_count, res_point, res_defocus, res_conf);
      end
      if (result_count < ENTRIES * 8) begin
        result_point[result_count] = res_point;
        result_defocus[result_count] = res_defocus;
        result_conf[result_count] = res_conf;
      end
      result_count <= result_count + 1;
    end
  end

  // List the words of one row that this partition stores
  task automatic own_words(input int entry, output int lines [$], output int words [$]);
    lines = {};
    words = {};
    for (int y = 0; y < 8; y++) begin
      for (int w = 0; w < 256; w++) begin
        if (word_set_bank(w) / 2 == int'(part_id)) begin
          lines.push_back(y);
          words.push_back(w);
        end
      end
    end
  endtask

  // Write the other partitions' words into the spine's copy
  task automatic fill_other_banks(input int entry);
    int b;
    int set;
    set = entry % 2;
    for (int y = 0; y < 8; y++) begin
      for (int w = 0; w < 256; w++) begin
        b = word_set_bank(w);
        if (b / 2 != int'(part_id)) begin
          spine_bank[b / 2][2 * set + b % 2][32 * y + w / 8] = image_word(entry, y, w);
        end
      end
    end
  endtask

  // Offer one word on the write port
  task automatic drive_write(input int entry, input int y, input int w);
    int b;
    b = word_set_bank(w);
    wr_valid = 1'b1;
    wr_bank = 2'(2 * (entry % 2) + b % 2);
    wr_addr = 8'(32 * y + w / 8);
    wr_data = image_word(entry, y, w);
  endtask

  task automatic test_rows(input int write_phase);
    int next_lines [$];
    int next_words [$];
    int this_lines [$];
    int this_words [$];
    int phase;
    int slot;
    logic [15:0] defocus;
    logic [15:0] conf;
    int expected_point;
    int found;
    int queued_before;

    for (int k = 0; k < ENTRIES; k++) begin
      entry_row[k] = k < 16 ? k : (k - 16);
      entry_slot[k] = (k >= 16 && k < 18) ? 0 : 1;
      entry_void[k] = k >= 18;
      make_image(k, k < 16 ? 0 : 1);
    end
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 2; p++) begin
        capture_lane[c][p] = -1;
      end
    end

    $display("pdaf_part_tb: partition %0d, write the first row", part_id);
    fill_other_banks(0);
    own_words(0, this_lines, this_words);
    for (int i = 0; i < this_words.size(); i++) begin
      drive_write(0, this_lines[i], this_words[i]);
      tick(1);
      wr_valid = 1'b0;
      tick(1);
    end
    tick(8);

    queued_before = writes_queued;
    crossbar_on = 1'b1;
    for (int k = 0; k < ENTRIES; k++) begin
      $display("pdaf_part_tb: steps of row %0d (entry %0d, slot %0d, void %0d), writing the next row and rewriting this one",
               entry_row[k], k, entry_slot[k], entry_void[k]);
      own_words(k, this_lines, this_words);
      if (k + 1 < ENTRIES) begin
        own_words(k + 1, next_lines, next_words);
      end
      for (int t = 0; t < 4 * STEPS; t++) begin
        slot = t / 4;
        phase = t % 4;
        if (phase == 0) begin
          ctl_step = 1'b1;
          ctl_rd_set = 1'(k % 2);
          ctl_rd_row = 4'(entry_row[k]);
          ctl_rd_slot = 2'(entry_slot[k]);
          ctl_rd_void = entry_void[k];
        end
        if (phase == write_phase) begin
          drive_write(k, this_lines[slot], this_words[slot]);
        end
        if (phase == (write_phase + 1) % 4 && k + 1 < ENTRIES) begin
          drive_write(k + 1, next_lines[slot], next_words[slot]);
        end
        if (t == 1024 && k + 1 < ENTRIES) begin
          fill_other_banks(k + 1);
        end
        tick(1);
        ctl_step = 1'b0;
        wr_valid = 1'b0;
      end
    end
    tick(800);
    crossbar_on = 1'b0;

    $display("pdaf_part_tb: %0d results, expected %0d", result_count, ENTRIES * 8);
    if (result_count != ENTRIES * 8) begin
      fail("wrong number of results");
    end

    // Check point numbers, and the values against the reference
    for (int k = 0; k < ENTRIES; k++) begin
      for (int n = 0; n < 4; n++) begin
        for (int l = 0; l < 2; l++) begin
          expected_point = 8 * entry_row[k] + 2 * n + l;
          found = -1;
          for (int i = 8 * k + 2 * n; i < 8 * k + 2 * n + 2; i++) begin
            if (i < result_count && int'(result_point[i]) == expected_point) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("entry %0d has no result for point %0d", k, expected_point));
          end else begin
            measure(k, 2 * int'(part_id) + l + 8 * n, defocus, conf);
            if (result_defocus[found] !== defocus || result_conf[found] !== conf) begin
              fail($sformatf("point %0d entry %0d: result %h %h, reference %h %h", expected_point, k,
                             result_defocus[found], result_conf[found], defocus, conf));
            end
          end
        end
      end
    end
    $display("pdaf_part_tb: %0d cycles with a queued write during the rows", writes_queued - queued_before);
    if (write_phase == 1 && writes_queued == queued_before) begin
      fail("no rewrite met a lane's read");
    end
  endtask

  // History reads

  int           ack_count = 0;
  logic         last_ack_tag;
  logic [31:0]  last_ack_data;
  logic         ack_in_reset = 1'b0;

  logic         reset_seen = 1'b1;
  logic [1:0]   reset_delay = 2'b11;

  // An answer loaded at an edge that applied the reset is a fault; the partition
  // registers its reset twice, so the reset acts two edges after the port
  always @(posedge clk) begin
    reset_delay <= {reset_delay[0], sync_rst_n};
    reset_seen <= reset_delay[1];
    if (hist_ack && started) begin
      if (verbose) begin
        $display("pdaf_part_tb: cycle %0d history answer tag %0d data %h", cycle, hist_ack_tag, hist_rdata);
      end
      ack_count <= ack_count + 1;
      last_ack_tag <= hist_ack_tag;
      last_ack_data <= hist_rdata;
      if (!reset_seen) begin
        ack_in_reset <= 1'b1;
      end
    end
  end

  task automatic await_answer(input int start, output logic [31:0] data);
    int waited = 0;
    while (ack_count == start && waited < 60) begin
      tick(1);
      waited++;
    end
    if (ack_count != start + 1) begin
      fail($sformatf("history request answered %0d times", ack_count - start));
    end
    if (last_ack_tag != hist_tag) begin
      fail("history answer carries the wrong tag");
    end
    data = last_ack_data;
  endtask

  task automatic history_read(input int point, input int slot, output logic [31:0] data);
    int start = ack_count;
    hist_req = 1'b1;
    hist_tag = ~hist_tag;
    hist_point = 7'(point);
    hist_slot = 2'(slot);
    await_answer(start, data);
    tick(6);
    if (ack_count != start + 1) begin
      fail("held history request answered twice");
    end
    hist_req = 1'b0;
    tick(2);
  endtask

  task automatic test_history();
    logic [31:0] stored [128][4];
    logic        known [128][4];
    logic [31:0] data;
    int          point;
    int          start;
    int          checked = 0;

    for (int p = 0; p < 128; p++) begin
      for (int s = 0; s < 4; s++) begin
        known[p][s] = 1'b0;
      end
    end
    for (int i = 0; i < ENTRIES * 8 && i < result_count; i++) begin
      if (!entry_void[i / 8]) begin
        stored[result_point[i]][entry_slot[i / 8]] = {result_conf[i], result_defocus[i]};
        known[result_point[i]][entry_slot[i / 8]] = 1'b1;
      end
    end

    $display("pdaf_part_tb: read the history of every point");
    for (int p = 0; p < 128; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (known[p][s]) begin
          history_read(p, s, data);
          checked++;
          if (data !== stored[p][s]) begin
            fail($sformatf("history point %0d slot %0d: %08h, expected %08h", p, s, data, stored[p][s]));
          end
        end
      end
    end
    $display("pdaf_part_tb: %0d history words checked", checked);
    if (checked != 128 + 16) begin
      fail("history did not hold every point's result");
    end

    $display("pdaf_part_tb: history request held across sync_rst_n");
    point = 8 * 9 + 3;
    start = ack_count;
    hist_req = 1'b1;
    hist_tag = ~hist_tag;
    hist_point = 7'(point);
    hist_slot = 2'd1;
    sync_rst_n = 1'b0;
    tick(8);
    sync_rst_n = 1'b1;
    await_answer(start, data);
    if (data !== stored[point][1]) begin
      fail($sformatf("history after reset: %08h, expected %08h", data, stored[point][1]));
    end
    tick(10);
    if (ack_count != start + 1) begin
      fail("request held across reset answered more than once");
    end
    if (ack_in_reset) begin
      fail("history answered during reset");
    end
    hist_req = 1'b0;
    tick(2);

    $display("pdaf_part_tb: history request in the first cycle after sync_rst_n");
    sync_rst_n = 1'b0;
    tick(4);
    sync_rst_n = 1'b1;
    history_read(5, 0, data);
    if (data !== stored[5][0]) begin
      fail($sformatf("first-cycle history read: %08h, expected %08h", data, stored[5][0]));
    end
  endtask


  initial begin
    int part;
    int write_phase;
    if (!$value$plusargs("part=%d", part)) begin
      part = 0;
    end
    if (!$value$plusargs("write_phase=%d", write_phase)) begin
      write_phase = 1;
    end
    part_id = 2'(part);
    verbose = $test$plusargs("verbose");
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 256; a++) begin
        last_write[j][a] = -100;
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 16; c++) begin
        expect_valid[k][c] = 1'b0;
      end
    end
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 2; p++) begin
        request_on[c][p] = 1'b0;
        response_on[c][p] = 1'b0;
        credit_on[c][p] = 1'b0;
        capture_lane[c][p] = -1;
      end
    end

    // check nothing until the reset has passed the partition's two reset registers
    $display("pdaf_part_tb: reset, partition %0d, write phase %0d", part, write_phase);
    $assertoff(0, dut);
    tick(4);
    $asserton(0, dut);
    started = 1'b1;
    sync_rst_n = 1'b1;
    tick(2);

    test_banks();

    $display("pdaf_part_tb: reset before the rows");
    sync_rst_n = 1'b0;
    tick(3);
    sync_rst_n = 1'b1;
    tick(2);
    test_rows(write_phase);
    test_history();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
