// Clock divider, clock gate and reset synchronizer unit testbench

`timescale 1ns / 1ps

module clk_div_tb;

  logic core_clk = 1'b0;
  logic rst_async_n = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n;
  logic axil_clk;
  logic axil_phase;

  always #0.5 core_clk = !core_clk;

  reset_sync u_sync (.clk(core_clk), .rst_async_n(rst_async_n), .rst_n(rst_n));
  clk_div dut (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en), .axil_clk(axil_clk), .axil_phase(axil_phase));

  int errors = 0;
  int core_edges = 0;
  int axil_edges = 0;
  int last_axil_edge = -100;
  logic phase_before;
  logic armed = 1'b0;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // Sample axil_phase before each core_clk edge
  logic reset_before = 1'b0;
  logic reset_taken = 1'b0;

  // The divider takes a reset at the first edge that sees it, so an edge can
  // still fall on that one; after it there must be none.
  always @(negedge core_clk) begin
    reset_taken = reset_before;
    reset_before = (rst_n !== 1'b1);
    phase_before = axil_phase;
    if (rst_n !== 1'b1 || scan_en) begin
      last_axil_edge = -100;
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  // Every axil_clk edge sits on a core_clk edge and follows a phase-high cycle
  always @(posedge axil_clk) begin
    if (armed) begin
      axil_edges++;
      if (core_clk !== 1'b1) begin
        fail("axil_clk rose while core_clk was low");
      end
      if (!scan_en) begin
        if (reset_taken) begin
          fail("axil_clk edge in reset");
        end
        if (phase_before !== 1'b1) begin
          fail("axil_clk edge after a cycle with axil_phase low");
        end
        if (core_edges - last_axil_edge != 2 && last_axil_edge >= 0) begin
          fail($sformatf("axil_clk edges %0d core edges apart", core_edges - last_axil_edge));
        end
      end
      last_axil_edge = core_edges;
    end
  end

  // The gated clock never outlasts the core clock's high phase
  always @(negedge core_clk) begin
    #0.01;
    if (axil_clk !== 1'b0) begin
      fail("axil_clk high while core_clk is low");
    end
  end

  task automatic expect_reset(input logic value, input string what);
    if (rst_n !== value) begin
      fail($sformatf("%s: rst_n is %b", what, rst_n));
    end
  endtask

  initial begin
    int count;

    // Reset asserted from power-on: once it is known, no edge and phase low.
    // Before that the plain stages and the divider start unknown.
    repeat (4) @(posedge core_clk);
    #0.2;
    armed = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.2;
    expect_reset(1'b0, "power-on");
    if (axil_edges != 0 || axil_phase !== 1'b0) begin
      fail("axil_clk ran or axil_phase high in reset");
    end

    // Release takes four edges through the two synchronizer and two plain stages
    rst_async_n = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      @(posedge core_clk);
      #0.2;
      expect_reset(k == 4 ? 1'b1 : 1'b0, $sformatf("%0d edges after release", k));
    end

    // The divider takes the release at the next edge: phase high, then an edge
    if (axil_phase !== 1'b0) begin
      fail("axil_phase high in the cycle of the release");
    end
    @(posedge core_clk);
    #0.2;
    if (axil_phase !== 1'b1) begin
      fail("axil_phase not high in the cycle after the release");
    end
    repeat (200) @(posedge core_clk);
    #0.2;
    count = axil_edges;
    if (count < 99 || count > 101) begin
      fail($sformatf("%0d axil_clk edges in 200 core cycles", count));
    end

    // An asynchronous pulse shorter than a cycle still resets for two cycles
    #0.1;
    rst_async_n = 1'b0;
    #0.2;
    rst_async_n = 1'b1;
    count = 0;
    repeat (8) begin
      @(posedge core_clk);
      #0.2;
      if (rst_n === 1'b0) begin
        count++;
      end
    end
    if (count < 2) begin
      fail($sformatf("short reset pulse gave %0d reset cycles", count));
    end

    // In reset the gated clock stops within two edges
    rst_async_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.2;
    count = axil_edges;
    repeat (20) @(posedge core_clk);
    #0.2;
    if (axil_edges != count) begin
      fail("axil_clk ran during reset");
    end

    // In shift, axil_clk follows core_clk even in reset
    scan_en = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.2;
    count = axil_edges;
    repeat (20) @(posedge core_clk);
    #0.2;
    if (axil_edges - count != 20) begin
      fail($sformatf("%0d axil_clk edges in 20 shift cycles", axil_edges - count));
    end
    scan_en = 1'b0;
    rst_async_n = 1'b1;
    repeat (20) @(posedge core_clk);

    $display("clk_div_tb: %0d core edges, %0d axil_clk edges", core_edges, axil_edges);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
