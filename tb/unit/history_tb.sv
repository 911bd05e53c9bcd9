// Result history testbench

`timescale 1ns/1ps

module history_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic [6:0]  upd_point = '0;
  logic [1:0]  upd_slot = '0;
  logic [31:0] upd_result = '0;
  logic        req = 1'b0;
  logic        req_tag = 1'b0;
  logic [6:0]  req_point = '0;
  logic [1:0]  req_slot = '0;
  logic        ack;
  logic        ack_tag;
  logic [31:0] ack_data;

  logic [31:0] expected [128][4];
  int          errors = 0;
  int          cycle = 0;
  int          ack_count = 0;
  logic        last_ack_tag;
  logic [31:0] last_ack_data;

  always #0.5 clk = ~clk;

  history dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_point  (upd_point),
    .upd_slot   (upd_slot),
    .upd_result (upd_result),
    .req        (req),
    .req_tag    (req_tag),
    .req_point  (req_point),
    .req_slot   (req_slot),
    .ack        (ack),
    .ack_tag    (ack_tag),
    .ack_data   (ack_data)
  );

  // Count the answers at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ack) begin
      ack_count <= ack_count + 1;
      last_ack_tag <= ack_tag;
      last_ack_data <= ack_data;
    end
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one update for one cycle
  task automatic send_update(input int point, input int slot, input logic [31:0] value);
    upd_valid = 1'b1;
    upd_point = 7'(point);
    upd_slot = 2'(slot);
    upd_result = value;
    expected[point][slot] = value;
    tick(1);
    upd_valid = 1'b0;
  endtask

  // Raise a request with a new tag
  task automatic raise(input int point, input int slot);
    req = 1'b1;
    req_tag = ~req_tag;
    req_point = 7'(point);
    req_slot = 2'(slot);
  endtask

  // Wait for the answer to the raised request
  task automatic await_answer(input int start, output logic [31:0] data);
    int waited = 0;
    while (ack_count == start && waited < 40) begin
      tick(1);
      waited++;
    end
    if (ack_count != start + 1) begin
      fail($sformatf("expected one answer, got %0d", ack_count - start));
    end
    if (last_ack_tag != req_tag) begin
      fail("answer carries the wrong tag");
    end
    data = last_ack_data;
  endtask

  // Hold the request after the answer as the spine does, then drop it
  task automatic hold_and_drop(input int start);
    tick(6);
    if (ack_count != start + 1) begin
      fail($sformatf("tag answered %0d times while held", ack_count - start));
    end
    req = 1'b0;
    tick(1);
  endtask

  task automatic read_check(input int point, input int slot, input logic [31:0] value);
    int start = ack_count;
    logic [31:0] data;
    raise(point, slot);
    await_answer(start, data);
    if (data !== value) begin
      fail($sformatf("point %0d slot %0d read %08h, expected %08h", point, slot, data, value));
    end
    hold_and_drop(start);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    int start;

    $display("history_tb: reset");
    tick(3);
    rst_n = 1'b1;
    tick(2);

    $display("history_tb: fill every slot of every point");
    for (int slot = 0; slot < 4; slot++) begin
      for (int point = 0; point < 128; point++) begin
        send_update(point, slot, {8'(point), 8'(slot), 16'($urandom)});
        tick(3);
      end
    end
    tick(8);

    $display("history_tb: read every slot back");
    for (int point = 0; point < 128; point++) begin
      for (int slot = 0; slot < 4; slot++) begin
        read_check(point, slot, expected[point][slot]);
      end
    end

    $display("history_tb: two updates of one word back to back");
    upd_valid = 1'b1;
    upd_point = 7'd5;
    upd_slot = 2'd0;
    upd_result = 32'hA0A0_0001;
    expected[5][0] = 32'hA0A0_0001;
    tick(1);
    upd_slot = 2'd1;
    upd_result = 32'hA0A0_0002;
    expected[5][1] = 32'hA0A0_0002;
    tick(1);
    upd_valid = 1'b0;
    tick(10);
    read_check(5, 0, expected[5][0]);
    read_check(5, 1, expected[5][1]);
    read_check(5, 2, expected[5][2]);

    $display("history_tb: read arriving with an update of the same point");
    start = ack_count;
    raise(9, 3);
    send_update(9, 3, 32'hB0B0_0003);
    await_answer(start, data);
    if (data !== 32'hB0B0_0003) begin
      fail($sformatf("same-cycle read returned %08h, expected the new result", data));
    end
    hold_and_drop(start);

    $display("history_tb: read waiting behind a queued update");
    send_update(10, 2, 32'hB0B0_0004);
    start = ack_count;
    raise(10, 2);
    await_answer(start, data);
    if (data !== 32'hB0B0_0004) begin
      fail($sformatf("read behind an update returned %08h", data));
    end
    hold_and_drop(start);

    $display("history_tb: read ahead of an update");
    old_value = expected[11][1];
    start = ack_count;
    raise(11, 1);
    tick(1);
    send_update(11, 1, 32'hB0B0_0005);
    await_answer(start, data);
    if (data !== old_value) begin
      fail($sformatf("read started before the update returned %08h, expected %08h", data, old_value));
    end
    hold_and_drop(start);
    tick(4);
    read_check(11, 1, 32'hB0B0_0005);
    read_check(11, 0, expected[11][0]);

    $display("history_tb: two updates and a read in one burst");
    start = ack_count;
    raise(12, 0);
    upd_valid = 1'b1;
    upd_point = 7'd12;
    upd_slot = 2'd0;
    upd_result = 32'hC0C0_0006;
    expected[12][0] = 32'hC0C0_0006;
    tick(1);
    upd_slot = 2'd1;
    upd_result = 32'hC0C0_0007;
    expected[12][1] = 32'hC0C0_0007;
    tick(1);
    upd_valid = 1'b0;
    await_answer(start, data);
    if (data !== 32'hC0C0_0006) begin
      fail($sformatf("burst read returned %08h", data));
    end
    hold_and_drop(start);
    read_check(12, 1, 32'hC0C0_0007);

    $display("history_tb: new tag while the request stays high");
    start = ack_count;
    raise(20, 2);
    await_answer(start, data);
    if (data !== expected[20][2]) begin
      fail("first of two held requests returned wrong data");
    end
    tick(2);
    raise(21, 3);
    await_answer(start + 1, data);
    if (data !== expected[21][3]) begin
      fail("second held request returned wrong data");
    end
    hold_and_drop(start + 1);

    $display("history_tb: same tag again after the request dropped");
    start = ack_count;
    req = 1'b1;
    req_point = 7'd22;
    req_slot = 2'd0;
    await_answer(start, data);
    if (data !== expected[22][0]) begin
      fail("request with a repeated tag returned wrong data");
    end
    hold_and_drop(start);

    $display("history_tb: reset with a read in flight");
    start = ack_count;
    raise(30, 1);
    tick(1);
    rst_n = 1'b0;
    tick(4);
    if (ack_count != start) begin
      fail("answer given across the reset");
    end
    rst_n = 1'b1;
    await_answer(start, data);
    if (data !== expected[30][1]) begin
      fail($sformatf("read after reset returned %08h, expected %08h", data, expected[30][1]));
    end
    hold_and_drop(start);

    $display("history_tb: reset after the answer with the request still high");
    start = ack_count;
    raise(31, 2);
    await_answer(start, data);
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(12);
    if (ack_count != start + 2) begin
      fail($sformatf("held request answered %0d times around the reset, expected 2", ack_count - start));
    end
    if (last_ack_data !== expected[31][2]) begin
      fail("answer after reset has wrong data");
    end
    req = 1'b0;
    tick(2);

    $display("history_tb: request in the first cycle after reset");
    rst_n = 1'b0;
    tick(3);
    start = ack_count;
    rst_n = 1'b1;
    raise(40, 3);
    await_answer(start, data);
    if (data !== expected[40][3]) begin
      fail("first-cycle request returned wrong data");
    end
    hold_and_drop(start);

    $display("history_tb: update in the first cycle after reset");
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    send_update(41, 0, 32'hD0D0_0008);
    tick(4);
    read_check(41, 0, 32'hD0D0_0008);
    read_check(41, 1, expected[41][1]);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
