// Register file and AXI4-Lite slave

module axil_regs (
  input  logic          core_clk,
  input  logic          axil_clk,
  input  logic          core_rst_n,
  input  logic          axil_rst_n,

  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  input  logic          s_axis_tvalid,
  input  logic          s_axis_tready,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,
  input  logic          frame_start,
  input  logic [31:0]   frame_count,
  input  logic          ev_overrun,
  input  logic          ev_abandoned,
  input  logic          ev_line_err,
  input  logic          ev_no_meas,
  input  logic          ev_lens_drop,
  input  logic [31:0]   lens_last,
  input  logic [31:0]   zone_last,
  output logic [1023:0] act_mask,
  output logic [383:0]  act_kf,

  output logic [3:0]    hist_req,
  output logic          hist_tag,
  output logic [6:0]    hist_point,
  output logic [1:0]    hist_slot,
  input  logic [3:0]    hist_ack,
  input  logic [3:0]    hist_ack_tag,
  input  logic [127:0]  hist_rdata
);

  localparam logic [9:0] INDEX_ID          = 10'd0;
  localparam logic [9:0] INDEX_CTRL        = 10'd1;
  localparam logic [9:0] INDEX_STATUS      = 10'd2;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'd3;
  localparam logic [9:0] INDEX_LENS_LAST   = 10'd4;
  localparam logic [9:0] INDEX_ZONE_LAST   = 10'd5;
  localparam logic [9:0] INDEX_KF_GAIN     = 10'd8;
  localparam logic [9:0] INDEX_ZONE_MASK0  = 10'd16;
  localparam logic [9:0] INDEX_HIST_SLOT   = 10'd32;

  localparam logic [31:0]  ID_VALUE     = 32'h5044_4146;
  localparam logic [191:0] KF_DEFAULT   = {32'h0010_0000, 32'h0004_0000, 32'h0000_0100,
                                           32'h0000_0100, 32'h0000_0100, 32'h0001_0000};
  localparam logic [511:0] MASK_DEFAULT = {128'h0, {8{32'h000F_F000}}, 128'h0};

  // Stretch the register-file reset to an axil_clk edge
  logic phase_q;
  logic reset_seen_q;
  logic reset_owed_q;
  logic axil_reset;

  // Mirror the divider enable, high in each cycle that ends on an axil_clk edge.
  // This relies on clk_div taking the same core reset as this block.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // axil_clk has no edge during a core reset, so an axil reset that falls
  // wholly inside one is owed to the first axil_clk edge after it.
  always_ff @(posedge core_clk) begin
    reset_seen_q <= !axil_rst_n && core_rst_n && (reset_seen_q || phase_q);
    reset_owed_q <= !phase_q && (reset_owed_q || (!axil_rst_n && !reset_seen_q));
  end

  assign axil_reset = !axil_rst_n || reset_owed_q;

  // Accept writes on axil_clk
  logic        awready_q;
  logic        wready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        bvalid_q;
  logic        write_toggle_q;
  logic [9:0]  aw_index_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        aw_full_next;
  logic        w_full_next;

  assign aw_take      = s_axil_awvalid && awready_q;
  assign w_take       = s_axil_wvalid && wready_q;
  assign write_fire   = aw_full_q && w_full_q && !bvalid_q;
  assign aw_full_next = (aw_full_q && !write_fire) || aw_take;
  assign w_full_next  = (w_full_q && !write_fire) || w_take;

  // Track address and data slots and the response
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      aw_full_q      <= 1'b0;
      w_full_q       <= 1'b0;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      bvalid_q       <= 1'b0;
      write_toggle_q <= 1'b0;
    end else begin
      aw_full_q      <= aw_full_next;
      w_full_q       <= w_full_next;
      awready_q      <= !aw_full_next;
      wready_q       <= !w_full_next;
      bvalid_q       <= write_fire || (bvalid_q && !s_axil_bready);
      write_toggle_q <= write_toggle_q ^ write_fire;
    end
  end

  // Capture address and data
  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_index_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  // Hold the handshake outputs low while the register file is in reset.
  // axil_clk has no edge during a core reset, so the flops behind them keep
  // their power-up values until the owed reset edge, where a master samples
  // them: a random bvalid there was a spurious write response.
  assign s_axil_awready = awready_q && !axil_reset;
  assign s_axil_wready  = wready_q && !axil_reset;
  assign s_axil_bvalid  = bvalid_q && !axil_reset;
  assign s_axil_bresp   = 2'b00;

  // A write lands on the core_clk edge after the axil_clk edge that raises
  // bvalid. A frame start seen one cycle after its accepting edge then takes
  // exactly the writes whose bvalid rose before that edge.
  logic write_seen_q;
  logic write_apply;

  always_ff @(posedge core_clk) begin
    if (phase_q && axil_reset) begin
      write_seen_q <= 1'b0;
    end else begin
      write_seen_q <= write_toggle_q;
    end
  end

  assign write_apply = (write_toggle_q != write_seen_q) && axil_rst_n && !reset_owed_q;

  logic write_ctrl;
  logic write_status;
  logic write_hist_slot;
  logic apply_write;

  assign write_ctrl      = write_apply && (aw_index_q == INDEX_CTRL);
  assign write_status    = write_apply && (aw_index_q == INDEX_STATUS);
  assign write_hist_slot = write_apply && (aw_index_q == INDEX_HIST_SLOT);
  assign apply_write     = write_ctrl && w_strb_q[0] && w_data_q[0];

  logic [191:0] stage_kf_q;
  logic [511:0] stage_mask_q;
  logic         apply_pending_q;
  logic [4:0]   status_q;
  logic [4:0]   status_clear;
  logic [4:0]   status_set;
  logic [1:0]   hist_slot_q;

  // Update staging words byte by byte
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      stage_kf_q   <= KF_DEFAULT;
      stage_mask_q <= MASK_DEFAULT;
    end else if (write_apply) begin
      for (int word = 0; word < 6; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (aw_index_q == INDEX_KF_GAIN + 10'(word) && w_strb_q[lane]) begin
            stage_kf_q[32*word+8*lane +: 8] <= w_data_q[8*lane +: 8];
          end
        end
      end
      for (int word = 0; word < 16; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (aw_index_q == INDEX_ZONE_MASK0 + 10'(word) && w_strb_q[lane]) begin
            stage_mask_q[32*word+8*lane +: 8] <= w_data_q[8*lane +: 8];
          end
        end
      end
    end
  end

  // Hold the apply request until a frame start takes it
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      apply_pending_q <= 1'b1;
    end else if (apply_write) begin
      apply_pending_q <= 1'b1;
    end else if (frame_start) begin
      apply_pending_q <= 1'b0;
    end
  end

  assign status_set   = {ev_lens_drop, ev_no_meas, ev_line_err, ev_abandoned, ev_overrun};
  assign status_clear = (write_status && w_strb_q[0]) ? w_data_q[4:0] : 5'b0;

  // Keep sticky status, a new event wins over the clear
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      status_q <= 5'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Store the history slot
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      hist_slot_q <= 2'b0;
    end else if (write_hist_slot && w_strb_q[0]) begin
      hist_slot_q <= w_data_q[1:0];
    end
  end

  // Follow the stream's frame position as the line writer does, but at the
  // accepting edge. The writer learns that a frame start abandons its frame
  // only when it takes the beat, after the frame start has loaded a copy.
  logic       in_frame_q;
  logic [6:0] line_q;
  logic [7:0] word_q;
  logic       long_drop_q;
  logic       abandoning_q;
  logic       accept;
  logic       beat_write;
  logic [6:0] beat_line;
  logic [7:0] beat_word;
  logic       line_end;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign beat_write = s_axis_tuser || (in_frame_q && !long_drop_q);
  assign beat_line  = s_axis_tuser ? 7'd0 : line_q;
  assign beat_word  = s_axis_tuser ? 8'd0 : word_q;
  assign line_end   = beat_write && (s_axis_tlast || beat_word == 8'd255);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_frame_q   <= 1'b0;
      line_q       <= 7'd0;
      word_q       <= 8'd0;
      long_drop_q  <= 1'b0;
      abandoning_q <= 1'b0;
    end else begin
      abandoning_q <= accept && s_axis_tuser && in_frame_q;
      if (accept && beat_write) begin
        in_frame_q  <= !(line_end && beat_line == 7'd127);
        long_drop_q <= !s_axis_tlast && beat_word == 8'd255;
        if (line_end) begin
          line_q <= beat_line + 7'd1;
          word_q <= 8'd0;
        end else begin
          line_q <= beat_line;
          word_q <= beat_word + 8'd1;
        end
      end else if (accept && s_axis_tlast) begin
        long_drop_q <= 1'b0;
      end
    end
  end

  // Keep the active copies in two slots. A frame that follows a complete
  // frame takes the other slot, and a frame that abandons its frame takes that
  // frame's slot, so the copy of a complete frame stays until the next
  // complete frame has started, long after its filter run. The latest frame's
  // copy is also the applied copy. Neither copy is reset, because a core reset
  // keeps them and the first frame start after it loads both, into slot 1 as
  // the zone sum and filter expect.
  logic [511:0] active_mask_q [2];
  logic [191:0] active_kf_q [2];
  logic         applied_slot_q;
  logic         reload_both_q;
  logic [511:0] mask_source;
  logic [191:0] kf_source;
  logic         frame_slot;

  assign frame_slot  = reload_both_q || (applied_slot_q ^ !abandoning_q);
  assign mask_source = apply_pending_q ? stage_mask_q : active_mask_q[applied_slot_q];
  assign kf_source   = apply_pending_q ? stage_kf_q : active_kf_q[applied_slot_q];

  // Load the new frame's copy
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (frame_start && (frame_slot == copy[0] || reload_both_q)) begin
        active_mask_q[copy] <= mask_source;
        active_kf_q[copy]   <= kf_source;
      end
    end
    if (frame_start) begin
      applied_slot_q <= frame_slot;
    end
  end

  // Reload both copies once after a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reload_both_q <= 1'b1;
    end else if (frame_start) begin
      reload_both_q <= 1'b0;
    end
  end

  assign act_mask = {active_mask_q[1], active_mask_q[0]};
  assign act_kf   = {active_kf_q[1], active_kf_q[0]};

  // Read the history through the partitions
  logic        hist_wait_q;
  logic        hist_seen_q;
  logic        hist_start;
  logic        hist_open_q;
  logic [1:0]  hist_open_slot_q;
  logic        hist_waiting_q;
  logic [3:0]  hist_req_q;
  logic        hist_tag_q;
  logic [3:0]  part_tag_q;
  logic [6:0]  hist_point_q;
  logic [1:0]  hist_slot_out_q;
  logic [3:0]  ack_q;
  logic [3:0]  ack_tag_q;
  logic [31:0] ack_data_q;
  logic [31:0] ack_data_select;
  logic        answer_valid_q;
  logic [31:0] answer_data_q;
  logic [9:0]  ar_index_q;
  logic [1:0]  read_partition;
  logic [6:0]  read_point;
  logic        hist_issue;
  logic        hist_answered;

  // Detect each new history read once
  always_ff @(posedge core_clk) begin
    if (phase_q && axil_reset) begin
      hist_seen_q <= 1'b0;
    end else begin
      hist_seen_q <= hist_wait_q;
    end
  end

  assign hist_start = hist_wait_q && !hist_seen_q && axil_rst_n && !reset_owed_q;

  // Map point g = 32r + c to partition (c mod 8)/2 and local point 8r + 2n + l
  assign read_partition = ar_index_q[2:1];
  assign read_point     = {ar_index_q[8:5], ar_index_q[4:3], ar_index_q[0]};
  assign hist_issue     = hist_open_q && (hist_req_q == 4'b0);
  assign hist_answered  = |(ack_q & hist_req_q & ~(ack_tag_q ^ {4{hist_tag_q}}));

  // Open a read and wait while an earlier request is still unanswered
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      hist_open_q <= 1'b0;
    end else if (hist_start) begin
      hist_open_q <= 1'b1;
    end else if (hist_issue) begin
      hist_open_q <= 1'b0;
    end
    if (hist_start) begin
      hist_open_slot_q <= hist_slot_q;
    end
  end

  // Hold the request until answered with its tag. The tag alternates per
  // partition, so no partition sees one tag on two requests in a row. Only a
  // reset of both domains clears the request, because the partitions then
  // drop their work.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !axil_rst_n) begin
      hist_req_q      <= 4'b0;
      part_tag_q      <= 4'b0;
      hist_tag_q      <= 1'b0;
      hist_point_q    <= 7'b0;
      hist_slot_out_q <= 2'b0;
    end else if (hist_issue) begin
      hist_req_q                 <= 4'b0001 << read_partition;
      part_tag_q[read_partition] <= !part_tag_q[read_partition];
      hist_tag_q                 <= !part_tag_q[read_partition];
      hist_point_q               <= read_point;
      hist_slot_out_q            <= hist_open_slot_q;
    end else if (hist_answered) begin
      hist_req_q      <= 4'b0;
    end
  end

  // Remember whether the register file still wants the answer
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      hist_waiting_q <= 1'b0;
    end else if (hist_issue) begin
      hist_waiting_q <= 1'b1;
    end else if (hist_answered) begin
      hist_waiting_q <= 1'b0;
    end
  end

  // Register the answers from the partitions
  always_comb begin
    ack_data_select = 32'b0;
    for (int part = 0; part < 4; part++) begin
      if (hist_req_q[part]) begin
        ack_data_select = ack_data_select | hist_rdata[32*part +: 32];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= 4'b0;
    end else begin
      ack_q <= hist_ack;
    end
    ack_tag_q  <= hist_ack_tag;
    ack_data_q <= ack_data_select;
  end

  // Keep the answer until the axil_clk side has taken it
  always_ff @(posedge core_clk) begin
    if (!axil_rst_n) begin
      answer_valid_q <= 1'b0;
    end else if (hist_answered && hist_waiting_q) begin
      answer_valid_q <= 1'b1;
    end else if (!hist_wait_q) begin
      answer_valid_q <= 1'b0;
    end
    if (hist_answered && hist_waiting_q) begin
      answer_data_q <= ack_data_q;
    end
  end

  assign hist_req   = hist_req_q;
  assign hist_tag   = hist_tag_q;
  assign hist_point = hist_point_q;
  assign hist_slot  = hist_slot_out_q;

  // Answer reads on axil_clk
  logic        arready_q;
  logic        read_decode_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        ar_take;
  logic        read_is_hist;
  logic        hist_done;
  logic        read_decode_next;
  logic        hist_wait_next;
  logic        rvalid_next;

  assign ar_take          = s_axil_arvalid && arready_q;
  assign read_is_hist     = ar_index_q[9];
  assign hist_done        = hist_wait_q && answer_valid_q;
  assign read_decode_next = ar_take;
  assign hist_wait_next   = (read_decode_q && read_is_hist) || (hist_wait_q && !answer_valid_q);
  assign rvalid_next      = (read_decode_q && !read_is_hist) || hist_done || (rvalid_q && !s_axil_rready);

  // Select a register
  always_comb begin
    read_value = 32'b0;
    case (ar_index_q)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CTRL:        read_value = {31'b0, apply_pending_q};
      INDEX_STATUS:      read_value = {27'b0, status_q};
      INDEX_FRAME_COUNT: read_value = frame_count;
      INDEX_LENS_LAST:   read_value = lens_last;
      INDEX_ZONE_LAST:   read_value = zone_last;
      INDEX_HIST_SLOT:   read_value = {30'b0, hist_slot_q};
      default:           read_value = 32'b0;
    endcase
    for (int word = 0; word < 6; word++) begin
      if (ar_index_q == INDEX_KF_GAIN + 10'(word)) begin
        read_value = stage_kf_q[32*word +: 32];
      end
    end
    for (int word = 0; word < 16; word++) begin
      if (ar_index_q == INDEX_ZONE_MASK0 + 10'(word)) begin
        read_value = stage_mask_q[32*word +: 32];
      end
    end
  end

  // Step a read through address, history wait and response
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      arready_q     <= 1'b0;
      read_decode_q <= 1'b0;
      hist_wait_q   <= 1'b0;
      rvalid_q      <= 1'b0;
    end else begin
      arready_q     <= !(read_decode_next || hist_wait_next || rvalid_next);
      read_decode_q <= read_decode_next;
      hist_wait_q   <= hist_wait_next;
      rvalid_q      <= rvalid_next;
    end
  end

  // Capture the address and the data
  always_ff @(posedge axil_clk) begin
    if (ar_take) begin
      ar_index_q <= s_axil_araddr[11:2];
    end
    if (read_decode_q && !read_is_hist) begin
      rdata_q <= read_value;
    end else if (hist_done) begin
      rdata_q <= answer_data_q;
    end
  end

  // Low in reset, as the write side's
  assign s_axil_arready = arready_q && !axil_reset;
  assign s_axil_rvalid  = rvalid_q && !axil_reset;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = 2'b00;

endmodule
