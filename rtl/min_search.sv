// Minimum search and subpixel offset

module min_search (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    sums_valid,
  input  logic [1535:0] sums,
  input  logic [13:0]   sums_point,
  input  logic [3:0]    sums_slot,
  input  logic [1:0]    sums_void,
  output logic [1:0]    sums_take,
  output logic          res_valid,
  output logic [6:0]    res_point,
  output logic [15:0]   res_defocus,
  output logic [15:0]   res_conf,
  output logic [1:0]    res_slot,
  output logic          res_void
);

  // Steps of one window: 0-31 read SAD[0..31], 1-32 compare and sum them,
  // 34-36 read SAD[m-1], SAD[m] and SAD[m+1], 38 take the magnitude and the
  // confidence, 39-46 divide, 47 send the result. step_q rests at 0 or 48.
  localparam logic [5:0] LAST_SCAN = 6'd32;
  localparam logic [5:0] ASK_BEFORE = 6'd33;
  localparam logic [5:0] GOT_BEFORE = 6'd35;
  localparam logic [5:0] GOT_LEAST = 6'd36;
  localparam logic [5:0] GOT_AFTER = 6'd37;
  localparam logic [5:0] MAGNITUDE = 6'd38;
  localparam logic [5:0] FIRST_DIVIDE = 6'd39;
  localparam logic [5:0] LAST_DIVIDE = 6'd46;
  localparam logic [5:0] FINISH = 6'd47;

  logic               busy_q;
  logic               lane_q;
  logic [5:0]         step_q;
  logic               start;
  logic               pick;

  logic [23:0]        window_sums [64];
  logic [4:0]         index_q;
  logic [23:0]        value_q;
  logic [23:0]        least_q;
  logic [4:0]         least_index_q;
  logic [28:0]        total_q;

  logic signed [25:0] den_q;
  logic signed [24:0] num_q;
  logic [25:0]        remainder_q;
  logic [7:0]         quotient_q;
  logic               negative_q;
  logic               edge_q;
  logic [26:0]        trial;
  logic [23:0]        spread;

  logic [1:0]         take_q;
  logic               res_valid_q;
  logic [6:0]         res_point_q;
  logic [15:0]        res_defocus_q;
  logic [15:0]        res_conf_q;
  logic [1:0]         res_slot_q;
  logic               res_void_q;

  logic signed [8:0]  offset;
  logic signed [7:0]  whole;

  // pick a lane, lane 0 first
  assign start = !busy_q && (sums_valid != 2'b00);
  assign pick = !sums_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (busy_q) begin
      busy_q <= (step_q != FINISH);
      step_q <= step_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_q <= pick;
      res_point_q <= sums_point[7*pick +: 7];
      res_slot_q <= sums_slot[2*pick +: 2];
      res_void_q <= sums_void[pick];
    end
  end

  // read one sum a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= '0;
    end else if (step_q == ASK_BEFORE) begin
      index_q <= least_index_q - 5'd1;
    end else begin
      index_q <= index_q + 5'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_sums[i] = sums[24*i +: 24];
    end
  end

  always_ff @(posedge clk) begin
    value_q <= window_sums[{lane_q, index_q}];
  end

  // keep the first minimum and the sum of the curve
  always_ff @(posedge clk) begin
    if (step_q == 6'd1) begin
      least_q <= value_q;
      least_index_q <= '0;
      total_q <= {5'b00000, value_q};
    end else if (step_q >= 6'd2 && step_q <= LAST_SCAN) begin
      if (value_q < least_q) begin
        least_q <= value_q;
        least_index_q <= step_q[4:0] - 5'd1;
      end
      total_q <= total_q + {5'b00000, value_q};
    end
  end

  // form den = a - 2b + c and num = a - c
  always_ff @(posedge clk) begin
    if (step_q == GOT_BEFORE) begin
      den_q <= $signed({2'b00, value_q});
      num_q <= $signed({1'b0, value_q});
    end else if (step_q == GOT_LEAST) begin
      den_q <= den_q - $signed({1'b0, value_q, 1'b0});
    end else if (step_q == GOT_AFTER) begin
      den_q <= den_q + $signed({2'b00, value_q});
      num_q <= num_q - $signed({1'b0, value_q});
    end
  end

  // release the lane's sums once the last one is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 2'b00;
    end else begin
      take_q[0] <= (step_q == GOT_LEAST) && !lane_q;
      take_q[1] <= (step_q == GOT_LEAST) && lane_q;
    end
  end

  assign sums_take = take_q;

  // Divide |num| * 128 by den, one quotient bit a cycle. m is the first
  // minimum, so a > b and den is at least 1, and |num| <= den keeps q within 128.
  assign trial = {1'b0, remainder_q} - {1'b0, den_q};

  always_ff @(posedge clk) begin
    if (step_q == MAGNITUDE) begin
      remainder_q <= num_q[24] ? 26'(-num_q) : 26'(num_q);
      negative_q <= num_q[24];
      edge_q <= (least_index_q == 5'd0) || (least_index_q == 5'd31);
    end else if (step_q >= FIRST_DIVIDE && step_q <= LAST_DIVIDE) begin
      remainder_q <= trial[26] ? {remainder_q[24:0], 1'b0} : {trial[24:0], 1'b0};
      quotient_q <= {quotient_q[6:0], !trial[26]};
    end
  end

  // confidence from the mean less the minimum
  assign spread = total_q[28:5] - least_q;

  always_ff @(posedge clk) begin
    if (step_q == MAGNITUDE) begin
      res_conf_q <= (spread[23:20] != 4'h0) ? 16'hFFFF : spread[19:4];
    end
  end

  // defocus in 1/256 pair
  assign offset = edge_q ? 9'sd0 : (negative_q ? -$signed({1'b0, quotient_q}) : $signed({1'b0, quotient_q}));
  assign whole = $signed({3'b000, least_index_q}) - 8'sd16;

  always_ff @(posedge clk) begin
    if (step_q == FINISH) begin
      res_defocus_q <= {whole, 8'h00} + {{7{offset[8]}}, offset};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= (step_q == FINISH);
    end
  end

  assign res_valid = res_valid_q;
  assign res_point = res_point_q;
  assign res_defocus = res_defocus_q;
  assign res_conf = res_conf_q;
  assign res_slot = res_slot_q;
  assign res_void = res_void_q;

endmodule
