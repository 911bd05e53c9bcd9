// Result history

module history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [6:0]  upd_point,
  input  logic [1:0]  upd_slot,
  input  logic [31:0] upd_result,
  input  logic        req,
  input  logic        req_tag,
  input  logic [6:0]  req_point,
  input  logic [1:0]  req_slot,
  output logic        ack,
  output logic        ack_tag,
  output logic [31:0] ack_data
);

  typedef enum logic [2:0] {
    IDLE,
    UPD_READ,
    UPD_MERGE,
    UPD_WRITE,
    REQ_READ,
    REQ_ANSWER
  } state_t;

  state_t       state_q;

  logic [1:0]   queue_valid_q;
  logic [6:0]   queue_point_q [2];
  logic [1:0]   queue_slot_q [2];
  logic [31:0]  queue_result_q [2];
  logic         queue_pop;

  logic         answered_q;
  logic         answered_tag_q;
  logic         req_pending;
  logic         req_start;
  logic         upd_start;

  logic [1:0]   op_slot_q;
  logic         op_tag_q;

  logic [1:0]   bank_ce_q;
  logic         bank_we_q;
  logic [6:0]   bank_addr_q;
  logic [63:0]  bank_wdata_q;
  logic [63:0]  bank_rdata [2];
  logic [63:0]  old_word;

  // Queue the updates behind a running operation
  assign queue_pop = state_q == UPD_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= 2'b00;
    end else begin
      case ({queue_pop, upd_valid})
        2'b01: begin
          queue_valid_q <= {queue_valid_q[0], 1'b1};
        end
        2'b10: begin
          queue_valid_q <= {1'b0, queue_valid_q[1]};
        end
        default: begin
          queue_valid_q <= queue_valid_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_point_q[0] <= queue_point_q[1];
      queue_slot_q[0] <= queue_slot_q[1];
      queue_result_q[0] <= queue_result_q[1];
    end
    if (upd_valid && !queue_valid_q[queue_pop]) begin
      queue_point_q[0] <= upd_point;
      queue_slot_q[0] <= upd_slot;
      queue_result_q[0] <= upd_result;
    end
    if (upd_valid && queue_valid_q[queue_pop]) begin
      queue_point_q[1] <= upd_point;
      queue_slot_q[1] <= upd_slot;
      queue_result_q[1] <= upd_result;
    end
  end

  // Serve a tag once, and again only after the request drops or a reset
  assign req_pending = req & ~(answered_q & (answered_tag_q == req_tag));

  // Hold a read back while an update is queued or arriving
  assign upd_start = state_q == IDLE && queue_valid_q[0];
  assign req_start = state_q == IDLE && !queue_valid_q[0] && !upd_valid && req_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered_q <= 1'b0;
      answered_tag_q <= 1'b0;
    end else if (!req) begin
      answered_q <= 1'b0;
    end else if (req_start) begin
      answered_q <= 1'b1;
      answered_tag_q <= req_tag;
    end
  end

  // Sequence one operation at a time, updates first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (upd_start) begin
            state_q <= UPD_READ;
          end else if (req_start) begin
            state_q <= REQ_READ;
          end
        end
        UPD_READ: begin
          state_q <= UPD_MERGE;
        end
        UPD_MERGE: begin
          state_q <= UPD_WRITE;
        end
        REQ_READ: begin
          state_q <= REQ_ANSWER;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (upd_start) begin
      op_slot_q <= queue_slot_q[0];
    end else if (req_start) begin
      op_slot_q <= req_slot;
      op_tag_q <= req_tag;
    end
  end

  // Drive the bank pins from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= 2'b00;
      bank_we_q <= 1'b0;
    end else if (upd_start) begin
      bank_ce_q <= {queue_slot_q[0][1], ~queue_slot_q[0][1]};
      bank_we_q <= 1'b0;
    end else if (req_start) begin
      bank_ce_q <= {req_slot[1], ~req_slot[1]};
      bank_we_q <= 1'b0;
    end else if (state_q == UPD_MERGE) begin
      bank_ce_q <= {op_slot_q[1], ~op_slot_q[1]};
      bank_we_q <= 1'b1;
    end else begin
      bank_ce_q <= 2'b00;
      bank_we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_start) begin
      bank_addr_q <= queue_point_q[0];
    end else if (req_start) begin
      bank_addr_q <= req_point;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_128x64 u_sram (
      .clk   (clk),
      .read  (bank_ce_q[b] & ~bank_we_q),
      .write (bank_ce_q[b] & bank_we_q),
      .addr  (bank_addr_q),
      .wdata (bank_wdata_q),
      .rdata (bank_rdata[b])
    );
  end

  assign old_word = op_slot_q[1] ? bank_rdata[1] : bank_rdata[0];

  // Replace one half of the word read back
  always_ff @(posedge clk) begin
    if (state_q == UPD_MERGE) begin
      bank_wdata_q <= op_slot_q[0] ? {queue_result_q[0], old_word[31:0]} : {old_word[63:32], queue_result_q[0]};
    end
  end

  // Answer the request
  assign ack = state_q == REQ_ANSWER;
  assign ack_tag = op_tag_q;
  assign ack_data = op_slot_q[0] ? old_word[63:32] : old_word[31:0];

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

  // Results come at most two per window, far apart from the next pair
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(upd_valid && queue_valid_q[1] && !queue_pop))
        else $error("history: update queue overflow");
    end
  end

endmodule
