// Lens target filter

module kalman (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               zone_valid,
  input  logic               zone_slot,
  input  logic signed [40:0] zone_num,
  input  logic [24:0]        zone_den,
  output logic               zone_ready,

  input  logic [383:0]       act_kf,

  output logic [31:0]        lens_target,
  output logic               lens_valid,
  input  logic               lens_ready,

  output logic [31:0]        lens_last,
  output logic [31:0]        zone_last,
  output logic               ev_no_meas,
  output logic               ev_lens_drop
);

  // Operation kinds
  localparam logic [2:0] K_ALU   = 3'd0;
  localparam logic [2:0] K_MUL   = 3'd1;
  localparam logic [2:0] K_DIV   = 3'd2;
  localparam logic [2:0] K_JUMP  = 3'd3;
  localparam logic [2:0] K_WAITM = 3'd4;
  localparam logic [2:0] K_END   = 3'd5;

  // Adder modes, and jump conditions in the same field
  localparam logic [1:0] M_ADD  = 2'd0;
  localparam logic [1:0] M_HALF = 2'd1;
  localparam logic [1:0] M_SUB  = 2'd2;
  localparam logic [1:0] M_INIT = 2'd3;
  localparam logic [1:0] C_NOMEAS = 2'd0;
  localparam logic [1:0] C_NOINIT = 2'd1;
  localparam logic [1:0] C_NOTPOS = 2'd2;

  // Registers
  localparam logic [3:0] R_X0  = 4'd0;
  localparam logic [3:0] R_X1  = 4'd1;
  localparam logic [3:0] R_X2  = 4'd2;
  localparam logic [3:0] R_P00 = 4'd3;
  localparam logic [3:0] R_P01 = 4'd4;
  localparam logic [3:0] R_P02 = 4'd5;
  localparam logic [3:0] R_P11 = 4'd6;
  localparam logic [3:0] R_P12 = 4'd7;
  localparam logic [3:0] R_P22 = 4'd8;
  localparam logic [3:0] R_T   = 4'd9;
  localparam logic [3:0] R_T0  = 4'd10;
  localparam logic [3:0] R_T1  = 4'd11;
  localparam logic [3:0] R_T2  = 4'd12;
  localparam logic [3:0] R_T3  = 4'd13;

  // Operand sources beyond the registers
  localparam logic [4:0] S_X0   = 5'd0;
  localparam logic [4:0] S_X1   = 5'd1;
  localparam logic [4:0] S_X2   = 5'd2;
  localparam logic [4:0] S_P00  = 5'd3;
  localparam logic [4:0] S_P01  = 5'd4;
  localparam logic [4:0] S_P02  = 5'd5;
  localparam logic [4:0] S_P11  = 5'd6;
  localparam logic [4:0] S_P12  = 5'd7;
  localparam logic [4:0] S_P22  = 5'd8;
  localparam logic [4:0] S_T    = 5'd9;
  localparam logic [4:0] S_T0   = 5'd10;
  localparam logic [4:0] S_T1   = 5'd11;
  localparam logic [4:0] S_T2   = 5'd12;
  localparam logic [4:0] S_T3   = 5'd13;
  localparam logic [4:0] S_GAIN = 5'd16;
  localparam logic [4:0] S_Q0   = 5'd17;
  localparam logic [4:0] S_Q1   = 5'd18;
  localparam logic [4:0] S_Q2   = 5'd19;
  localparam logic [4:0] S_R    = 5'd20;
  localparam logic [4:0] S_P0   = 5'd21;
  localparam logic [4:0] S_ZERO = 5'd22;
  localparam logic [4:0] S_M8   = 5'd23;

  localparam logic [5:0] PC_TARGET  = 6'd39;
  localparam logic [5:0] PC_END     = 6'd41;
  localparam logic [5:0] PC_FIRST   = 6'd42;

  // A program word holds kind, destination, sources a, b and c, mode and jump
  // target. A multiply or divide takes a and b, then writes c plus or minus
  // its result.
  function automatic logic [29:0] program_word(input logic [5:0] pc);
    case (pc)
      6'd0:  program_word = {K_WAITM, R_T0,  S_ZERO, S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd1:  program_word = {K_JUMP,  R_T0,  S_ZERO, S_ZERO, S_ZERO, C_NOMEAS, 6'd3};
      6'd2:  program_word = {K_MUL,   R_T3,  S_GAIN, S_M8,   S_T,    M_ADD,    6'd0};
      6'd3:  program_word = {K_JUMP,  R_T0,  S_ZERO, S_ZERO, S_ZERO, C_NOINIT, PC_FIRST};
      6'd4:  program_word = {K_ALU,   R_T0,  S_P00,  S_P01,  S_ZERO, M_ADD,    6'd0};
      6'd5:  program_word = {K_ALU,   R_T0,  S_T0,   S_P02,  S_ZERO, M_HALF,   6'd0};
      6'd6:  program_word = {K_ALU,   R_T1,  S_P01,  S_P11,  S_ZERO, M_ADD,    6'd0};
      6'd7:  program_word = {K_ALU,   R_T1,  S_T1,   S_P12,  S_ZERO, M_HALF,   6'd0};
      6'd8:  program_word = {K_ALU,   R_T2,  S_P02,  S_P12,  S_ZERO, M_ADD,    6'd0};
      6'd9:  program_word = {K_ALU,   R_T2,  S_T2,   S_P22,  S_ZERO, M_HALF,   6'd0};
      6'd10: program_word = {K_ALU,   R_P11, S_P11,  S_P12,  S_ZERO, M_ADD,    6'd0};
      6'd11: program_word = {K_ALU,   R_P12, S_P12,  S_P22,  S_ZERO, M_ADD,    6'd0};
      6'd12: program_word = {K_ALU,   R_P11, S_P11,  S_P12,  S_ZERO, M_ADD,    6'd0};
      6'd13: program_word = {K_ALU,   R_P11, S_P11,  S_Q1,   S_ZERO, M_ADD,    6'd0};
      6'd14: program_word = {K_ALU,   R_P22, S_P22,  S_Q2,   S_ZERO, M_ADD,    6'd0};
      6'd15: program_word = {K_ALU,   R_P00, S_T0,   S_T1,   S_ZERO, M_ADD,    6'd0};
      6'd16: program_word = {K_ALU,   R_P00, S_P00,  S_T2,   S_ZERO, M_HALF,   6'd0};
      6'd17: program_word = {K_ALU,   R_P00, S_P00,  S_Q0,   S_ZERO, M_ADD,    6'd0};
      6'd18: program_word = {K_ALU,   R_P01, S_T1,   S_T2,   S_ZERO, M_ADD,    6'd0};
      6'd19: program_word = {K_ALU,   R_P02, S_T2,   S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd20: program_word = {K_ALU,   R_X0,  S_X0,   S_X1,   S_ZERO, M_ADD,    6'd0};
      6'd21: program_word = {K_ALU,   R_X0,  S_X0,   S_X2,   S_ZERO, M_HALF,   6'd0};
      6'd22: program_word = {K_ALU,   R_X1,  S_X1,   S_X2,   S_ZERO, M_ADD,    6'd0};
      6'd23: program_word = {K_JUMP,  R_T0,  S_ZERO, S_ZERO, S_ZERO, C_NOMEAS, PC_TARGET};
      6'd24: program_word = {K_ALU,   R_T1,  S_P00,  S_R,    S_ZERO, M_ADD,    6'd0};
      6'd25: program_word = {K_JUMP,  R_T0,  S_ZERO, S_ZERO, S_ZERO, C_NOTPOS, PC_TARGET};
      6'd26: program_word = {K_ALU,   R_T2,  S_T3,   S_X0,   S_ZERO, M_SUB,    6'd0};
      6'd27: program_word = {K_DIV,   R_T0,  S_P00,  S_T1,   S_ZERO, M_ADD,    6'd0};
      6'd28: program_word = {K_DIV,   R_T3,  S_P01,  S_T1,   S_ZERO, M_ADD,    6'd0};
      6'd29: program_word = {K_DIV,   R_T1,  S_P02,  S_T1,   S_ZERO, M_ADD,    6'd0};
      6'd30: program_word = {K_MUL,   R_X0,  S_T0,   S_T2,   S_X0,   M_ADD,    6'd0};
      6'd31: program_word = {K_MUL,   R_X1,  S_T3,   S_T2,   S_X1,   M_ADD,    6'd0};
      6'd32: program_word = {K_MUL,   R_X2,  S_T1,   S_T2,   S_X2,   M_ADD,    6'd0};
      6'd33: program_word = {K_MUL,   R_P22, S_T1,   S_P02,  S_P22,  M_SUB,    6'd0};
      6'd34: program_word = {K_MUL,   R_P12, S_T3,   S_P02,  S_P12,  M_SUB,    6'd0};
      6'd35: program_word = {K_MUL,   R_P02, S_T0,   S_P02,  S_P02,  M_SUB,    6'd0};
      6'd36: program_word = {K_MUL,   R_P11, S_T3,   S_P01,  S_P11,  M_SUB,    6'd0};
      6'd37: program_word = {K_MUL,   R_P01, S_T0,   S_P01,  S_P01,  M_SUB,    6'd0};
      6'd38: program_word = {K_MUL,   R_P00, S_T0,   S_P00,  S_P00,  M_SUB,    6'd0};
      6'd39: program_word = {K_ALU,   R_T,   S_X0,   S_X1,   S_ZERO, M_ADD,    6'd0};
      6'd40: program_word = {K_ALU,   R_T,   S_T,    S_X2,   S_ZERO, M_HALF,   6'd0};
      6'd41: program_word = {K_END,   R_T0,  S_ZERO, S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd42: program_word = {K_JUMP,  R_T0,  S_ZERO, S_ZERO, S_ZERO, C_NOMEAS, PC_END};
      6'd43: program_word = {K_ALU,   R_X0,  S_T3,   S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd44: program_word = {K_ALU,   R_P00, S_P0,   S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd45: program_word = {K_ALU,   R_P11, S_P0,   S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd46: program_word = {K_ALU,   R_P22, S_P0,   S_ZERO, S_ZERO, M_ADD,    6'd0};
      6'd47: program_word = {K_ALU,   R_T,   S_T3,   S_ZERO, S_ZERO, M_INIT,   6'd0};
      default: program_word = {K_END, R_T0,  S_ZERO, S_ZERO, S_ZERO, M_ADD,    6'd0};
    endcase
  endfunction

  logic        run_q;
  logic [5:0]  pc_q;
  logic [29:0] op_q;
  logic        started_q;
  logic        meas_q;
  logic        init_q;
  logic        slot_q;
  logic [15:0] zone_m_q;
  logic        accept;

  logic [2:0]  op_kind;
  logic [3:0]  op_dst;
  logic [4:0]  op_a;
  logic [4:0]  op_b;
  logic [4:0]  op_c;
  logic [1:0]  op_mode;
  logic [5:0]  op_target;

  assign op_kind   = op_q[29:27];
  assign op_dst    = op_q[26:23];
  assign op_a      = op_q[22:18];
  assign op_b      = op_q[17:13];
  assign op_c      = op_q[12:8];
  assign op_mode   = op_q[7:6];
  assign op_target = op_q[5:0];

  assign accept     = zone_valid && !run_q;
  assign zone_ready = !run_q;

  // Select the settings of the frame being filtered
  logic [191:0] settings;

  assign settings = act_kf[192*slot_q +: 192];

  // Read the two operand ports
  logic [13:0][31:0] regs_q;
  logic [31:0] product_q;
  logic [31:0] quotient_q;
  logic [23:0] select_a_q;
  logic [23:0] select_b_q;
  logic        half_q;
  logic        subtract_q;
  logic        kind_mul_q;
  logic        kind_div_q;
  logic        add_operand_q;
  logic [31:0] port_a;
  logic [31:0] port_b;

  // The selects are decoded one cycle early and held in flip-flops beside
  // op_q, because a decode from op_q into the 32-bit muxes misses timing.
  function automatic logic [23:0] source_hot(input logic [4:0] select);
    source_hot = 24'b1 << select;
  endfunction

  always_comb begin
    port_a = 32'b0;
    port_b = 32'b0;
    for (int index = 0; index < 14; index++) begin
      port_a = port_a | ({32{select_a_q[index]}} & regs_q[index]);
      port_b = port_b | ({32{select_b_q[index]}} & regs_q[index]);
    end
    port_a = port_a | ({32{select_a_q[S_GAIN]}} & settings[31:0]);
    port_a = port_a | ({32{select_a_q[S_P0]}} & settings[191:160]);
    port_b = port_b | ({32{select_b_q[S_Q0]}} & settings[63:32]);
    port_b = port_b | ({32{select_b_q[S_Q1]}} & settings[95:64]);
    port_b = port_b | ({32{select_b_q[S_Q2]}} & settings[127:96]);
    port_b = port_b | ({32{select_b_q[S_R]}} & settings[159:128]);
    port_b = port_b | ({32{select_b_q[S_M8]}} & {{8{zone_m_q[15]}}, zone_m_q, 8'b0});
  end

  // Register the operands, so an add takes a read and an execute cycle. A
  // multiply or divide reads its addend c while it waits for the result.
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;

  always_ff @(posedge clk) begin
    operand_a_q <= port_a;
    operand_b_q <= half_q ? {port_b[31], port_b[31:1]} : port_b;
  end

  // Add or subtract with saturation
  logic [31:0]        addend;
  logic signed [33:0] sum_wide;
  logic [31:0]        sum;

  assign addend   = ({32{kind_mul_q}} & product_q) | ({32{kind_div_q}} & quotient_q) | ({32{add_operand_q}} & operand_b_q);
  assign sum_wide = subtract_q ? $signed({{2{operand_a_q[31]}}, operand_a_q}) - $signed({{2{addend[31]}}, addend})
                                       : $signed({{2{operand_a_q[31]}}, operand_a_q}) + $signed({{2{addend[31]}}, addend});

  // Clip when the top three bits disagree, to the sign of the wide sum
  always_comb begin
    if (sum_wide[33:31] == 3'b000 || sum_wide[33:31] == 3'b111) begin
      sum = sum_wide[31:0];
    end else begin
      sum = sum_wide[33] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  // Multiply in four passes of eight bits of b
  logic               multiply_run_q;
  logic [1:0]         multiply_pass_q;
  logic signed [31:0] multiply_x_q;
  logic [31:0]        multiply_y_q;
  logic signed [40:0] partial_q;
  logic [1:0]         partial_pass_q;
  logic               partial_valid_q;
  logic signed [63:0] total_q;
  logic               total_valid_q;
  logic               product_valid_q;
  logic signed [8:0]  chunk;
  logic signed [63:0] total_next;
  logic               multiply_start;

  assign multiply_start = run_q && kind_mul_q && !started_q;
  assign chunk          = {multiply_pass_q == 2'd3 && multiply_y_q[31], multiply_y_q[8*multiply_pass_q +: 8]};
  assign total_next     = ((partial_pass_q == 2'd0) ? 64'sd0 : total_q) + ({{23{partial_q[40]}}, partial_q} <<< (8*partial_pass_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_run_q  <= 1'b0;
      partial_valid_q <= 1'b0;
      total_valid_q   <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      multiply_run_q  <= multiply_start || (multiply_run_q && multiply_pass_q != 2'd3);
      partial_valid_q <= multiply_run_q;
      total_valid_q   <= partial_valid_q && partial_pass_q == 2'd3;
      product_valid_q <= total_valid_q;
    end
    if (multiply_start) begin
      multiply_x_q    <= port_a;
      multiply_y_q    <= port_b;
      multiply_pass_q <= 2'd0;
    end else if (multiply_run_q) begin
      multiply_pass_q <= multiply_pass_q + 2'd1;
    end
    partial_q      <= multiply_x_q * chunk;
    partial_pass_q <= multiply_pass_q;
    if (partial_valid_q) begin
      total_q <= total_next;
    end
    if (total_valid_q) begin
      if (total_q[63:47] == {17{total_q[63]}}) begin
        product_q <= total_q[47:16];
      end else begin
        product_q <= total_q[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end
    end
  end

  // Divide one quotient bit a cycle, for M = N / D or (a * 65536) / b
  logic        divide_setup_q;
  logic        divide_run_q;
  logic        divide_finish_q;
  logic        quotient_valid_q;
  logic [4:0]  divide_count_q;
  logic [31:0] remainder_q;
  logic [30:0] bits_q;
  logic [31:0] divisor_q;
  logic        negative_q;
  logic        overflow_q;
  logic        divide_start;
  logic        divide_zone;
  logic [31:0] dividend_size;
  logic [31:0] divisor_size;
  logic [40:0] num_size;
  logic [32:0] shifted;
  logic        fits;

  assign divide_zone   = accept && zone_den != 25'd0;
  assign divide_start  = run_q && kind_div_q && !started_q;
  assign dividend_size = port_a[31] ? -port_a : port_a;
  assign divisor_size  = port_b[31] ? -port_b : port_b;
  assign num_size      = zone_num[40] ? -zone_num : zone_num;
  assign shifted       = {remainder_q, bits_q[30]};
  assign fits          = shifted >= {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_setup_q   <= 1'b0;
      divide_run_q     <= 1'b0;
      divide_finish_q  <= 1'b0;
      quotient_valid_q <= 1'b0;
    end else begin
      divide_setup_q   <= divide_zone || divide_start;
      divide_run_q     <= divide_setup_q || (divide_run_q && divide_count_q != 5'd0);
      divide_finish_q  <= divide_run_q && divide_count_q == 5'd0;
      quotient_valid_q <= divide_finish_q;
    end

    if (divide_zone) begin
      remainder_q    <= {7'b0, num_size[40:16]};
      bits_q         <= {num_size[15:0], 15'b0};
      divisor_q      <= {7'b0, zone_den};
      negative_q     <= zone_num[40];
      divide_count_q <= 5'd15;
    end else if (divide_start) begin
      remainder_q    <= {15'b0, dividend_size[31:15]};
      bits_q         <= {dividend_size[14:0], 16'b0};
      divisor_q      <= divisor_size;
      negative_q     <= port_a[31] ^ port_b[31];
      divide_count_q <= 5'd30;
    end else if (divide_run_q) begin
      remainder_q    <= fits ? 32'(shifted - {1'b0, divisor_q}) : shifted[31:0];
      bits_q         <= {bits_q[29:0], fits};
      divide_count_q <= divide_count_q - 5'd1;
    end

    if (divide_setup_q) begin
      overflow_q <= remainder_q >= divisor_q;
    end

    if (divide_finish_q) begin
      if (overflow_q) begin
        quotient_q <= negative_q ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else if (negative_q) begin
        quotient_q <= -{1'b0, bits_q};
      end else begin
        quotient_q <= {1'b0, bits_q};
      end
    end
  end

  // Step the program
  logic done;
  logic jump;
  logic write;
  logic [5:0] pc_next;

  always_comb begin
    case (op_kind)
      K_ALU:   done = started_q;
      K_JUMP:  done = 1'b1;
      K_WAITM: done = !meas_q || quotient_valid_q;
      K_MUL:   done = started_q && product_valid_q;
      K_DIV:   done = started_q && quotient_valid_q;
      default: done = 1'b0;
    endcase
    case (op_mode)
      C_NOMEAS: jump = !meas_q;
      C_NOINIT: jump = !init_q;
      C_NOTPOS: jump = regs_q[R_T1][31] || regs_q[R_T1] == 32'b0;
      default:  jump = 1'b0;
    endcase
    jump    = jump && op_kind == K_JUMP;
    write   = run_q && done && (op_kind == K_ALU || op_kind == K_MUL || op_kind == K_DIV);
    pc_next = jump ? op_target : pc_q + 6'd1;
  end

  // Pick the next word and whether it has started
  logic [29:0] op_next;
  logic        started_next;

  always_comb begin
    op_next      = op_q;
    started_next = started_q;
    if (accept) begin
      op_next      = program_word(6'd0);
      started_next = 1'b0;
    end else if (run_q && op_kind != K_END) begin
      started_next = !done && (op_kind == K_ALU || op_kind == K_MUL || op_kind == K_DIV);
      if (done) begin
        op_next = program_word(pc_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      started_q <= 1'b0;
    end else begin
      started_q <= started_next;
      if (accept) begin
        run_q <= 1'b1;
      end else if (run_q && op_kind == K_END) begin
        run_q <= 1'b0;
      end
    end

    if (accept) begin
      pc_q <= 6'd0;
    end else if (run_q && done) begin
      pc_q <= pc_next;
    end
  end

  // Decode the next word's selects
  always_ff @(posedge clk) begin
    op_q          <= op_next;
    select_b_q    <= source_hot(op_next[17:13]);
    half_q        <= op_next[7:6] == M_HALF;
    subtract_q    <= op_next[7:6] == M_SUB;
    kind_mul_q    <= op_next[29:27] == K_MUL;
    kind_div_q    <= op_next[29:27] == K_DIV;
    add_operand_q <= op_next[29:27] != K_MUL && op_next[29:27] != K_DIV;
    if (started_next) begin
      select_a_q <= source_hot(op_c);
    end else begin
      select_a_q <= source_hot(op_next[22:18]);
    end
  end

  // Take the frame
  always_ff @(posedge clk) begin
    if (accept) begin
      meas_q   <= zone_den != 25'd0;
      slot_q   <= zone_slot;
      zone_m_q <= 16'b0;
    end else if (run_q && op_kind == K_WAITM && meas_q && quotient_valid_q) begin
      zone_m_q <= quotient_q[15:0];
    end else if (run_q && jump && op_mode == C_NOTPOS) begin
      meas_q   <= 1'b0;
    end
  end

  // Write the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 10; index++) begin
        regs_q[index] <= 32'b0;
      end
      init_q <= 1'b0;
    end else if (write) begin
      regs_q[op_dst] <= sum;
      if (op_mode == M_INIT && op_kind == K_ALU) begin
        init_q <= 1'b1;
      end
    end
  end

  // Offer the target, and drop a new one while the last is still offered
  logic [31:0] lens_target_q;
  logic        lens_valid_q;
  logic [31:0] lens_last_q;
  logic [31:0] zone_last_q;
  logic        no_meas_q;
  logic        lens_drop_q;
  logic        finish;
  logic        drop;

  assign finish = run_q && op_kind == K_END;
  assign drop   = finish && lens_valid_q && !lens_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lens_valid_q <= 1'b0;
      lens_last_q  <= 32'b0;
      zone_last_q  <= 32'b0;
      no_meas_q    <= 1'b0;
      lens_drop_q  <= 1'b0;
    end else begin
      lens_valid_q <= (finish && !drop) || (lens_valid_q && !lens_ready);
      no_meas_q    <= finish && !meas_q;
      lens_drop_q  <= drop;
      if (finish) begin
        lens_last_q <= regs_q[R_T];
        zone_last_q <= {meas_q, 15'b0, zone_m_q};
      end
    end
    if (finish && !drop) begin
      lens_target_q <= regs_q[R_T];
    end
  end

  assign lens_target  = lens_target_q;
  assign lens_valid   = lens_valid_q;
  assign lens_last    = lens_last_q;
  assign zone_last    = zone_last_q;
  assign ev_no_meas   = no_meas_q;
  assign ev_lens_drop = lens_drop_q;

endmodule
