// Crossbar unit testbench
`timescale 1ns/1ps

module read_xbar_tb;

  localparam int LANES = 8;
  localparam int PORTS = 8;
  localparam int LATENCY = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Crossbar ports
  logic [7:0]    ln_req_valid;
  logic [31:0]   ln_req_bank;
  logic [63:0]   ln_req_addr;
  logic [7:0]    ln_req_credit;
  logic [7:0]    rp_valid;
  logic [15:0]   rp_bank;
  logic [63:0]   rp_addr;
  logic [1023:0] rp_data;
  logic [7:0]    ln_rsp_valid;
  logic [1023:0] ln_rsp_data;

  read_xbar dut (.*);

  // Strip bank contents, partition q, local bank, address
  logic [127:0] memory [4][4][256];

  // Lane side registers: request (0), port (1), response port (11), lane input (12)
  logic        req_valid_q [LANES];
  logic [3:0]  req_bank_q  [LANES];
  logic [7:0]  req_addr_q  [LANES];
  logic        port_valid_q [LANES];
  logic [3:0]  port_bank_q  [LANES];
  logic [7:0]  port_addr_q  [LANES];
  logic        credit_in_q [LANES];
  logic        rsp_valid_q [LANES];
  logic [127:0] rsp_data_q [LANES];

  // Partition side registers: read port (4), address (5), SRAM (6), bank read (7), port output (8)
  logic         stage_valid_q [4][PORTS];
  logic [127:0] stage_data_q  [4][PORTS];
  logic [127:0] port_data_q   [PORTS];

  // Lane model state
  int           credits [LANES];
  logic [127:0] expect_data [LANES][$];
  int           expect_cycle [LANES][$];
  int           issued [LANES];
  int           received [LANES];
  int           max_latency;
  int           min_latency;
  int           measured [LANES][8];
  int           errors;
  int           cycle;

  // Test drive, set between edges
  logic         issue_valid [LANES];
  logic [3:0]   issue_bank  [LANES];
  logic [7:0]   issue_addr  [LANES];

  // Flatten the lane ports
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ln_req_valid[i] = port_valid_q[i];
      ln_req_bank[4*i +: 4] = port_bank_q[i];
      ln_req_addr[8*i +: 8] = port_addr_q[i];
    end
    for (int k = 0; k < PORTS; k++) begin
      rp_data[128*k +: 128] = port_data_q[k];
    end
  end

  // Model the lanes and the partitions; nothing is judged before reset has acted
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        req_valid_q[i] <= 1'b0;
        port_valid_q[i] <= 1'b0;
        credit_in_q[i] <= 1'b0;
        rsp_valid_q[i] <= 1'b0;
      end
      for (int k = 0; k < PORTS; k++) begin
        for (int s = 0; s < 4; s++) begin
          stage_valid_q[s][k] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        // issue a request (cycle 0)
        if (rst_n && issue_valid[i]) begin
          if (credits[i] <= 0) begin
            $display("ERROR lane %0d issued without credit", i);
            errors++;
          end
          credits[i]--;
          issued[i]++;
          expect_data[i].push_back(memory[issue_bank[i][3:2]][issue_bank[i][1:0]][issue_addr[i]]);
          expect_cycle[i].push_back(cycle);
        end
        req_valid_q[i] <= rst_n & issue_valid[i];
        req_bank_q[i] <= issue_bank[i];
        req_addr_q[i] <= issue_addr[i];
        port_valid_q[i] <= req_valid_q[i];
        port_bank_q[i] <= req_bank_q[i];
        port_addr_q[i] <= req_addr_q[i];

        // take credits back
        credit_in_q[i] <= ln_req_credit[i];
        if (credit_in_q[i]) begin
          credits[i]++;
        end
        if (credits[i] > 4) begin
          $display("ERROR lane %0d holds %0d credits", i, credits[i]);
          errors++;
        end

        // receive data (cycle 12 register loads from the cycle 11 port register)
        rsp_valid_q[i] <= ln_rsp_valid[i];
        rsp_data_q[i] <= ln_rsp_data[128*i +: 128];
        if (rsp_valid_q[i]) begin
          if (expect_data[i].size() == 0) begin
            $display("ERROR lane %0d got data it did not ask for", i);
            errors++;
          end else begin
            int latency;
            logic [127:0] want;
            want = expect_data[i].pop_front();
            latency = cycle - expect_cycle[i].pop_front();
            if (rsp_data_q[i] !== want) begin
              $display("ERROR lane %0d data %h, expected %h", i, rsp_data_q[i], want);
              errors++;
            end
            if (latency > max_latency) begin
              max_latency = latency;
            end
            if (latency < min_latency) begin
              min_latency = latency;
            end
            received[i]++;
          end
        end
      end

      for (int k = 0; k < PORTS; k++) begin
        // read port register (4) and bank address register (5) carry the request
        stage_valid_q[0][k] <= rp_valid[k];
        if (rp_valid[k] && (rp_bank[2*k] !== k[0])) begin
          $display("ERROR port %0d got local bank %0d", k, rp_bank[2*k +: 2]);
          errors++;
        end
        stage_data_q[0][k] <= memory[k/2][rp_bank[2*k +: 2]][rp_addr[8*k +: 8]];
        for (int s = 1; s < 4; s++) begin
          stage_valid_q[s][k] <= stage_valid_q[s-1][k];
          stage_data_q[s][k] <= stage_data_q[s-1][k];
        end
        // port output register (8); noise when idle so a wrong capture shows
        if (stage_valid_q[3][k]) begin
          port_data_q[k] <= stage_data_q[3][k];
        end else begin
          port_data_q[k] <= {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  task automatic clear_issue();
    for (int i = 0; i < LANES; i++) begin
      issue_valid[i] = 1'b0;
      issue_bank[i] = '0;
      issue_addr[i] = '0;
    end
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      clear_issue();
    end
  endtask

  function automatic logic [3:0] set_bank(input int b, input int s);
    return {b[2:1], s[0], b[0]};
  endfunction

  // Check that every request came back
  task automatic check_drained(input string name);
    for (int i = 0; i < LANES; i++) begin
      if (expect_data[i].size() != 0) begin
        $display("ERROR %s: lane %0d still waits for %0d words", name, i, expect_data[i].size());
        errors++;
      end
      if (credits[i] != 4) begin
        $display("ERROR %s: lane %0d ends with %0d credits", name, i, credits[i]);
        errors++;
      end
    end
  endtask

  initial begin
    int total;
    int lane_latency;
    int fail_before;
    string line;

    errors = 0;
    cycle = 0;
    max_latency = 0;
    min_latency = 1000;
    for (int i = 0; i < LANES; i++) begin
      credits[i] = 4;
      issued[i] = 0;
      received[i] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 256; a++) begin
          memory[q][b][a] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
    clear_issue();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Latency of every lane to every set bank, one request at a time
    $display("read_xbar_tb: latency table, lane by set bank");
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 2; s++) begin
          max_latency = 0;
          min_latency = 1000;
          @(negedge clk);
          clear_issue();
          issue_valid[i] = 1'b1;
          issue_bank[i] = set_bank(b, s);
          issue_addr[i] = 8'($urandom);
          wait_idle(LATENCY + 4);
          if (received[i] != issued[i]) begin
            $display("ERROR lane %0d bank %0d set %0d: no data", i, b, s);
            errors++;
          end
          if (s == 0) begin
            measured[i][b] = max_latency;
          end
          if ((max_latency != LATENCY) || (min_latency != LATENCY)) begin
            $display("ERROR lane %0d bank %0d set %0d: latency %0d", i, b, s, max_latency);
            errors++;
          end
        end
      end
    end
    $display("        bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7");
    for (int i = 0; i < LANES; i++) begin
      line = $sformatf("lane%0d ", i);
      for (int b = 0; b < 8; b++) begin
        line = {line, $sformatf("%6d", measured[i][b])};
      end
      $display("%s", line);
    end
    check_drained("latency table");

    // Lockstep schedule: lane i reads set bank (i + f(j)) mod 8 every four cycles
    $display("read_xbar_tb: lockstep schedule, 512 steps");
    max_latency = 0;
    min_latency = 1000;
    for (int t = 0; t < 512; t++) begin
      int j;
      int f;
      j = t % 16;
      f = j - 4 + (j + 4) / 8 - 1;
      @(negedge clk);
      for (int i = 0; i < LANES; i++) begin
        issue_valid[i] = 1'b1;
        issue_bank[i] = set_bank((i + f + 16) % 8, (t / 128) % 2);
        issue_addr[i] = 8'(32 * ((t / 16) % 8) + t % 32);
      end
      wait_idle(3);
    end
    wait_idle(LATENCY + 4);
    check_drained("lockstep");
    $display("read_xbar_tb: lockstep latency %0d to %0d", min_latency, max_latency);
    if ((max_latency != LATENCY) || (min_latency != LATENCY)) begin
      $display("ERROR lockstep latency not fixed");
      errors++;
    end

    // Every lane hammers one read port
    $display("read_xbar_tb: all lanes on one read port");
    max_latency = 0;
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      for (int i = 0; i < LANES; i++) begin
        issue_valid[i] = (credits[i] > 0) && (n < 2900);
        issue_bank[i] = set_bank(5, n % 2);
        issue_addr[i] = 8'($urandom);
      end
    end
    wait_idle(60);
    check_drained("one port");
    $display("read_xbar_tb: one port worst latency %0d", max_latency);
    // Round robin serves each of eight lanes once in eight grants, four deep.
    if (max_latency > LATENCY + 8 * 4 + 4) begin
      $display("ERROR one port latency %0d shows starvation", max_latency);
      errors++;
    end

    // Random traffic with contention
    $display("read_xbar_tb: random traffic");
    max_latency = 0;
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      for (int i = 0; i < LANES; i++) begin
        issue_valid[i] = (credits[i] > 0) && ($urandom_range(99) < 60);
        issue_bank[i] = 4'($urandom);
        issue_addr[i] = 8'($urandom);
      end
    end
    wait_idle(80);
    check_drained("random");
    total = 0;
    for (int i = 0; i < LANES; i++) begin
      total += received[i];
      if (received[i] != issued[i]) begin
        $display("ERROR lane %0d issued %0d received %0d", i, issued[i], received[i]);
        errors++;
      end
    end
    $display("read_xbar_tb: %0d reads returned in order, worst latency %0d", total, max_latency);
    if (max_latency <= LATENCY) begin
      $display("ERROR random traffic never contended");
      errors++;
    end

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
