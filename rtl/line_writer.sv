// Stream writer and lane step control

module line_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [3:0]   wr_valid,
  output logic [7:0]   wr_bank,
  output logic [31:0]  wr_addr,
  output logic [511:0] wr_data,

  output logic [3:0]   ctl_step,
  output logic [3:0]   ctl_rd_set,
  output logic [15:0]  ctl_rd_row,
  output logic [7:0]   ctl_rd_slot,
  output logic [3:0]   ctl_rd_void,

  output logic         frame_start,
  output logic [31:0]  frame_count,
  output logic         ev_overrun,
  output logic         ev_abandoned,
  output logic         ev_line_err,

  output logic         row_start,
  output logic [3:0]   row_idx,
  output logic [1:0]   row_frame,
  output logic         frame_abandon,
  output logic [1:0]   abandon_frame
);

  localparam logic [8:0] LAST_STEP = 9'd511;

  // Input port and skid registers
  logic         main_valid_q;
  logic [127:0] main_data_q;
  logic         main_user_q;
  logic         main_last_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_user_q;
  logic         skid_last_q;
  logic         stall_q;

  // Writer position
  logic         in_frame_q;
  logic [6:0]   line_q;
  logic [7:0]   word_q;
  logic         long_drop_q;
  logic         cur_set_q;
  logic         next_set_q;
  logic [1:0]   frame_mod_q;
  logic [31:0]  frame_count_q;
  logic         frame_start_q;

  // Rows the lanes have not finished, oldest first
  logic         head_valid_q;
  logic         head_started_q;
  logic         head_set_q;
  logic [3:0]   head_row_q;
  logic [1:0]   head_slot_q;
  logic         head_live_q;
  logic         head_void_q;
  logic         head_cur_q;
  logic [8:0]   head_step_q;
  logic         middle_valid_q;
  logic         middle_set_q;
  logic [3:0]   middle_row_q;
  logic [1:0]   middle_slot_q;
  logic         middle_live_q;
  logic         middle_cur_q;
  logic         tail_valid_q;
  logic         tail_set_q;
  logic [3:0]   tail_row_q;
  logic [1:0]   tail_slot_q;
  logic         tail_live_q;
  logic         tail_cur_q;

  // Step gate
  logic [1:0]   step_wait_q;
  logic [2:0]   need_line_q;
  logic [7:0]   need_word_q;
  logic         gate_q;

  // Partition write history
  logic [3:0]   sent2_q;
  logic [3:0]   sent3_q;

  // Output registers
  logic [3:0]   wr_valid_q;
  logic [1:0]   wr_bank_q [4];
  logic [7:0]   wr_addr_q [4];
  logic [127:0] wr_data_q [4];
  logic [3:0]   ctl_step_q;
  logic [3:0]   ctl_rd_set_q;
  logic [3:0]   ctl_rd_row_q [4];
  logic [1:0]   ctl_rd_slot_q [4];
  logic [3:0]   ctl_rd_void_q;
  logic         row_start_q;
  logic [3:0]   row_idx_q;
  logic [1:0]   row_frame_q;
  logic         frame_abandon_q;
  logic [1:0]   abandon_frame_q;
  logic         ev_overrun_q;
  logic         ev_line_err_q;

  // Beat decode
  logic         accept;
  logic         take;
  logic         main_load;
  logic         abandon;
  logic         beat_write;
  logic [7:0]   beat_word;
  logic [6:0]   beat_line;
  logic [1:0]   beat_frame;
  logic [2:0]   beat_bank;
  logic [1:0]   beat_part;
  logic         beat_set;
  logic         row_begin;
  logic         line_begin;
  logic         line_end;
  logic         row_end;
  logic         frame_end;
  logic         short_line;
  logic         drop_head;
  logic         drop_middle;
  logic         drop_tail;
  logic         new_set;
  logic         set_queued;
  logic         set_wait;
  logic [9:0]   free_step;
  logic         line_free;
  logic         line_wait;
  logic [3:0]   part_full;
  logic         rate_wait;
  logic         blocked;

  // Step decode
  logic         fire;
  logic         retire;
  logic         hold_fire;
  logic [7:0]   need_word;
  logic         written;

  // Next row state
  logic         head_valid_d;
  logic         head_started_d;
  logic         head_set_d;
  logic [3:0]   head_row_d;
  logic [1:0]   head_slot_d;
  logic         head_live_d;
  logic         head_void_d;
  logic         head_cur_d;
  logic [8:0]   head_step_d;
  logic         head_load;
  logic         middle_valid_d;
  logic         middle_set_d;
  logic [3:0]   middle_row_d;
  logic [1:0]   middle_slot_d;
  logic         middle_live_d;
  logic         middle_cur_d;
  logic         tail_valid_d;
  logic         tail_set_d;
  logic [3:0]   tail_row_d;
  logic [1:0]   tail_slot_d;
  logic         tail_live_d;
  logic         tail_cur_d;

  // Accept a beat unless the skid register is full or the writer waits
  assign s_axis_tready = rst_n & ~skid_valid_q & ~stall_q;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign main_load = ~main_valid_q | take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q | accept;
        skid_valid_q <= 1'b0;
      end else if (accept) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && skid_valid_q) begin
      main_data_q <= skid_data_q;
      main_user_q <= skid_user_q;
      main_last_q <= skid_last_q;
    end else if (main_load && accept) begin
      main_data_q <= s_axis_tdata;
      main_user_q <= s_axis_tuser;
      main_last_q <= s_axis_tlast;
    end
    if (!main_load && accept) begin
      skid_data_q <= s_axis_tdata;
      skid_user_q <= s_axis_tuser;
      skid_last_q <= s_axis_tlast;
    end
  end

  // Count frame starts as they are accepted
  // The count adds the registered start pulse, so the stream inputs never reach its carry chain.
  assign frame_count = frame_count_q + {31'd0, frame_start_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      frame_start_q <= accept & s_axis_tuser;
      frame_count_q <= frame_count;
    end
  end

  // Place the beat in the frame
  assign abandon = main_user_q & in_frame_q;
  assign beat_write = main_user_q | (in_frame_q & ~long_drop_q);
  assign beat_word = main_user_q ? 8'd0 : word_q;
  assign beat_line = main_user_q ? 7'd0 : line_q;
  assign beat_frame = main_user_q ? frame_mod_q + 2'd1 : frame_mod_q;
  assign line_begin = beat_write & (beat_word == 8'd0);
  assign row_begin = line_begin & (beat_line[2:0] == 3'd0);
  assign line_end = beat_write & (main_last_q | (beat_word == 8'd255));
  assign row_end = line_end & (beat_line[2:0] == 3'd7);
  assign frame_end = line_end & (beat_line == 7'd127);
  assign short_line = beat_write & main_last_q & (beat_word != 8'd255);

  // Stripe the word over the set banks
  assign beat_bank = beat_word[2:0] + beat_word[5:3];
  assign beat_part = beat_bank[2:1];

  // Choose the set of a new row
  // An abandoned frame's rows that the lanes have not started give their set back.
  assign drop_head = abandon & head_valid_q & ~head_started_q & head_cur_q;
  assign drop_middle = abandon & middle_valid_q & middle_cur_q;
  assign drop_tail = abandon & tail_valid_q & tail_cur_q;

  always_comb begin
    if (drop_head) begin
      new_set = head_set_q;
    end else if (drop_middle) begin
      new_set = middle_set_q;
    end else if (drop_tail) begin
      new_set = tail_set_q;
    end else begin
      new_set = next_set_q;
    end
  end

  assign beat_set = row_begin ? new_set : cur_set_q;

  // Wait for a queued row of the set to be read
  // Only the head can be a queued row in the set of a new row. The new row never takes the
  // set of the row written before it, and a third row ends its line 7 only after the head
  // retires, which moves the second row to the head.
  assign set_queued = head_valid_q & ~head_started_q & ~drop_head & (head_set_q == new_set);
  assign set_wait = main_valid_q & row_begin & set_queued;

  // Wait line by line for the row that the lanes read in the set
  // Line y is read for the last time at step 384 + 16y + 15 and is free once step
  // 384 + 16y + 17 has been sent, so its first write reaches the bank at least four cycles
  // after that read. Line 7 is freed by the retiring step itself, which is safe only because
  // the last 16 steps read words 188 and up, and these follow word 0 by as many cycles.
  assign free_step = 10'd402 + {3'd0, beat_line[2:0], 4'd0};
  assign line_free = {1'b0, head_step_q} >= free_step;
  assign line_wait = main_valid_q & line_begin & head_valid_q & head_started_q & ~head_live_q &
                     (head_set_q == beat_set) & ~line_free;

  // Keep each partition at two words in any four cycles
  // A short line or a frame start in mid-line restarts the stripe at bank 0, which could
  // otherwise send a third word to one partition and overflow its write queue.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_full[p] = (wr_valid_q[p] & sent2_q[p]) | (wr_valid_q[p] & sent3_q[p]) | (sent2_q[p] & sent3_q[p]);
    end
  end

  assign rate_wait = main_valid_q & beat_write & part_full[beat_part];
  assign blocked = set_wait | line_wait | rate_wait;
  assign take = main_valid_q & ~blocked;

  // Track the writer position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      line_q <= '0;
      word_q <= '0;
      long_drop_q <= 1'b0;
      cur_set_q <= 1'b0;
      next_set_q <= 1'b0;
      frame_mod_q <= '0;
      stall_q <= 1'b0;
    end else begin
      stall_q <= blocked;
      if (take) begin
        if (beat_write) begin
          in_frame_q <= ~frame_end;
          long_drop_q <= ~main_last_q & (beat_word == 8'd255);
          if (line_end) begin
            line_q <= beat_line + 7'd1;
            word_q <= 8'd0;
          end else begin
            line_q <= beat_line;
            word_q <= beat_word + 8'd1;
          end
        end else if (main_last_q) begin
          long_drop_q <= 1'b0;
        end
        if (main_user_q) begin
          frame_mod_q <= beat_frame;
        end
        if (row_begin) begin
          cur_set_q <= new_set;
          next_set_q <= ~new_set;
        end
      end
    end
  end

  // Register one write bundle per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= '0;
      sent2_q <= '0;
      sent3_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        wr_valid_q[p] <= take & beat_write & (beat_part == p[1:0]);
      end
      sent2_q <= wr_valid_q;
      sent3_q <= sent2_q;
    end
  end

  // Load the word whether or not it is taken, since only wr_valid must be exact. A waiting
  // beat can overwrite the register only after the partition has sampled the previous word.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        wr_bank_q[p] <= '0;
        wr_addr_q[p] <= '0;
      end else if (main_valid_q && beat_write && (beat_part == p[1:0])) begin
        wr_bank_q[p] <= {beat_set, beat_bank[0]};
        wr_addr_q[p] <= {beat_line[2:0], beat_word[7:3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (main_valid_q && beat_write && (beat_part == p[1:0])) begin
        wr_data_q[p] <= main_data_q;
      end
    end
  end

  // Step the lanes
  // No step is sent in the cycle of an abandoning frame start, so a row is never started
  // and dropped at once.
  assign hold_fire = main_valid_q & main_user_q & in_frame_q;
  assign fire = gate_q & (step_wait_q == 2'd0) & ~hold_fire;
  assign retire = fire & (head_step_q == LAST_STEP);

  // Update the rows
  always_comb begin
    head_valid_d = head_valid_q;
    head_started_d = head_started_q;
    head_set_d = head_set_q;
    head_row_d = head_row_q;
    head_slot_d = head_slot_q;
    head_live_d = head_live_q;
    head_void_d = head_void_q;
    head_cur_d = head_cur_q;
    head_step_d = head_step_q;
    head_load = 1'b0;
    middle_valid_d = middle_valid_q;
    middle_set_d = middle_set_q;
    middle_row_d = middle_row_q;
    middle_slot_d = middle_slot_q;
    middle_live_d = middle_live_q;
    middle_cur_d = middle_cur_q;
    tail_valid_d = tail_valid_q;
    tail_set_d = tail_set_q;
    tail_row_d = tail_row_q;
    tail_slot_d = tail_slot_q;
    tail_live_d = tail_live_q;
    tail_cur_d = tail_cur_q;

    // Advance or retire the head row
    if (retire) begin
      head_valid_d = middle_valid_q;
      head_started_d = 1'b0;
      head_set_d = middle_set_q;
      head_row_d = middle_row_q;
      head_slot_d = middle_slot_q;
      head_live_d = middle_live_q;
      head_void_d = 1'b0;
      head_cur_d = middle_cur_q;
      head_step_d = '0;
      middle_valid_d = tail_valid_q;
      middle_set_d = tail_set_q;
      middle_row_d = tail_row_q;
      middle_slot_d = tail_slot_q;
      middle_live_d = tail_live_q;
      middle_cur_d = tail_cur_q;
      tail_valid_d = 1'b0;
    end else if (fire) begin
      head_started_d = 1'b1;
      head_step_d = head_step_q + 9'd1;
    end

    // Close or drop the rows of an abandoned frame
    if (take && abandon) begin
      if (head_cur_q && head_started_q) begin
        head_void_d = 1'b1;
        head_live_d = 1'b0;
      end
      if (drop_head) begin
        head_valid_d = 1'b0;
      end
      if (drop_middle) begin
        middle_valid_d = 1'b0;
      end
      if (drop_tail) begin
        tail_valid_d = 1'b0;
      end
    end

    // Mark the rows of older frames
    if (take && main_user_q) begin
      head_cur_d = 1'b0;
      middle_cur_d = 1'b0;
      tail_cur_d = 1'b0;
    end

    // Close the row being written
    if (take && row_end) begin
      head_live_d = 1'b0;
      middle_live_d = 1'b0;
      tail_live_d = 1'b0;
    end

    // Queue a new row
    // A third row is queued only while the lanes read the first, because the set of a row
    // that is still queued is never reused.
    if (take && row_begin) begin
      if (middle_valid_d) begin
        tail_valid_d = 1'b1;
        tail_set_d = new_set;
        tail_row_d = beat_line[6:3];
        tail_slot_d = beat_frame;
        tail_live_d = 1'b1;
        tail_cur_d = 1'b1;
      end else if (head_valid_d) begin
        middle_valid_d = 1'b1;
        middle_set_d = new_set;
        middle_row_d = beat_line[6:3];
        middle_slot_d = beat_frame;
        middle_live_d = 1'b1;
        middle_cur_d = 1'b1;
      end else begin
        head_valid_d = 1'b1;
        head_started_d = 1'b0;
        head_set_d = new_set;
        head_row_d = beat_line[6:3];
        head_slot_d = beat_frame;
        head_live_d = 1'b1;
        head_void_d = 1'b0;
        head_cur_d = 1'b1;
        head_step_d = '0;
        head_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_started_q <= 1'b0;
      head_live_q <= 1'b0;
      head_void_q <= 1'b0;
      head_cur_q <= 1'b0;
      head_step_q <= '0;
      middle_valid_q <= 1'b0;
      middle_live_q <= 1'b0;
      middle_cur_q <= 1'b0;
      tail_valid_q <= 1'b0;
      tail_live_q <= 1'b0;
      tail_cur_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      head_started_q <= head_started_d;
      head_live_q <= head_live_d;
      head_void_q <= head_void_d;
      head_cur_q <= head_cur_d;
      head_step_q <= head_step_d;
      middle_valid_q <= middle_valid_d;
      middle_live_q <= middle_live_d;
      middle_cur_q <= middle_cur_d;
      tail_valid_q <= tail_valid_d;
      tail_live_q <= tail_live_d;
      tail_cur_q <= tail_cur_d;
    end
  end

  always_ff @(posedge clk) begin
    head_set_q <= head_set_d;
    head_row_q <= head_row_d;
    head_slot_q <= head_slot_d;
    middle_set_q <= middle_set_d;
    middle_row_q <= middle_row_d;
    middle_slot_q <= middle_slot_d;
    tail_set_q <= tail_set_d;
    tail_row_q <= tail_row_d;
    tail_slot_q <= tail_slot_d;
  end

  // Find the last word that the next step reads
  always_comb begin
    if ((head_step_q[8:7] == 2'd3) && (head_step_q[3:0] >= 4'd12)) begin
      need_word = 8'd255;
    end else begin
      need_word = {head_step_q[8:7], 6'd0} + 8'd52 + {4'd0, head_step_q[3:0]};
    end
  end

  // Compare it with the writer position
  // The need registers trail the step counter by a cycle, and the step spacing covers that.
  assign written = (need_line_q < line_q[2:0]) | ((need_line_q == line_q[2:0]) & (need_word_q < word_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_wait_q <= '0;
      gate_q <= 1'b0;
    end else begin
      if (fire || head_load) begin
        step_wait_q <= 2'd3;
      end else if (step_wait_q != 2'd0) begin
        step_wait_q <= step_wait_q - 2'd1;
      end
      gate_q <= head_valid_q & (head_void_q | ~head_live_q | written);
    end
  end

  always_ff @(posedge clk) begin
    need_line_q <= head_step_q[6:4];
    need_word_q <= need_word;
  end

  // Send the step to every partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_step_q <= '0;
      row_start_q <= 1'b0;
    end else begin
      ctl_step_q <= {4{fire}};
      row_start_q <= fire & ~head_started_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rd_set_q <= '0;
      ctl_rd_void_q <= '0;
      row_idx_q <= '0;
      row_frame_q <= '0;
      for (int p = 0; p < 4; p++) begin
        ctl_rd_row_q[p] <= '0;
        ctl_rd_slot_q[p] <= '0;
      end
    end else if (fire) begin
      for (int p = 0; p < 4; p++) begin
        ctl_rd_set_q[p] <= head_set_q;
        ctl_rd_row_q[p] <= head_row_q;
        ctl_rd_slot_q[p] <= head_slot_q;
        ctl_rd_void_q[p] <= head_void_q;
      end
      row_idx_q <= head_row_q;
      row_frame_q <= head_slot_q;
    end
  end

  // Report frame and stream events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_abandon_q <= 1'b0;
      ev_overrun_q <= 1'b0;
      ev_line_err_q <= 1'b0;
    end else begin
      frame_abandon_q <= take & abandon;
      ev_overrun_q <= set_wait | line_wait;
      ev_line_err_q <= take & (~beat_write | short_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandon_frame_q <= '0;
    end else if (take && abandon) begin
      abandon_frame_q <= frame_mod_q;
    end
  end

  // Drive the outputs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wr_bank[2*p +: 2] = wr_bank_q[p];
      wr_addr[8*p +: 8] = wr_addr_q[p];
      wr_data[128*p +: 128] = wr_data_q[p];
      ctl_rd_row[4*p +: 4] = ctl_rd_row_q[p];
      ctl_rd_slot[2*p +: 2] = ctl_rd_slot_q[p];
    end
  end

  assign wr_valid = wr_valid_q;
  assign ctl_step = ctl_step_q;
  assign ctl_rd_set = ctl_rd_set_q;
  assign ctl_rd_void = ctl_rd_void_q;
  assign frame_start = frame_start_q;
  assign ev_overrun = ev_overrun_q;
  assign ev_abandoned = frame_abandon_q;
  assign ev_line_err = ev_line_err_q;
  assign row_start = row_start_q;
  assign row_idx = row_idx_q;
  assign row_frame = row_frame_q;
  assign frame_abandon = frame_abandon_q;
  assign abandon_frame = abandon_frame_q;

  // Arm the checks after eight cycles in reset
  // These two registers alone start at zero, so that a run from random state
  // checks nothing until a reset longer than the reset pipeline (at most six
  // flip-flops from the pin) has reached this module.
  logic [7:0] reset_history = 8'h00;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    checks_armed <= checks_armed | (&reset_history);
  end

  // Check what the waits rely on
  // An abandoning frame start holds the steps, so it must never wait for the lanes.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(main_valid_q && main_user_q && in_frame_q && (set_wait || line_wait)))
        else $error("line_writer: abandoning frame start waits for the lanes");
      assert (!(take && row_begin && middle_valid_q && !drop_middle && (middle_set_q == new_set)))
        else $error("line_writer: new row in the set of the second queued row");
      assert (!(take && row_begin && tail_valid_q && !drop_tail && (tail_set_q == new_set)))
        else $error("line_writer: new row in the set of the third queued row");
    end
  end

endmodule
