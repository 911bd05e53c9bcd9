// Control outputs known after reset, four-state
`timescale 1ns/1ps

module fourstate_tb;

  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          axil_rst_n = 1'b0;
  reg  [127:0] s_axis_tdata = 128'h0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  reg          lens_ready = 1'b1;
  reg  [11:0]  s_axil_awaddr = 12'h0;
  reg          s_axil_awvalid = 1'b0;
  reg  [31:0]  s_axil_wdata = 32'h0;
  reg  [3:0]   s_axil_wstrb = 4'h0;
  reg          s_axil_wvalid = 1'b0;
  reg          s_axil_bready = 1'b1;
  reg  [11:0]  s_axil_araddr = 12'h0;
  reg          s_axil_arvalid = 1'b0;
  reg          s_axil_rready = 1'b1;
  wire         s_axis_tready;
  wire [31:0]  lens_target;
  wire         lens_valid;
  wire         axil_phase;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire [19:0]  scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  wire [7:0] control = {s_axis_tready, lens_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                        s_axil_arready, s_axil_rvalid, axil_phase};

  integer cycle = 0;
  integer checked = 0;
  integer errors = 0;
  integer beats = 0;
  integer reads = 0;
  reg checking = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Check every control output at the falling edge once reset has acted
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("ERROR cycle %0d: control outputs tready,lens_valid,awready,wready,bvalid,arready,rvalid,axil_phase = %b",
                   cycle, control);
      end
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      beats = beats + 1;
    if (axil_phase === 1'b1 && s_axil_rvalid === 1'b1)
      reads = reads + 1;
  end

  initial begin
    $display("fourstate: resets asserted");
    repeat (8) @(posedge core_clk);
    #0.1 checking = 1'b1;
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("fourstate: resets released at cycle %0d", cycle);

    // one line of a frame and a register read
    repeat (16) @(posedge core_clk);
    #0.1;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b1;
    s_axis_tdata = {4{32'h40004000}};
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    repeat (256) begin
      @(posedge core_clk);
      #0.1;
      s_axis_tuser = 1'b0;
      if (reads != 0)
        s_axil_arvalid = 1'b0;
    end
    s_axis_tvalid = 1'b0;
    s_axil_arvalid = 1'b0;

    // core reset alone, then AXI4-Lite reset alone
    repeat (64) @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    repeat (32) @(posedge core_clk);
    #0.1 axil_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.1 axil_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    $display("fourstate: %0d cycles checked, %0d beats, %0d reads answered", checked, beats, reads);
    if (beats == 0 || reads == 0) begin
      $display("ERROR the design took no beat or answered no read, so outputs were never exercised");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
