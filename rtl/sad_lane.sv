// Correlation lane

module sad_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   part_id,
  input  logic         step,
  input  logic         rd_set,
  input  logic [3:0]   rd_row,
  input  logic [1:0]   rd_slot,
  input  logic         rd_void,
  output logic         req_valid,
  output logic [3:0]   req_bank,
  output logic [7:0]   req_addr,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         sums_valid,
  output logic [767:0] sums,
  output logic [6:0]   sums_point,
  output logic [1:0]   sums_slot,
  output logic         sums_void,
  input  logic         sums_take
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CREDITS = 4;

  // Request side

  logic [8:0]  step_count_q;
  logic [1:0]  window;
  logic [2:0]  line;
  logic [3:0]  word;
  logic [4:0]  column;
  logic [4:0]  word_ahead;
  logic [4:0]  block;
  logic [2:0]  set_bank;
  logic        left_pad;
  logic        right_pad;
  logic        fetch;
  logic        issue;

  logic        req_valid_q;
  logic [3:0]  req_bank_q;
  logic [7:0]  req_addr_q;

  // split the step count into window, line and word
  assign window = step_count_q[8:7];
  assign line = step_count_q[6:4];
  assign word = step_count_q[3:0];
  assign column = {window, part_id, LANE[0]};

  // place word 8c-4+j: block (w/8) and bank (w + w/8) mod 8
  assign word_ahead = {1'b0, word} + 5'd4;
  assign block = column + {3'b000, word_ahead[4:3]} - 5'd1;
  assign set_bank = word_ahead[2:0] + block[2:0];

  // skip words beyond the frame edges
  assign left_pad = (column == 5'd0) && (word_ahead[4:3] == 2'd0);
  assign right_pad = (column == 5'd31) && (word_ahead[4:3] == 2'd2);
  assign fetch = !left_pad && !right_pad;
  assign issue = step && fetch;

  // advance the step count, which wraps at the row's 512 steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count_q <= '0;
    end else if (step) begin
      step_count_q <= step_count_q + 9'd1;
    end
  end

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      req_bank_q <= {set_bank[2:1], rd_set, set_bank[0]};
      req_addr_q <= {line, block};
    end
  end

  assign req_valid = req_valid_q;
  assign req_bank = req_bank_q;
  assign req_addr = req_addr_q;

  // Window labels, taken at the window's last step

  logic [6:0] pending_point_q;
  logic [1:0] pending_slot_q;
  logic       pending_void_q;

  always_ff @(posedge clk) begin
    if (step && step_count_q[6:0] == 7'd127) begin
      pending_point_q <= {rd_row, window, LANE[0]};
      pending_slot_q <= rd_slot;
      pending_void_q <= rd_void;
    end
  end

  // Input queue

  logic         in_valid_q;
  logic [127:0] in_data_q;

  logic [3:0]   slot_count_q;
  logic [2:0]   slot_head_q;
  logic [2:0]   slot_tail_q;
  logic [QUEUE_DEPTH-1:0] slot_pad_q;

  logic [127:0] data_q [QUEUE_DEPTH];
  logic [3:0]   data_head_q;
  logic [3:0]   data_tail_q;

  logic         head_pad;
  logic         head_ready;
  logic         advance;
  logic         pop;
  logic [10:0]  pair_count_q;
  logic [31:0]  head_pair;

  // register the response (lane input register)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= rsp_data;
  end

  // reserve a slot for every step, fetched or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count_q <= '0;
      slot_head_q <= '0;
      slot_tail_q <= '0;
    end else begin
      slot_count_q <= slot_count_q + {3'b000, step} - {3'b000, pop};
      if (step) begin
        slot_tail_q <= slot_tail_q + 3'd1;
      end
      if (pop) begin
        slot_head_q <= slot_head_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      slot_pad_q[slot_tail_q] <= !fetch;
    end
  end

  // store fetched words in request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_head_q <= '0;
      data_tail_q <= '0;
    end else begin
      if (in_valid_q) begin
        data_tail_q <= data_tail_q + 4'd1;
      end
      if (pop && !head_pad) begin
        data_head_q <= data_head_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      data_q[data_tail_q[2:0]] <= in_data_q;
    end
  end

  // take one pair a cycle from the head entry
  assign head_pad = slot_pad_q[slot_head_q];
  assign head_ready = head_pad || (data_head_q != data_tail_q);
  assign advance = (slot_count_q != 4'd0) && head_ready;
  assign pop = advance && (pair_count_q[1:0] == 2'd3);
  assign head_pair = data_q[data_head_q[2:0]][32*pair_count_q[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count_q <= '0;
    end else if (advance) begin
      pair_count_q <= pair_count_q + 11'd1;
    end
  end

  // SAD engine

  logic [5:0]  position;
  logic        left_load;
  logic        last_pair;
  logic [31:0] window_mask;

  logic [15:0] left_q;
  logic [15:0] right_q;
  logic [15:0] left_history_q [15];
  logic [15:0] right_history_q [16];
  logic [31:0] mask_q;
  logic        last_q;

  logic [16:0] diff_q [32];
  logic        last_diff_q;

  logic [15:0] low_q [32];
  logic        carry_q [32];
  logic [7:0]  high_q [32];
  logic [17:0] low_wide [32];
  logic [16:0] low_sum [32];
  logic [7:0]  high_sum [32];
  logic [23:0] sums_q [32];
  logic        sums_valid_q;
  logic [6:0]  sums_point_q;
  logic [1:0]  sums_slot_q;
  logic        sums_void_q;

  // place the pair in its line (k = 0 for pair 32c-16)
  assign position = pair_count_q[5:0];
  assign last_pair = (pair_count_q[8:0] == 9'd511);

  // Pairs left of the frame are never fetched, so the right history is loaded
  // with R[0] as pair 0 enters, and every shift then reads the edge sample.
  assign left_load = (LANE == 0) && (part_id == 2'd0) && (pair_count_q[10:9] == 2'd0) && (position == 6'd16);

  // mark the terms whose left pair lies inside the window
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      if (s < 16) begin
        window_mask[s] = (position >= 6'd16) && (position <= 6'd47);
      end else begin
        window_mask[s] = ({1'b0, position} >= 7'(s)) && ({1'b0, position} <= 7'(s + 31));
      end
    end
  end

  // load the current pair; a pad repeats the last pair, which covers the right edge
  always_ff @(posedge clk) begin
    if (advance && !head_pad) begin
      left_q <= head_pair[15:0];
      right_q <= head_pair[31:16];
    end
  end

  // shift the histories
  always_ff @(posedge clk) begin
    if (advance) begin
      left_history_q[0] <= left_q;
      for (int i = 1; i < 15; i++) begin
        left_history_q[i] <= left_history_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 16; i++) begin
        if (left_load) begin
          right_history_q[i] <= head_pair[31:16];
        end else if (i == 0) begin
          right_history_q[i] <= right_q;
        end else begin
          right_history_q[i] <= right_history_q[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
      last_q <= 1'b0;
    end else begin
      mask_q <= advance ? window_mask : '0;
      last_q <= advance && last_pair;
    end
  end

  // form the differences: |L[p] - R[p+d]| below s = 16, |L[p-d] - R[p]| from s = 16
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!mask_q[s]) begin
        diff_q[s] <= '0;
      end else if (s < 16) begin
        diff_q[s] <= {1'b0, left_q} - {1'b0, right_history_q[15-s]};
      end else if (s == 16) begin
        diff_q[s] <= {1'b0, left_q} - {1'b0, right_q};
      end else begin
        diff_q[s] <= {1'b0, left_history_q[s-17]} - {1'b0, right_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_diff_q <= 1'b0;
    end else begin
      last_diff_q <= last_q;
    end
  end

  // Add the magnitude as ones' complement plus a carry in, through a spare low
  // bit. The carry out of the low 16 bits reaches the high byte a cycle later,
  // to keep every carry chain within 17 bits.
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      low_wide[s] = {1'b0, low_q[s], 1'b1} + {1'b0, diff_q[s][15:0] ^ {16{diff_q[s][16]}}, diff_q[s][16]};
      low_sum[s] = low_wide[s][17:1];
      high_sum[s] = high_q[s] + {7'b0000000, carry_q[s]};
    end
  end

  // Idle cycles add zero, so the accumulators need no enable. The reset must
  // last two cycles to clear diff_q through mask_q first.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!rst_n || last_diff_q) begin
        low_q[s] <= '0;
        carry_q[s] <= 1'b0;
        high_q[s] <= '0;
      end else begin
        low_q[s] <= low_sum[s][15:0];
        carry_q[s] <= low_sum[s][16];
        high_q[s] <= high_sum[s];
      end
    end
  end

  // Snapshot the window's sums. The last pair of a window lies outside every
  // shift's span, so it adds zero and leaves no carry behind.
  always_ff @(posedge clk) begin
    if (last_diff_q) begin
      for (int s = 0; s < 32; s++) begin
        sums_q[s] <= {high_sum[s], low_q[s]};
      end
      sums_point_q <= pending_point_q;
      sums_slot_q <= pending_slot_q;
      sums_void_q <= pending_void_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid_q <= 1'b0;
    end else if (last_diff_q) begin
      sums_valid_q <= 1'b1;
    end else if (sums_take) begin
      sums_valid_q <= 1'b0;
    end
  end

  assign sums_valid = sums_valid_q;
  assign sums_point = sums_point_q;
  assign sums_slot = sums_slot_q;
  assign sums_void = sums_void_q;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      sums[24*s +: 24] = sums_q[s];
    end
  end

  // Checks of the can't-happen cases

  logic [2:0] credit_count_q;
  logic [3:0] awaited_q;
  logic       labels_waiting_q;

  // count credits and requests still awaiting data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= 3'(CREDITS);
      awaited_q <= '0;
    end else begin
      credit_count_q <= credit_count_q - {2'b00, issue} + {2'b00, req_credit};
      awaited_q <= awaited_q + {3'b000, issue} - {3'b000, in_valid_q};
    end
  end

  // note labels taken but not yet snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      labels_waiting_q <= 1'b0;
    end else if (step && step_count_q[6:0] == 7'd127) begin
      labels_waiting_q <= 1'b1;
    end else if (last_diff_q) begin
      labels_waiting_q <= 1'b0;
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

  // Check the credit and queue rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(issue && credit_count_q == 3'd0))
        else $error("sad_lane: step without a request credit");
      assert (!(req_credit && credit_count_q == 3'(CREDITS)))
        else $error("sad_lane: credit beyond the request queue depth");
      assert (!(step && slot_count_q == 4'(QUEUE_DEPTH)))
        else $error("sad_lane: step without an input queue slot");
      assert (!(in_valid_q && awaited_q == 4'd0))
        else $error("sad_lane: response with no reserved slot");
      assert (!(in_valid_q && data_tail_q - data_head_q == 4'(QUEUE_DEPTH)))
        else $error("sad_lane: input queue overflow");
      assert (!(step && step_count_q[6:0] == 7'd127 && labels_waiting_q))
        else $error("sad_lane: window labels overwritten before the window ended");
      assert (!(last_diff_q && sums_valid_q && !sums_take))
        else $error("sad_lane: window sums overwritten before they were taken");
      for (int s = 0; s < 32; s++) begin
        assert (!(last_diff_q && diff_q[s] != 17'd0))
          else $error("sad_lane: the last pair of a window adds to the sums");
      end
    end
  end

endmodule
