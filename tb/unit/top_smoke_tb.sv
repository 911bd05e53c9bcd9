// Top-level smoke testbench
`timescale 1ns/1ps

module top_smoke_tb;

  localparam int SHIFT = 3;
  localparam logic [31:0] TARGET = 32'h0003_0000;

  logic core_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;

  // Top ports
  logic         core_rst_n;
  logic         axil_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [31:0]  lens_target;
  logic         lens_valid;
  logic         lens_ready;
  logic         axil_phase;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  pdaf_top dut (.*);

  // Lane request (cycle 0) and lane input (cycle 12) registers
  logic [7:0] probe_req;
  logic [3:0] probe_bank [8];
  logic [7:0] probe_in;

  assign probe_req[0] = dut.u_part_nw.g_lane[0].u_lane.req_valid_q;
  assign probe_req[1] = dut.u_part_nw.g_lane[1].u_lane.req_valid_q;
  assign probe_req[2] = dut.u_part_ne.g_lane[0].u_lane.req_valid_q;
  assign probe_req[3] = dut.u_part_ne.g_lane[1].u_lane.req_valid_q;
  assign probe_req[4] = dut.u_part_sw.g_lane[0].u_lane.req_valid_q;
  assign probe_req[5] = dut.u_part_sw.g_lane[1].u_lane.req_valid_q;
  assign probe_req[6] = dut.u_part_se.g_lane[0].u_lane.req_valid_q;
  assign probe_req[7] = dut.u_part_se.g_lane[1].u_lane.req_valid_q;
  assign probe_bank[0] = dut.u_part_nw.g_lane[0].u_lane.req_bank_q;
  assign probe_bank[1] = dut.u_part_nw.g_lane[1].u_lane.req_bank_q;
  assign probe_bank[2] = dut.u_part_ne.g_lane[0].u_lane.req_bank_q;
  assign probe_bank[3] = dut.u_part_ne.g_lane[1].u_lane.req_bank_q;
  assign probe_bank[4] = dut.u_part_sw.g_lane[0].u_lane.req_bank_q;
  assign probe_bank[5] = dut.u_part_sw.g_lane[1].u_lane.req_bank_q;
  assign probe_bank[6] = dut.u_part_se.g_lane[0].u_lane.req_bank_q;
  assign probe_bank[7] = dut.u_part_se.g_lane[1].u_lane.req_bank_q;
  assign probe_in[0] = dut.u_part_nw.g_lane[0].u_lane.in_valid_q;
  assign probe_in[1] = dut.u_part_nw.g_lane[1].u_lane.in_valid_q;
  assign probe_in[2] = dut.u_part_ne.g_lane[0].u_lane.in_valid_q;
  assign probe_in[3] = dut.u_part_ne.g_lane[1].u_lane.in_valid_q;
  assign probe_in[4] = dut.u_part_sw.g_lane[0].u_lane.in_valid_q;
  assign probe_in[5] = dut.u_part_sw.g_lane[1].u_lane.in_valid_q;
  assign probe_in[6] = dut.u_part_se.g_lane[0].u_lane.in_valid_q;
  assign probe_in[7] = dut.u_part_se.g_lane[1].u_lane.in_valid_q;

  int cycle;
  int errors;
  int issue_cycle [8][$];
  int issue_bank  [8][$];
  int latency_min [8][8];
  int latency_max [8][8];
  int last_beat_cycle;
  int lens_cycle;
  int lens_count;
  int stall_cycles;
  bit axil_edge;

  // Sample a ramp; the right image trails the left by SHIFT pairs
  function automatic logic [127:0] beat_data(input int w);
    logic [127:0] data;
    for (int k = 0; k < 4; k++) begin
      int x;
      int right;
      x = 4 * w + k;
      right = (x < SHIFT) ? 0 : x - SHIFT;
      data[32*k +: 16] = 16'(32 * x);
      data[32*k+16 +: 16] = 16'(32 * right);
    end
    return data;
  endfunction

  // Measure every lane request against the data it brings back
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    axil_edge = axil_phase;
    for (int i = 0; i < 8; i++) begin
      if (probe_req[i]) begin
        issue_cycle[i].push_back(cycle);
        issue_bank[i].push_back(2 * probe_bank[i][3:2] + probe_bank[i][0]);
      end
      if (probe_in[i]) begin
        if (issue_cycle[i].size() == 0) begin
          $display("ERROR lane %0d got data it did not ask for", i);
          errors++;
        end else begin
          int latency;
          int bank;
          latency = cycle - issue_cycle[i].pop_front();
          bank = issue_bank[i].pop_front();
          if (latency < latency_min[i][bank]) begin
            latency_min[i][bank] = latency;
          end
          if (latency > latency_max[i][bank]) begin
            latency_max[i][bank] = latency;
          end
        end
      end
    end
    if (s_axis_tvalid && !s_axis_tready && core_rst_n) begin
      stall_cycles++;
    end
    if (lens_valid && lens_ready) begin
      lens_count++;
      lens_cycle = cycle;
      $display("top_smoke_tb: lens target %h at cycle %0d", lens_target, cycle);
      if (lens_target !== TARGET) begin
        $display("ERROR lens target %h, expected %h", lens_target, TARGET);
        errors++;
      end
    end
  end

  // Send one beat
  task automatic send(input logic [127:0] data, input bit user, input bit last);
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    @(posedge core_clk);
    while (!s_axis_tready) begin
      @(posedge core_clk);
    end
    last_beat_cycle = cycle;
  endtask

  // Read a register on the AXI4-Lite port; axil_clk rises where axil_phase was high
  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge core_clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!(axil_phase && s_axil_arready));
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge core_clk);
    end while (!(axil_phase && s_axil_rvalid));
    data = s_axil_rdata;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(input string name, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] value;
    axil_read(addr, value);
    $display("top_smoke_tb: %s = %h", name, value);
    if (value !== want) begin
      $display("ERROR %s reads %h, expected %h", name, value, want);
      errors++;
    end
  endtask

  initial begin
    int waited;
    string line;

    cycle = 0;
    errors = 0;
    lens_count = 0;
    stall_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 8; b++) begin
        latency_min[i][b] = 1000;
        latency_max[i][b] = 0;
      end
    end
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    lens_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    $display("top_smoke_tb: one frame, right image %0d pairs behind", SHIFT);
    for (int y = 0; y < 128; y++) begin
      for (int w = 0; w < 256; w++) begin
        send(beat_data(w), (y == 0) && (w == 0), w == 255);
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    $display("top_smoke_tb: last beat at cycle %0d", last_beat_cycle);

    waited = 0;
    while ((lens_count == 0) && (waited < 8000)) begin
      @(posedge core_clk);
      waited++;
    end
    if (lens_count == 0) begin
      $display("ERROR no lens target within 8000 cycles of the last beat");
      errors++;
    end else begin
      $display("top_smoke_tb: frame loop %0d cycles", lens_cycle - last_beat_cycle);
      if (lens_cycle - last_beat_cycle > 4096) begin
        $display("ERROR frame loop over 4096 cycles");
        errors++;
      end
    end
    repeat (200) @(posedge core_clk);
    if (lens_count > 1) begin
      $display("ERROR %0d lens targets for one frame", lens_count);
      errors++;
    end
    if (stall_cycles != 0) begin
      $display("ERROR stream stalled %0d cycles", stall_cycles);
      errors++;
    end

    // Latency table
    $display("top_smoke_tb: lane to set bank latency, cycles");
    $display("        bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7");
    for (int i = 0; i < 8; i++) begin
      line = $sformatf("lane%0d ", i);
      for (int b = 0; b < 8; b++) begin
        if (latency_max[i][b] == 0) begin
          line = {line, "     -"};
          $display("ERROR lane %0d never read bank %0d", i, b);
          errors++;
        end else begin
          line = {line, $sformatf("%6d", latency_max[i][b])};
          if ((latency_min[i][b] != 12) || (latency_max[i][b] != 12)) begin
            $display("ERROR lane %0d bank %0d latency %0d to %0d", i, b, latency_min[i][b], latency_max[i][b]);
            errors++;
          end
        end
      end
      $display("%s", line);
    end

    // Registers after the frame
    check_register("ID", 12'h000, 32'h5044_4146);
    check_register("FRAME_COUNT", 12'h00C, 32'd1);
    check_register("STATUS", 12'h008, 32'd0);
    check_register("LENS_LAST", 12'h010, TARGET);
    check_register("ZONE_LAST", 12'h014, 32'h8000_0000 | (SHIFT * 256));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
