// Partition history handshake testbench
`timescale 1ns/1ps

module pdaf_part_history_tb;

  localparam int REQUESTS      = 48;
  localparam int ANSWER_BOUND  = 32;
  localparam int RESET_CYCLES  = 8;
  localparam int WATCHDOG      = 20000;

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
  logic         sync_rst_n = 1'b0;
  logic [255:0] rp_data;
  logic [1:0]   ln_req_valid;
  logic [7:0]   ln_req_bank;
  logic [15:0]  ln_req_addr;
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

  pdaf_part dut (
    .core_clk      (core_clk),
    .sync_rst_n    (sync_rst_n),
    .cfg_part_id   (2'd0),
    .wr_valid      (1'b0),
    .wr_bank       (2'd0),
    .wr_addr       (8'd0),
    .wr_data       (128'd0),
    .rp_valid      (2'b00),
    .rp_bank       (4'd0),
    .rp_addr       (16'd0),
    .rp_data       (rp_data),
    .ln_req_valid  (ln_req_valid),
    .ln_req_bank   (ln_req_bank),
    .ln_req_addr   (ln_req_addr),
    .ln_req_credit (2'b00),
    .ln_rsp_valid  (2'b00),
    .ln_rsp_data   (256'd0),
    .ctl_step      (1'b0),
    .ctl_rd_set    (1'b0),
    .ctl_rd_row    (4'd0),
    .ctl_rd_slot   (2'd0),
    .ctl_rd_void   (1'b0),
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

  // bench state
  int errors = 0;
  longint unsigned cycle = 0;
  bit monitor_on = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic to_drive();
    @(posedge core_clk);
    #(drive_ns);
  endtask

  // Watch the history handshake at the ports. A request held on hist_req is
  // owed exactly one answer, with its tag, until hist_req drops. A reset
  // drops the partition's work, so a request held through it is owed one
  // answer again. The partition registers its reset twice, so an answer can
  // still leave in the first two cycles of a port reset, and it is not
  // counted. From the third cycle on, hist_ack must stay low.
  bit   owed = 1'b0;
  bit   answered = 1'b0;
  logic owed_tag;
  int   owed_cycles = 0;
  int   requests = 0;
  int   answers = 0;
  int   duplicates = 0;
  bit   answer_seen = 1'b0;
  logic [3:0] reset_seen = 4'b0000;

  always @(negedge core_clk) begin
    answer_seen = 1'b0;
    reset_seen = {reset_seen[2:0], !sync_rst_n};
    if (monitor_on) begin
      if ($isunknown(hist_ack))
        fail("hist_ack unknown");

      // follow the request
      if (!hist_req || reset_seen != 4'b0000) begin
        owed = 1'b0;
        answered = 1'b0;
      end
      else if (!owed && !answered) begin
        owed = 1'b1;
        owed_tag = hist_tag;
        owed_cycles = 0;
        requests++;
      end

      // judge the answer
      if (hist_ack === 1'b1 && reset_seen[3]) begin
        fail("history answer while the partition is in reset");
      end
      else if (hist_ack === 1'b1 && reset_seen == 4'b0000) begin
        answer_seen = 1'b1;
        answers++;
        if (owed) begin
          if (hist_ack_tag !== owed_tag)
            fail($sformatf("history answer tag %b, request tag %b", hist_ack_tag, owed_tag));
          owed = 1'b0;
          answered = 1'b1;
        end
        else if (answered) begin
          duplicates++;
          fail($sformatf("history request (tag %b) answered again while held", owed_tag));
        end
        else begin
          duplicates++;
          fail($sformatf("history answer (tag %b) with no request held", hist_ack_tag));
        end
      end

      // every request is answered
      if (owed) begin
        owed_cycles++;
        if (owed_cycles == ANSWER_BOUND)
          fail($sformatf("history request (tag %b) not answered within %0d cycles", owed_tag, ANSWER_BOUND));
      end
    end
  end

  // Hold a request until its answer, then for hold more cycles, as the spine
  // may; flip the tag unless same_tag is set
  task automatic history_read(input bit same_tag, input int hold);
    int waited = 0;
    hist_req = 1'b1;
    if (!same_tag)
      hist_tag = ~hist_tag;
    hist_point = 7'($urandom_range(127));
    hist_slot = 2'($urandom_range(3));
    while (!answer_seen && waited < 2 * ANSWER_BOUND) begin
      to_drive();
      waited++;
    end
    repeat (hold) to_drive();
    hist_req = 1'b0;
    to_drive();
  endtask

  task automatic port_reset(input int cycles);
    sync_rst_n = 1'b0;
    repeat (cycles) to_drive();
    sync_rst_n = 1'b1;
  endtask

  // Stop a hung run
  initial begin
    repeat (WATCHDOG) @(posedge core_clk);
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int answers_before;

    $display("pdaf_part_history_tb: core_clk period %0.3f ns", period_ns);
    repeat (16) to_drive();
    sync_rst_n = 1'b1;
    repeat (2) to_drive();
    monitor_on = 1'b1;

    // requests with alternating tags, dropped 0 to 7 cycles after the answer
    $display("pdaf_part_history_tb: %0d requests held 0 to 7 cycles past their answers", REQUESTS);
    for (int n = 0; n < REQUESTS; n++)
      history_read(1'b0, n % 8);

    // a request with the previous tag after hist_req has dropped
    $display("pdaf_part_history_tb: requests that repeat the previous tag");
    for (int n = 0; n < 4; n++)
      history_read(1'b1, 4);

    // a reset at each cycle of a held request, and a request in the first cycle after it
    $display("pdaf_part_history_tb: resets in mid-request");
    for (int at = 0; at < 8; at++) begin
      hist_req = 1'b1;
      hist_tag = ~hist_tag;
      repeat (at) to_drive();
      port_reset(RESET_CYCLES);
      answers_before = answers;
      repeat (ANSWER_BOUND) to_drive();
      if (answers != answers_before + 1)
        fail($sformatf("request held through a reset %0d cycles in: %0d answers after it", at,
                       answers - answers_before));
      hist_req = 1'b0;
      to_drive();
      port_reset(RESET_CYCLES);
      history_read(1'b0, 2);
    end

    repeat (8) to_drive();
    $display("pdaf_part_history_tb: %0d requests, %0d answers, %0d extra answers", requests, answers, duplicates);
    if (owed)
      fail("test ended with a request unanswered");
    if (requests < REQUESTS + 4 + 16)
      fail($sformatf("only %0d requests seen", requests));
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
