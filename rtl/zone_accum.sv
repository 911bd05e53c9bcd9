// Zone sum over the masked points

module zone_accum (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         res_valid,
  input  logic [27:0]        res_point,
  input  logic [63:0]        res_defocus,
  input  logic [63:0]        res_conf,

  input  logic               row_start,
  input  logic [3:0]         row_idx,
  input  logic               row_void,

  input  logic [1023:0]      act_mask,

  output logic               zone_valid,
  output logic               zone_slot,
  output logic signed [40:0] zone_num,
  output logic [24:0]        zone_den,
  input  logic               zone_ready
);

  // Register the partition results
  logic [3:0]  in_valid_q;
  logic [27:0] in_point_q;
  logic [63:0] in_defocus_q;
  logic [63:0] in_conf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 4'b0;
    end else begin
      in_valid_q <= res_valid;
    end
    in_point_q   <= res_point;
    in_defocus_q <= res_defocus;
    in_conf_q    <= res_conf;
  end

  // Keep the rows whose results are due, oldest first. A row's 32 results
  // all come before the next row's first, so two entries are enough.
  logic       head_valid_q;
  logic [3:0] head_row_q;
  logic       head_void_q;
  logic       next_valid_q;
  logic [3:0] next_row_q;
  logic       next_void_q;
  logic [5:0] head_count_q;
  logic [2:0] arrivals;
  logic [5:0] head_count_sum;
  logic       head_done;
  logic       head_void_now;
  logic       next_void_now;

  always_comb begin
    arrivals = 3'd0;
    for (int part = 0; part < 4; part++) begin
      arrivals = arrivals + {2'b0, in_valid_q[part]};
    end
  end

  assign head_count_sum = head_count_q + {3'b0, arrivals};
  assign head_done      = head_valid_q && (head_count_sum == 6'd32);

  // Void the latest row while the writer's steps mark it closed. The writer
  // closes only a row of the frame that a frame start abandons, and clears
  // the mark with the next row's first step, the cycle that row_start pushes
  // that row. A closed row is always stepped again before its last results.
  assign head_void_now  = head_void_q || (row_void && !next_valid_q);
  assign next_void_now  = next_void_q || row_void;

  // Queue the started rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      head_count_q <= 6'd0;
    end else begin
      if (head_done) begin
        head_count_q <= 6'd0;
      end else if (head_valid_q) begin
        head_count_q <= head_count_sum;
      end

      if ((head_done || !head_valid_q) && next_valid_q) begin
        head_valid_q <= 1'b1;
        head_row_q   <= next_row_q;
        head_void_q  <= next_void_now;
        next_valid_q <= row_start;
      end else if (head_done || !head_valid_q) begin
        head_valid_q <= row_start;
        head_row_q   <= row_idx;
        head_void_q  <= 1'b0;
      end else begin
        head_void_q  <= head_void_now;
        next_valid_q <= next_valid_q || row_start;
      end

      if (row_start && (next_valid_q || (head_valid_q && !head_done))) begin
        next_row_q   <= row_idx;
        next_void_q  <= 1'b0;
      end else begin
        next_void_q  <= next_void_now;
      end
    end
  end

  // Pick the head row's mask word from its frame's copy. The register file
  // moves to the other slot only after a complete frame, and so does this
  // module, when it offers that frame's sums.
  logic [31:0] mask_word_q;
  logic        slot_q;

  always_ff @(posedge clk) begin
    mask_word_q <= act_mask[{slot_q, head_row_q, 5'b0} +: 32];
  end

  // Keep the results that fall in the zone
  logic [3:0] in_zone;
  logic       frame_first;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      in_zone[part] = in_valid_q[part] && !head_void_q
                      && mask_word_q[{in_point_q[7*part+1 +: 2], 2'(part), in_point_q[7*part]}];
    end
  end

  // The first result of a frame's row 0 starts a new sum. By then the
  // previous row has long drained, so the queues are empty.
  assign frame_first = head_valid_q && (head_row_q == 4'd0) && (head_count_q == 6'd0) && (arrivals != 3'd0);

  // Queue two results per partition. A partition gives two results a window
  // and its windows end 512 cycles apart, while a result takes five cycles here.
  logic [31:0] queue_q [4][2];
  logic [1:0]  queue_fill_q [4];
  logic [3:0]  queue_take;
  logic        multiply_busy_q;
  logic [1:0]  multiply_step_q;
  logic        product_ready_q;
  logic        load;
  logic [1:0]  load_part;

  always_comb begin
    load      = 1'b0;
    load_part = 2'd0;
    for (int part = 3; part >= 0; part--) begin
      if (queue_fill_q[part] != 2'd0) begin
        load      = !multiply_busy_q;
        load_part = 2'(part);
      end
    end
    queue_take = load ? (4'b0001 << load_part) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!rst_n) begin
        queue_fill_q[part] <= 2'd0;
      end else begin
        queue_fill_q[part] <= queue_fill_q[part] + {1'b0, in_zone[part]} - {1'b0, queue_take[part]};
      end
      if (queue_take[part]) begin
        queue_q[part][0] <= queue_q[part][1];
      end
      if (in_zone[part]) begin
        if (queue_fill_q[part] == 2'd0 || (queue_fill_q[part] == 2'd1 && queue_take[part])) begin
          queue_q[part][0] <= {in_conf_q[16*part +: 16], in_defocus_q[16*part +: 16]};
        end else begin
          queue_q[part][1] <= {in_conf_q[16*part +: 16], in_defocus_q[16*part +: 16]};
        end
      end
    end
  end

  // Multiply conf by defocus four bits at a time, high bits first, with the
  // partial product registered ahead of the shift and add
  logic [15:0]        multiply_conf_q;
  logic signed [15:0] multiply_defocus_q;
  logic signed [19:0] partial_q;
  logic               partial_valid_q;
  logic               partial_first_q;
  logic               partial_last_q;
  logic signed [31:0] product_q;
  logic [31:0]        loaded;

  assign loaded = queue_q[load_part][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy_q <= 1'b0;
      partial_valid_q <= 1'b0;
      product_ready_q <= 1'b0;
    end else begin
      multiply_busy_q <= load || (multiply_busy_q && multiply_step_q != 2'd0);
      partial_valid_q <= multiply_busy_q;
      product_ready_q <= partial_valid_q && partial_last_q;
    end
    partial_first_q <= multiply_step_q == 2'd3;
    partial_last_q  <= multiply_step_q == 2'd0;
    if (load) begin
      multiply_conf_q    <= loaded[31:16];
      multiply_defocus_q <= $signed(loaded[15:0]);
      multiply_step_q    <= 2'd3;
    end else if (multiply_busy_q) begin
      multiply_step_q    <= multiply_step_q - 2'd1;
    end
    partial_q <= multiply_defocus_q * $signed({1'b0, multiply_conf_q[4*multiply_step_q +: 4]});
    if (partial_valid_q) begin
      product_q <= (partial_first_q ? 32'sd0 : (product_q <<< 4)) + 32'(partial_q);
    end
  end

  // Accumulate N and D
  logic signed [40:0] num_q;
  logic [24:0]        den_q;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_first) begin
      num_q <= 41'sd0;
      den_q <= 25'd0;
    end else begin
      if (product_ready_q) begin
        num_q <= num_q + 41'(product_q);
      end
      if (load) begin
        den_q <= den_q + {9'b0, loaded[31:16]};
      end
    end
  end

  // Close the frame after the last result of row 15
  logic       end_pending_q;
  logic       idle;
  logic       drained;
  logic       frame_last;
  logic       offer;
  logic       zone_valid_q;
  logic       zone_slot_q;
  logic signed [40:0] zone_num_q;
  logic [24:0] zone_den_q;

  assign idle    = (queue_fill_q[0] == 2'd0) && (queue_fill_q[1] == 2'd0)
                   && (queue_fill_q[2] == 2'd0) && (queue_fill_q[3] == 2'd0)
                   && !multiply_busy_q && !partial_valid_q && !product_ready_q;
  assign drained = idle && (in_zone == 4'b0);

  assign frame_last = head_done && (head_row_q == 4'd15) && !head_void_now;
  assign offer      = end_pending_q && drained && !zone_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending_q <= 1'b0;
    end else if (frame_last) begin
      end_pending_q <= 1'b1;
    end else if (offer) begin
      end_pending_q <= 1'b0;
    end
  end

  // Offer the sums to the filter with their slot, and move to the other slot.
  // The first frame after a core reset is in slot 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_valid_q <= 1'b0;
      slot_q       <= 1'b1;
    end else if (offer) begin
      zone_valid_q <= 1'b1;
      slot_q       <= !slot_q;
    end else if (zone_ready) begin
      zone_valid_q <= 1'b0;
    end
    if (offer) begin
      zone_slot_q <= slot_q;
      zone_num_q  <= num_q;
      zone_den_q  <= den_q;
    end
  end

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

  // Check the arrival rules that size the queues
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(row_start && next_valid_q && !head_done)) else $error("zone_accum: third row started");
      assert (!(in_valid_q != 4'b0 && !head_valid_q)) else $error("zone_accum: result with no row");
      assert (!(frame_first && (!idle || end_pending_q))) else $error("zone_accum: new frame before the last drained");
      for (int part = 0; part < 4; part++) begin
        assert (!(in_zone[part] && queue_fill_q[part] == 2'd2 && !queue_take[part])) else $error("zone_accum: queue %0d overflow", part);
      end
    end
  end

  assign zone_valid = zone_valid_q;
  assign zone_slot  = zone_slot_q;
  assign zone_num   = zone_num_q;
  assign zone_den   = zone_den_q;

endmodule
