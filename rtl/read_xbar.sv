// Lane to read-port crossbar

module read_xbar (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    ln_req_valid,
  input  logic [31:0]   ln_req_bank,
  input  logic [63:0]   ln_req_addr,
  output logic [7:0]    ln_req_credit,

  output logic [7:0]    rp_valid,
  output logic [15:0]   rp_bank,
  output logic [63:0]   rp_addr,
  input  logic [1023:0] rp_data,

  output logic [7:0]    ln_rsp_valid,
  output logic [1023:0] ln_rsp_data
);

  localparam int LANES = 8;
  localparam int PORTS = 8;
  localparam int DEPTH = 4;
  // Read-port register to read-port data, inside the partition
  localparam int RETURN_STAGES = 5;

  // Request queues, head in slot 0
  logic [DEPTH-1:0]  queue_valid_q [LANES];
  logic [2:0]        queue_port_q  [LANES][DEPTH];
  logic [1:0]        queue_bank_q  [LANES][DEPTH];
  logic [7:0]        queue_addr_q  [LANES][DEPTH];

  // Arbitration
  logic [LANES-1:0]  request  [PORTS];
  logic [LANES-1:0]  masked   [PORTS];
  logic [LANES-1:0]  grant    [PORTS];
  logic [LANES-1:0]  priority_q [PORTS];
  logic [LANES-1:0]  pop;
  logic [LANES-1:0]  credit_q;

  // Grant and route registers
  logic [PORTS-1:0]  rp_valid_q;
  logic [1:0]        rp_bank_q  [PORTS];
  logic [7:0]        rp_addr_q  [PORTS];
  logic [2:0]        grant_lane_q [PORTS];

  // Return path
  logic [PORTS-1:0]  return_valid_q [RETURN_STAGES];
  logic [2:0]        return_lane_q  [RETURN_STAGES][PORTS];
  logic [127:0]      data_in_q      [PORTS];
  logic [LANES-1:0]  data_select_q  [PORTS];
  logic [LANES-1:0]  out_valid_q;
  logic [127:0]      out_data_q     [LANES];

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [LANES-1:0] above_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      above[i] = above[i-1] | bits[i-1];
    end
    return above;
  endfunction

  // Present the queue heads to their read ports
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        request[k][i] = queue_valid_q[i][0] & (queue_port_q[i][0] == k[2:0]);
      end
    end
  end

  // Grant round robin, starting after the last lane served
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      masked[k] = request[k] & priority_q[k];
      if (masked[k] != '0) begin
        grant[k] = lowest_one(masked[k]);
      end else begin
        grant[k] = lowest_one(request[k]);
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int k = 0; k < PORTS; k++) begin
      pop = pop | grant[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        priority_q[k] <= '0;
      end else if (request[k] != '0) begin
        priority_q[k] <= above_one(grant[k]);
      end
    end
  end

  // Shift out the granted head and append the new request
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [DEPTH-1:0] shifted;
      logic [DEPTH-1:0] push;
      shifted = pop[i] ? {1'b0, queue_valid_q[i][DEPTH-1:1]} : queue_valid_q[i];
      push[0] = ln_req_valid[i] & ~shifted[0];
      for (int e = 1; e < DEPTH; e++) begin
        push[e] = ln_req_valid[i] & ~shifted[e] & shifted[e-1];
      end
      if (!rst_n) begin
        queue_valid_q[i] <= '0;
      end else begin
        queue_valid_q[i] <= shifted | push;
      end
      for (int e = 0; e < DEPTH-1; e++) begin
        if (push[e]) begin
          queue_port_q[i][e] <= {ln_req_bank[4*i+3 -: 2], ln_req_bank[4*i]};
          queue_bank_q[i][e] <= ln_req_bank[4*i +: 2];
          queue_addr_q[i][e] <= ln_req_addr[8*i +: 8];
        end else if (pop[i]) begin
          queue_port_q[i][e] <= queue_port_q[i][e+1];
          queue_bank_q[i][e] <= queue_bank_q[i][e+1];
          queue_addr_q[i][e] <= queue_addr_q[i][e+1];
        end
      end
      if (push[DEPTH-1]) begin
        queue_port_q[i][DEPTH-1] <= {ln_req_bank[4*i+3 -: 2], ln_req_bank[4*i]};
        queue_bank_q[i][DEPTH-1] <= ln_req_bank[4*i +: 2];
        queue_addr_q[i][DEPTH-1] <= ln_req_addr[8*i +: 8];
      end
    end
  end

  // Return a credit for every request that leaves its queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  // Route the granted head to its read port
  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        rp_valid_q[k] <= 1'b0;
        rp_bank_q[k] <= '0;
        rp_addr_q[k] <= '0;
        grant_lane_q[k] <= '0;
      end else begin
        rp_valid_q[k] <= request[k] != '0;
        if (request[k] != '0) begin
          logic [1:0] bank;
          logic [7:0] addr;
          logic [2:0] lane;
          bank = '0;
          addr = '0;
          lane = '0;
          for (int i = 0; i < LANES; i++) begin
            bank = bank | ({2{grant[k][i]}} & queue_bank_q[i][0]);
            addr = addr | ({8{grant[k][i]}} & queue_addr_q[i][0]);
            lane = lane | ({3{grant[k][i]}} & i[2:0]);
          end
          rp_bank_q[k] <= bank;
          rp_addr_q[k] <= addr;
          grant_lane_q[k] <= lane;
        end
      end
    end
  end

  // Remember the granted lane until its data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        return_valid_q[s] <= '0;
      end
    end else begin
      return_valid_q[0] <= rp_valid_q;
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_valid_q[s] <= return_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      return_lane_q[0][k] <= grant_lane_q[k];
      for (int s = 1; s < RETURN_STAGES; s++) begin
        return_lane_q[s][k] <= return_lane_q[s-1][k];
      end
    end
  end

  // Register the read data with its lane
  // The data register loads every cycle without an enable. The partition holds rp_data
  // between reads, so this costs no toggles and saves a multiplexer per bit.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (!rst_n) begin
        data_select_q[k] <= '0;
      end else begin
        for (int i = 0; i < LANES; i++) begin
          data_select_q[k][i] <= return_valid_q[RETURN_STAGES-1][k] & (return_lane_q[RETURN_STAGES-1][k] == i[2:0]);
        end
      end
      data_in_q[k] <= rp_data[128*k +: 128];
    end
  end

  // Send the data to the lane
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic         hit;
      logic [127:0] data;
      hit = 1'b0;
      data = '0;
      for (int k = 0; k < PORTS; k++) begin
        hit = hit | data_select_q[k][i];
        data = data | ({128{data_select_q[k][i]}} & data_in_q[k]);
      end
      if (!rst_n) begin
        out_valid_q[i] <= 1'b0;
      end else begin
        out_valid_q[i] <= hit;
      end
      if (hit) begin
        out_data_q[i] <= data;
      end
    end
  end

  // Drive the outputs
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      rp_bank[2*k +: 2] = rp_bank_q[k];
      rp_addr[8*k +: 8] = rp_addr_q[k];
    end
    for (int i = 0; i < LANES; i++) begin
      ln_rsp_data[128*i +: 128] = out_data_q[i];
    end
  end

  assign ln_req_credit = credit_q;
  assign rp_valid = rp_valid_q;
  assign ln_rsp_valid = out_valid_q;

endmodule
