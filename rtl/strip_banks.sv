// Strip banks and read ports

module strip_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic [1:0]   rp_valid,
  input  logic [3:0]   rp_bank,
  input  logic [15:0]  rp_addr,
  output logic [255:0] rp_data
);

  localparam int BANKS = 4;
  localparam int PORTS = 2;

  logic [BANKS-1:0] read_hit;
  logic [7:0]       read_addr [BANKS];

  logic             write_valid;
  logic [1:0]       write_bank;
  logic [7:0]       write_addr;
  logic [127:0]     write_data;
  logic             write_go;

  logic             queue_valid_q;
  logic [1:0]       queue_bank_q;
  logic [7:0]       queue_addr_q;
  logic [127:0]     queue_data_q;

  logic [BANKS-1:0] bank_re_q;
  logic [BANKS-1:0] bank_we_q;
  logic [7:0]       bank_addr_q [BANKS];
  logic [127:0]     bank_wdata_q;
  logic [127:0]     bank_rdata [BANKS];
  logic [BANKS-1:0] bank_read_q;
  logic [127:0]     bank_rd_q [BANKS];

  logic [PORTS-1:0] port_valid_q [3];
  logic [1:0]       port_bank_q [3][PORTS];
  logic [BANKS-1:0] port_select [PORTS];
  logic [127:0]     rp_data_q [PORTS];

  // Route each read port to its bank
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      read_hit[j] = 1'b0;
      read_addr[j] = rp_addr[7:0];
      for (int k = 0; k < PORTS; k++) begin
        if (rp_valid[k] && rp_bank[2*k +: 2] == 2'(j)) begin
          read_hit[j] = 1'b1;
          read_addr[j] = rp_addr[8*k +: 8];
        end
      end
    end
  end

  // Offer the queued write ahead of a new one
  always_comb begin
    write_valid = queue_valid_q | wr_valid;
    write_bank = queue_valid_q ? queue_bank_q : wr_bank;
    write_addr = queue_valid_q ? queue_addr_q : wr_addr;
    write_data = queue_valid_q ? queue_data_q : wr_data;
  end

  // Let a read keep its bank and hold the write back
  assign write_go = write_valid & ~read_hit[write_bank];

  // A queued write goes in the next cycle or the one after, because its bank is read at
  // most once in four cycles. Two words in four cycles then never meet a full entry, so
  // one entry behind the port register makes up the two-word queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= 1'b0;
    end else if (queue_valid_q) begin
      queue_valid_q <= ~write_go | wr_valid;
    end else begin
      queue_valid_q <= wr_valid & ~write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && queue_valid_q == write_go) begin
      queue_bank_q <= wr_bank;
      queue_addr_q <= wr_addr;
      queue_data_q <= wr_data;
    end
  end

  // Load the bank pins, enabling a macro only on an access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_re_q <= '0;
      bank_we_q <= '0;
    end else begin
      for (int j = 0; j < BANKS; j++) begin
        bank_re_q[j] <= read_hit[j];
        bank_we_q[j] <= write_go & (write_bank == 2'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      if (read_hit[j]) begin
        bank_addr_q[j] <= read_addr[j];
      end else if (write_go && write_bank == 2'(j)) begin
        bank_addr_q[j] <= write_addr;
      end
    end
    if (write_go) begin
      bank_wdata_q <= write_data;
    end
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (clk),
      .read  (bank_re_q[j]),
      .write (bank_we_q[j]),
      .addr  (bank_addr_q[j]),
      .wdata (bank_wdata_q),
      .rdata (bank_rdata[j])
    );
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

  // A strip bank has one port, so a read and a write in one cycle would lose the read.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int j = 0; j < BANKS; j++) begin
        assert (!(bank_re_q[j] && bank_we_q[j]))
          else $error("strip_banks: read and write of bank %0d in one cycle", j);
      end
    end
  end

  // Capture the read data one cycle after the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_re_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      if (bank_read_q[j]) begin
        bank_rd_q[j] <= bank_rdata[j];
      end
    end
  end

  // Carry each port's bank along with its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        port_valid_q[s] <= '0;
      end
    end else begin
      port_valid_q[0] <= rp_valid;
      port_valid_q[1] <= port_valid_q[0];
      port_valid_q[2] <= port_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      port_bank_q[0][k] <= rp_bank[2*k +: 2];
      port_bank_q[1][k] <= port_bank_q[0][k];
      port_bank_q[2][k] <= port_bank_q[1][k];
    end
  end

  // Select a bank for each port and register at the port
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      for (int j = 0; j < BANKS; j++) begin
        port_select[k][j] = port_bank_q[2][k] == 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (port_valid_q[2][k]) begin
        rp_data_q[k] <= ({128{port_select[k][0]}} & bank_rd_q[0])
                      | ({128{port_select[k][1]}} & bank_rd_q[1])
                      | ({128{port_select[k][2]}} & bank_rd_q[2])
                      | ({128{port_select[k][3]}} & bank_rd_q[3]);
      end
    end
  end

  assign rp_data = {rp_data_q[1], rp_data_q[0]};

  // Check the traffic the crossbar and writer promise
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(rp_valid[0] && rp_valid[1] && rp_bank[1:0] == rp_bank[3:2]))
        else $error("strip_banks: two reads of one bank in a cycle");
      assert (!(queue_valid_q && !write_go && wr_valid))
        else $error("strip_banks: write queue overflow");
    end
  end

endmodule
