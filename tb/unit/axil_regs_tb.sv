// Register file unit testbench

`timescale 1ns / 1ps

module axil_regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h5044_4146;
  localparam int TIMEOUT = 3000;

  // Clocks and resets as in the top level
  logic core_clk = 1'b0;
  logic core_rst_port_n = 1'b0;
  logic axil_rst_port_n = 1'b0;
  logic core_rst_n;
  logic axil_rst_n;
  logic axil_clk;
  logic axil_phase;

  always #0.5 core_clk = !core_clk;

  reset_sync u_core_sync (.clk(core_clk), .rst_async_n(core_rst_port_n), .rst_n(core_rst_n));
  reset_sync u_axil_sync (.clk(core_clk), .rst_async_n(axil_rst_port_n), .rst_n(axil_rst_n));
  clk_div u_div (.core_clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0), .axil_clk(axil_clk), .axil_phase(axil_phase));

  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready = 1'b1;
  logic          s_axis_tuser = 1'b0;
  logic          s_axis_tlast = 1'b0;
  logic          frame_start = 1'b0;
  logic [31:0]   frame_count = '0;
  logic          ev_overrun = 1'b0;
  logic          ev_abandoned = 1'b0;
  logic          ev_line_err = 1'b0;
  logic          ev_no_meas = 1'b0;
  logic          ev_lens_drop = 1'b0;
  logic [31:0]   lens_last = 32'h1234_5678;
  logic [31:0]   zone_last = 32'h8000_0abc;
  logic [1023:0] act_mask;
  logic [383:0]  act_kf;
  logic [3:0]    hist_req;
  logic          hist_tag;
  logic [6:0]    hist_point;
  logic [1:0]    hist_slot;
  logic [3:0]    hist_ack;
  logic [3:0]    hist_ack_tag;
  logic [127:0]  hist_rdata;

  axil_regs dut (.*);

  int errors = 0;
  int core_cycle = 0;
  int checks = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string text);
    $display("ERROR core cycle %0d: %s", core_cycle, text);
    errors++;
  endtask

  task automatic expect32(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s is %h, expected %h", what, got, want));
    end
  endtask

  function automatic logic [31:0] hist_value(input int g, input int slot);
    return 32'hC000_0000 ^ (32'(g) << 16) ^ (32'(slot) << 28) ^ 32'(g * 97 + slot * 5 + 1);
  endfunction

  logic [2:0] part_rst_n_q = '0;
  int         hist_delay_min = 2;
  int         hist_delay_max = 12;
  int         hist_served = 0;
  int         hist_duplicates = 0;
  logic [3:0] inject_ack = '0;
  logic [3:0] inject_tag = '0;
  logic [31:0] inject_data = '0;

  always @(posedge core_clk) begin
    part_rst_n_q <= {part_rst_n_q[1:0], core_rst_n};
  end

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic        req_q;
    logic        tag_q;
    logic [6:0]  point_q;
    logic [1:0]  slot_q;
    logic        busy;
    int          count;
    logic        job_tag;
    int          job_g;
    int          job_slot;
    logic        served_valid;
    logic        served_tag;
    logic        ack_q;
    logic        ack_tag_q;
    logic [31:0] data_q;

    always @(posedge core_clk) begin
      if (!part_rst_n_q[2]) begin
        req_q        <= 1'b0;
        busy         <= 1'b0;
        served_valid <= 1'b0;
        ack_q        <= 1'b0;
      end else begin
        req_q   <= hist_req[p];
        tag_q   <= hist_tag;
        point_q <= hist_point;
        slot_q  <= hist_slot;
        ack_q   <= inject_ack[p];
        if (inject_ack[p]) begin
          ack_tag_q <= inject_tag[p];
          data_q    <= inject_data;
        end
        if (busy) begin
          if (count == 0) begin
            ack_q        <= 1'b1;
            ack_tag_q    <= job_tag;
            data_q       <= hist_value(job_g, job_slot);
            busy         <= 1'b0;
            served_valid <= 1'b1;
            served_tag   <= job_tag;
            hist_served  <= hist_served + 1;
          end else begin
            count <= count - 1;
          end
        end else if (req_q && !(served_valid && served_tag == tag_q)) begin
          busy     <= 1'b1;
          count    <= $urandom_range(hist_delay_min, hist_delay_max);
          job_tag  <= tag_q;
          job_g    <= 32 * int'(point_q[6:3]) + 8 * int'(point_q[2:1]) + 2 * p + int'(point_q[0]);
          job_slot <= int'(slot_q);
        end
      end
    end

    assign hist_ack[p]           = ack_q;
    assign hist_ack_tag[p]       = ack_tag_q;
    assign hist_rdata[32*p +: 32] = data_q;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      frame_count = '0;
    end
  end

  // Accept a frame's first beat at the next edge; frame_start follows it
  task automatic accept_frame();
    @(posedge core_clk) #0.2;
    frame_count = frame_count + 1;
    frame_start = 1'b1;
    @(posedge core_clk) #0.2;
    frame_start = 1'b0;
  endtask

  // Stream a frame of one-beat lines, line 0 long if asked (256 beats and
  // three dropped ones), and raise frame_start after the first beat's edge
  task automatic stream_frame(input int lines, input bit long_first);
    int beats = lines + (long_first ? 258 : 0);
    for (int k = 0; k <= beats; k++) begin
      @(posedge core_clk) #0.2;
      frame_start = (k == 1);
      if (k == 1) begin
        frame_count = frame_count + 1;
      end
      s_axis_tvalid = (k < beats);
      s_axis_tuser = (k == 0);
      s_axis_tlast = !long_first || k >= 258;
    end
    @(posedge core_clk) #0.2;
    frame_start = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic pulse_event(input int bit_index);
    @(posedge core_clk) #0.2;
    case (bit_index)
      0: ev_overrun = 1'b1;
      1: ev_abandoned = 1'b1;
      2: ev_line_err = 1'b1;
      3: ev_no_meas = 1'b1;
      default: ev_lens_drop = 1'b1;
    endcase
    @(posedge core_clk) #0.2;
    {ev_lens_drop, ev_no_meas, ev_line_err, ev_abandoned, ev_overrun} = 5'b0;
  endtask

  logic [31:0]  model_kf [6];
  logic [31:0]  model_mask [16];
  logic [1:0]   model_slot;
  logic         model_pending;
  logic [4:0]   model_status;
  logic [703:0] model_active [2];

  function automatic logic [703:0] model_staging();
    logic [703:0] value;
    for (int k = 0; k < 16; k++) begin
      value[192 + 32*k +: 32] = model_mask[k];
    end
    for (int k = 0; k < 6; k++) begin
      value[32*k +: 32] = model_kf[k];
    end
    return value;
  endfunction

  task automatic model_reset();
    model_kf = '{32'h0001_0000, 32'h0000_0100, 32'h0000_0100, 32'h0000_0100, 32'h0004_0000, 32'h0010_0000};
    for (int k = 0; k < 16; k++) begin
      model_mask[k] = (k >= 4 && k <= 11) ? 32'h000F_F000 : 32'h0;
    end
    model_slot = 2'd0;
    model_pending = 1'b1;
    model_status = 5'b0;
  endtask

  function automatic logic [31:0] strobed(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index = int'(addr[11:2]);
    if (index == 1 && strb[0] && data[0]) begin
      model_pending = 1'b1;
    end else if (index == 2 && strb[0]) begin
      model_status = model_status & ~data[4:0];
    end else if (index >= 8 && index <= 13) begin
      model_kf[index - 8] = strobed(model_kf[index - 8], data, strb);
    end else if (index >= 16 && index <= 31) begin
      model_mask[index - 16] = strobed(model_mask[index - 16], data, strb);
    end else if (index == 32 && strb[0]) begin
      model_slot = data[1:0];
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    int index = int'(addr[11:2]);
    if (index >= 512) begin
      return hist_value(index - 512, int'(model_slot));
    end
    case (index)
      0: return ID_VALUE;
      1: return {31'b0, model_pending};
      2: return {27'b0, model_status};
      3: return frame_count;
      4: return lens_last;
      5: return zone_last;
      32: return {30'b0, model_slot};
      default: begin
        if (index >= 8 && index <= 13) begin
          return model_kf[index - 8];
        end
        if (index >= 16 && index <= 31) begin
          return model_mask[index - 16];
        end
        return 32'b0;
      end
    endcase
  endfunction

  // Frame start in the model: the other slot after a complete frame, the same
  // slot when the frame start abandons a frame, both slots after a core reset
  logic model_reload = 1'b1;
  logic model_copy = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      model_reload = 1'b1;
    end
  end

  task automatic model_frame(input logic [703:0] applied, input bit abandoning = 1'b0);
    logic [703:0] copy = model_pending ? model_staging() : applied;
    if (model_reload) begin
      model_copy = 1'b1;
    end else if (!abandoning) begin
      model_copy = !model_copy;
    end
    model_active[model_copy] = copy;
    if (model_reload) begin
      model_active[!model_copy] = copy;
    end
    model_reload = 1'b0;
    model_pending = 1'b0;
  endtask

  function automatic logic [703:0] dut_active(input int parity);
    return {act_mask[512*parity +: 512], act_kf[192*parity +: 192]};
  endfunction

  task automatic check_active(input string what);
    for (int parity = 0; parity < 2; parity++) begin
      checks++;
      if (dut_active(parity) !== model_active[parity]) begin
        fail($sformatf("%s: active copy %0d differs from the model", what, parity));
      end
    end
  endtask

  int write_accept_edge;
  int bvalid_edge;
  int read_accept_edge;

  // Sample at the edge, then drive 0.2 ns later. A bench process woken by the
  // gated clock must not write DUT inputs at the edge itself.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int waited = 0;
    s_axil_awaddr  = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_wvalid  = 1'b1;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      aw_hit = s_axil_awvalid && s_axil_awready;
      w_hit  = s_axil_wvalid && s_axil_wready;
      write_accept_edge = core_cycle;
      #0.2;
      if (aw_hit) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_hit) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (++waited > TIMEOUT) begin
        fail("write address or data never accepted");
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b1;
    do begin
      @(posedge axil_clk);
      b_hit = s_axil_bvalid && s_axil_bready;
      if (b_hit) begin
        expect32("bresp", {30'b0, s_axil_bresp}, 32'd0);
      end
      #0.2;
      if (++waited > TIMEOUT) begin
        fail("write response never came");
        break;
      end
    end while (!b_hit);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_hit;
    bit r_hit;
    int waited = 0;
    data = 'x;
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      ar_hit = s_axil_arvalid && s_axil_arready;
      read_accept_edge = core_cycle;
      #0.2;
      if (++waited > TIMEOUT) begin
        fail($sformatf("read of %h never accepted", addr));
        s_axil_arvalid = 1'b0;
        return;
      end
    end while (!ar_hit);
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    do begin
      @(posedge axil_clk);
      r_hit = s_axil_rvalid && s_axil_rready;
      if (r_hit) begin
        data = s_axil_rdata;
        expect32("rresp", {30'b0, s_axil_rresp}, 32'd0);
      end
      #0.2;
      if (++waited > TIMEOUT) begin
        fail($sformatf("read of %h never answered", addr));
        break;
      end
    end while (!r_hit);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    axi_write(addr, data, strb);
    model_write(addr, data, strb);
  endtask

  task automatic read_checked(input logic [11:0] addr);
    logic [31:0] data;
    axi_read(addr, data);
    expect32($sformatf("read %h", addr), data, model_read(addr));
  endtask

  // Record the core edge at which bvalid rises
  logic bvalid_seen = 1'b0;

  always @(posedge core_clk) begin
    bvalid_seen <= s_axil_bvalid;
    if (s_axil_bvalid && !bvalid_seen) begin
      bvalid_edge = core_cycle - 1;
    end
  end

  logic        axil_reset_seen = 1'b1;
  logic        rvalid_hold = 1'b0;
  logic [31:0] rdata_hold;
  logic        bvalid_hold = 1'b0;

  always @(posedge axil_clk) begin
    // Nothing is offered or accepted while the slave is held in reset
    if (axil_reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
      fail("AXI4-Lite ready or valid high in reset");
    end
    if (rvalid_hold && (!s_axil_rvalid || s_axil_rdata !== rdata_hold) && !axil_reset_seen) begin
      fail("rvalid or rdata changed before rready");
    end
    if (bvalid_hold && !s_axil_bvalid && !axil_reset_seen) begin
      fail("bvalid fell before bready");
    end
    axil_reset_seen <= dut.axil_reset;
    rvalid_hold     <= s_axil_rvalid && !s_axil_rready;
    rdata_hold      <= s_axil_rdata;
    bvalid_hold     <= s_axil_bvalid && !s_axil_bready;
  end

  // No control output is unknown once its domain has been reset
  logic axil_was_reset = 1'b0;
  logic core_was_reset = 1'b0;

  always @(posedge axil_clk) begin
    if (dut.axil_reset) begin
      axil_was_reset <= 1'b1;
    end
    if (axil_was_reset && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      fail("AXI4-Lite control output unknown after reset");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && axil_rst_n === 1'b0) begin
      core_was_reset <= 1'b1;
    end
    if (core_was_reset && $isunknown(hist_req)) begin
      fail("history request unknown after reset");
    end
  end

  // No request is held without a reason, and its fields stay put
  logic [3:0] req_seen = '0;
  logic       tag_seen;
  logic [8:0] fields_seen;

  always @(posedge core_clk) begin
    if (req_seen != 4'b0 && hist_req == req_seen && {hist_tag, hist_point, hist_slot} !== {tag_seen, fields_seen}) begin
      fail("history request changed while held");
    end
    if ($countones(hist_req) > 1) begin
      fail("two history requests at once");
    end
    req_seen    <= hist_req;
    tag_seen    <= hist_tag;
    fields_seen <= {hist_point, hist_slot};
  end

  // Count the hazards the reset tests are meant to reach
  int dropped_answers = 0;
  int delayed_requests = 0;
  int held_through_core_reset = 0;
  logic core_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (dut.hist_answered && !dut.hist_waiting_q) begin
      dropped_answers++;
    end
    if (dut.hist_open_q && dut.hist_req_q != 4'b0 && core_rst_n && axil_rst_n) begin
      delayed_requests++;
    end
    if (!core_rst_n && core_reset_seen && hist_req != 4'b0) begin
      held_through_core_reset++;
    end
    core_reset_seen <= core_rst_n;
  end

  int release_edge;

  task automatic wait_axil_release();
    bit in_reset;
    int waited = 0;
    do begin
      @(posedge axil_clk);
      in_reset = dut.axil_reset;
      release_edge = core_cycle;
      #0.2;
      if (++waited > TIMEOUT) begin
        fail("axil_clk domain never left reset");
        return;
      end
    end while (in_reset);
  endtask

  // Access in the first cycle after release: accepted at the next axil_clk edge
  task automatic first_read(input logic [11:0] addr);
    read_checked(addr);
    expect32($sformatf("accept edge of the first read of %h after release %0d", addr, release_edge),
             32'(read_accept_edge), 32'(release_edge + 2));
  endtask

  task automatic first_write(input logic [11:0] addr, input logic [31:0] data);
    write_checked(addr, data, 4'hF);
    expect32($sformatf("accept edge of the first write of %h after release %0d", addr, release_edge),
             32'(write_accept_edge), 32'(release_edge + 2));
  endtask

  logic [11:0] all_addresses [$];

  task automatic test_reset_values(input string when);
    $display("axil_regs_tb: reset values (%s)", when);
    foreach (all_addresses[k]) begin
      if (all_addresses[k] < 12'h800) begin
        read_checked(all_addresses[k]);
      end
    end
  endtask

  task automatic test_read_write();
    $display("axil_regs_tb: read and write every register with strobes");
    for (int round = 0; round < 6; round++) begin
      foreach (all_addresses[k]) begin
        logic [11:0] addr = all_addresses[k];
        if (addr >= 12'h800 || addr == 12'h004) begin
          continue;
        end
        write_checked(addr | 12'($urandom_range(0, 3)), $urandom(), 4'($urandom_range(0, 15)));
      end
      for (int k = 0; k < all_addresses.size(); k++) begin
        if (all_addresses[k] < 12'h800) begin
          read_checked(all_addresses[k]);
        end
      end
    end
  endtask

  task automatic test_same_cycle();
    logic [31:0] data;
    logic [11:0] targets [5] = '{12'h020, 12'h05C, 12'h080, 12'h008, 12'h004};
    $display("axil_regs_tb: read and write of one register accepted together");
    foreach (targets[k]) begin
      logic [11:0] addr = targets[k];
      logic [31:0] previous = model_read(addr);
      logic [31:0] value = (addr == 12'h008) ? 32'h1F : $urandom();
      if (addr == 12'h008) begin
        pulse_event(1);
        pulse_event(3);
        model_status = model_status | 5'b01010;
        previous = model_read(addr);
      end
      @(posedge axil_clk) #0.2;
      fork
        axi_write(addr, value, 4'hF);
        axi_read(addr, data);
      join
      expect32($sformatf("same-cycle accept edge of %h (write %0d, read %0d)", addr, write_accept_edge, read_accept_edge),
               32'(write_accept_edge), 32'(read_accept_edge));
      expect32($sformatf("read of %h with a write in the same cycle", addr), data, previous);
      model_write(addr, value, 4'hF);
      read_checked(addr);
    end
  endtask

  task automatic test_status();
    logic [31:0] data;
    $display("axil_regs_tb: sticky status and write-one-to-clear");
    for (int round = 0; round < 20; round++) begin
      int bit_index = $urandom_range(0, 4);
      repeat ($urandom_range(0, 3)) @(posedge core_clk);
    #0.2;
      pulse_event(bit_index);
      model_status[bit_index] = 1'b1;
      @(posedge axil_clk) #0.2;
      read_checked(12'h008);
      if (round % 3 == 2) begin
        write_checked(12'h008, 32'($urandom_range(0, 31)), 4'h1);
        read_checked(12'h008);
      end
    end

    // An event in every cycle of the clear keeps its bit
    fork
      begin
        repeat (40) begin
          pulse_event(2);
        end
      end
      begin
        repeat (3) @(posedge axil_clk);
    #0.2;
        axi_write(12'h008, 32'h1F, 4'h1);
      end
    join
    model_status = 5'b00100;
    read_checked(12'h008);
    write_checked(12'h008, 32'h1F, 4'h1);
    read_checked(12'h008);
  endtask

  task automatic test_apply();
    logic [703:0] applied;
    logic [31:0] data;
    $display("axil_regs_tb: staging, apply and the two active copies");

    // Apply at the next frame start and copy on without one
    for (int k = 0; k < 16; k++) begin
      write_checked(12'h040 + 12'(4 * k), $urandom(), 4'hF);
    end
    for (int k = 0; k < 6; k++) begin
      write_checked(12'h020 + 12'(4 * k), $urandom(), 4'hF);
    end
    write_checked(12'h004, 32'h1, 4'h1);
    read_checked(12'h004);
    accept_frame();
    model_frame('x);
    applied = model_active[model_copy];
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("apply");
    read_checked(12'h004);
    for (int n = 0; n < 3; n++) begin
      write_checked(12'h040, $urandom(), 4'hF);
      accept_frame();
      model_frame(applied);
      repeat (2) @(posedge core_clk);
    #0.2;
      check_active("no apply");
    end

    // Two frame starts with one apply
    write_checked(12'h024, 32'h0000_7777, 4'hF);
    write_checked(12'h004, 32'h1, 4'hF);
    accept_frame();
    model_frame(applied);
    applied = model_active[model_copy];
    accept_frame();
    model_frame(applied);
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("two frame starts");

    // Writing 0 to APPLY does nothing
    write_checked(12'h004, 32'h0, 4'hF);
    read_checked(12'h004);
  endtask

  // A write whose bvalid rises at edge W joins a frame accepted at edge A only if W < A
  task automatic test_apply_edge();
    logic [703:0] applied;
    $display("axil_regs_tb: writes at the edge of a frame start");
    applied = model_active[model_copy];
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        logic [31:0] value = $urandom();
        int accept_edge;
        bit included;
        if (variant == 0) begin
          write_checked(12'h004, 32'h1, 4'h1);
        end else begin
          write_checked(12'h030, $urandom(), 4'hF);
        end
        @(posedge axil_clk) #0.2;

        // Present the write; the accept edge follows the predicted bvalid edge
        fork
          begin
            if (variant == 0) begin
              axi_write(12'h030, value, 4'hF);
            end else begin
              axi_write(12'h004, 32'h1, 4'h1);
            end
          end
          begin
            int first = core_cycle - 1;
            do begin
              @(posedge core_clk);
            end while (core_cycle != first + 4 + offset);
            accept_edge = core_cycle;
            #0.2;
            frame_count = frame_count + 1;
            frame_start = 1'b1;
            @(posedge core_clk) #0.2;
            frame_start = 1'b0;
          end
        join
        repeat (4) @(posedge core_clk);
    #0.2;
        included = bvalid_edge < accept_edge;

        // Model it: a staged write on a pending apply, or the apply itself
        if (variant == 0) begin
          if (included) begin
            model_kf[4] = value;
          end
          model_frame(applied);
          if (!included) begin
            model_kf[4] = value;
          end
        end else begin
          if (included) begin
            model_pending = 1'b1;
          end
          model_frame(applied);
          if (!included) begin
            model_pending = 1'b1;
          end
        end
        applied = model_active[model_copy];
        $display("axil_regs_tb:   variant %0d bvalid edge %0d accept edge %0d included %0d", variant, bvalid_edge, accept_edge, included);
        check_active($sformatf("variant %0d offset %0d", variant, offset));
        read_checked(12'h004);
        accept_frame();
        model_frame(applied);
        applied = model_active[model_copy];
        repeat (2) @(posedge core_clk);
    #0.2;
        check_active("next frame");
      end
    end
  endtask

  // A frame start that abandons a frame keeps its slot, so the copy of the
  // complete frame before it stays
  task automatic test_slots();
    logic [703:0] applied;
    bit open = 1'b0;
    int lines [6] = '{128, 1, 1, 127, 128, 128};
    $display("axil_regs_tb: settings slots of complete and abandoned frames");
    applied = model_active[model_copy];
    for (int n = 0; n < 6; n++) begin
      if (n != 2) begin
        write_checked(12'h040 + 12'(4 * n), $urandom(), 4'hF);
        write_checked(12'h020, $urandom(), 4'hF);
        write_checked(12'h004, 32'h1, 4'h1);
      end
      stream_frame(lines[n], n == 0 || n == 3 || n == 5);
      model_frame(applied, open);
      applied = model_active[model_copy];
      open = lines[n] < 128;
      repeat (2) @(posedge core_clk);
      #0.2;
      check_active($sformatf("frame of %0d lines", lines[n]));
    end
    accept_frame();
    model_frame(applied);
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("frame start after a complete frame");
  endtask

  task automatic test_history(input int reads);
    $display("axil_regs_tb: %0d history reads", reads);
    for (int n = 0; n < reads; n++) begin
      if ($urandom_range(0, 3) == 0) begin
        write_checked(12'h080, $urandom_range(0, 3), 4'h1);
      end
      read_checked(12'h800 + 12'(4 * $urandom_range(0, 511)));
    end
    read_checked(12'h800);
    read_checked(12'hFFC);
  endtask

  // Stale acks: a wrong tag, another partition, and an ack with no request
  task automatic test_history_stray();
    logic [31:0] data;
    $display("axil_regs_tb: stray history answers are dropped");
    hist_delay_min = 20;
    hist_delay_max = 20;
    fork
      read_checked(12'h800 + 12'(4 * 37));
      begin
        repeat (12) @(posedge core_clk);
    #0.2;
        inject_tag  = {4{!hist_tag}};
        inject_data = 32'hDEAD_BEEF;
        inject_ack  = 4'b1111;
        @(posedge core_clk) #0.2;
        inject_ack  = 4'b0000;
      end
    join
    inject_ack  = 4'b1111;
    inject_tag  = 4'b0000;
    @(posedge core_clk) #0.2;
    inject_ack  = 4'b0000;
    @(posedge core_clk) #0.2;
    inject_ack  = 4'b1111;
    inject_tag  = 4'b1111;
    @(posedge core_clk) #0.2;
    inject_ack  = 4'b0000;
    hist_delay_min = 2;
    hist_delay_max = 12;
    test_history(8);
  endtask

  // Core reset with a write, a read and a history read in flight
  task automatic test_core_reset();
    logic [31:0] data;
    logic [703:0] applied;
    $display("axil_regs_tb: core reset alone in mid-traffic");
    applied = model_active[model_copy];
    for (int round = 0; round < 6; round++) begin
      int delay = $urandom_range(0, 12);
      int g = $urandom_range(0, 511);
      logic [31:0] value = $urandom();
      hist_delay_min = 8;
      hist_delay_max = 30;
      @(posedge axil_clk) #0.2;
      fork
        begin
          if (round % 2 == 0) begin
            read_checked(12'h800 + 12'(4 * g));
          end else begin
            axi_write(12'h050, value, 4'hF);
            model_write(12'h050, value, 4'hF);
          end
        end
        begin
          repeat (delay) @(posedge core_clk);
    #0.2;
          core_rst_port_n = 1'b0;
          repeat ($urandom_range(3, 20)) @(posedge core_clk);
    #0.2;
          core_rst_port_n = 1'b1;
        end
      join
      read_checked(12'h050);
      hist_delay_min = 2;
      hist_delay_max = 12;
    end

    // The first access after release, and the copies after a core reset
    core_rst_port_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.2;
    core_rst_port_n = 1'b1;
    wait_axil_release();
    first_write(12'h044, 32'h0F0F_1234);
    read_checked(12'h044);
    test_reset_values("after core reset");
    accept_frame();
    model_frame(applied);
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("first frame after core reset");

    // With an apply pending, both copies load the staging copy
    write_checked(12'h028, 32'h0BAD_CAFE, 4'hF);
    write_checked(12'h004, 32'h1, 4'h1);
    core_rst_port_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #0.2;
    core_rst_port_n = 1'b1;
    wait_axil_release();
    @(posedge core_clk) #0.2;
    accept_frame();
    model_frame('x);
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("core reset with apply pending");
  endtask

  // Axil reset alone: history request just before, new one just after
  task automatic test_axil_reset();
    logic [31:0] data;
    bit sampled;
    logic [703:0] applied;
    $display("axil_regs_tb: axil reset alone in mid-traffic");
    applied = model_active[model_copy];
    for (int round = 0; round < 8; round++) begin
      int g_old = $urandom_range(0, 511);
      int g_new = (g_old + 1 + $urandom_range(0, 509)) % 512;
      hist_delay_min = (round < 4) ? 30 : 2;
      hist_delay_max = (round < 4) ? 60 : 12;
      write_checked(12'h080, $urandom_range(0, 3), 4'h1);
      write_checked(12'h060, $urandom(), 4'hF);

      // Start a history read and reset while it is outstanding
      @(posedge axil_clk) #0.2;
      s_axil_araddr  = 12'h800 + 12'(4 * g_old);
      s_axil_arvalid = 1'b1;
      do begin
        @(posedge axil_clk);
        sampled = s_axil_arready;
        #0.2;
      end while (!sampled);
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b1;
      repeat ($urandom_range(1, 8)) @(posedge core_clk);
    #0.2;
      axil_rst_port_n = 1'b0;
      repeat ($urandom_range(2, 6)) @(posedge core_clk);
    #0.2;
      axil_rst_port_n = 1'b1;
      s_axil_rready  = 1'b0;
      model_reset();

      // Read another point in the first cycle after release
      wait_axil_release();
      hist_delay_min = 2;
      hist_delay_max = 12;
      first_read(12'h800 + 12'(4 * g_new));
      read_checked(12'h060);
      read_checked(12'h004);
    end

    // A write in flight is dropped, the defaults are applied at the next frame
    @(posedge axil_clk) #0.2;
    s_axil_awaddr  = 12'h034;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'hFFFF_FFFF;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    @(posedge core_clk) #0.2;
    axil_rst_port_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.2;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    axil_rst_port_n = 1'b1;
    model_reset();
    wait_axil_release();
    first_write(12'h02C, 32'h0000_0042);
    test_reset_values("after axil reset");
    accept_frame();
    model_frame(applied);
    repeat (2) @(posedge core_clk);
    #0.2;
    check_active("defaults after axil reset");
  endtask

  // An axil reset wholly inside a core reset still resets the slave
  task automatic test_nested_resets();
    $display("axil_regs_tb: axil reset inside a core reset, and both together");
    write_checked(12'h048, 32'h5555_AAAA, 4'hF);
    write_checked(12'h080, 32'h3, 4'hF);
    core_rst_port_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.2;
    axil_rst_port_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.2;
    axil_rst_port_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #0.2;
    core_rst_port_n = 1'b1;
    model_reset();
    wait_axil_release();
    first_read(12'h080);
    test_reset_values("axil reset inside core reset");
    test_history(4);

    write_checked(12'h048, 32'h1234_4321, 4'hF);
    core_rst_port_n = 1'b0;
    axil_rst_port_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #0.2;
    core_rst_port_n = 1'b1;
    axil_rst_port_n = 1'b1;
    model_reset();
    wait_axil_release();
    first_write(12'h080, 32'h2);
    test_reset_values("both resets");
    test_history(4);
  endtask

  // Random traffic against the model
  task automatic test_random(input int count);
    $display("axil_regs_tb: %0d random accesses", count);
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(0, 9);
      logic [11:0] addr = all_addresses[$urandom_range(0, all_addresses.size() - 1)];
      if (pick < 4 && addr < 12'h800) begin
        write_checked(addr, $urandom(), 4'($urandom_range(0, 15)));
      end else begin
        read_checked(addr);
      end
    end
  endtask

  initial begin
    for (int a = 0; a < 12'h0C0; a += 4) begin
      all_addresses.push_back(12'(a));
    end
    all_addresses.push_back(12'h7FC);
    all_addresses.push_back(12'h800);
    all_addresses.push_back(12'h804);
    all_addresses.push_back(12'hA44);
    all_addresses.push_back(12'hFFC);
    model_reset();

    // Power-on with both resets, then an access in the first cycle
    repeat (10) @(posedge core_clk);
    #0.2;
    core_rst_port_n = 1'b1;
    axil_rst_port_n = 1'b1;
    wait_axil_release();
    first_read(12'h000);
    test_reset_values("power-on");
    test_read_write();
    test_same_cycle();
    test_status();
    test_apply();
    test_apply_edge();
    test_slots();
    test_history(60);
    test_history_stray();
    test_core_reset();
    test_axil_reset();
    test_nested_resets();
    test_random(300);

    repeat (20) @(posedge core_clk);
    #0.2;
    $display("axil_regs_tb: %0d checks, %0d history answers served", checks, hist_served);
    $display("axil_regs_tb: %0d answers dropped, %0d cycles a new request waited, %0d core resets with a request held",
             dropped_answers, delayed_requests, held_through_core_reset);
    if (dropped_answers == 0 || delayed_requests == 0 || held_through_core_reset == 0) begin
      fail("a reset hazard was never reached");
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
