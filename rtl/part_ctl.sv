// Partition step and result control

module part_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_step,
  input  logic        ctl_rd_set,
  input  logic [3:0]  ctl_rd_row,
  input  logic [1:0]  ctl_rd_slot,
  input  logic        ctl_rd_void,
  output logic        step,
  output logic        rd_set,
  output logic [3:0]  rd_row,
  output logic [1:0]  rd_slot,
  output logic        rd_void,
  input  logic        found_valid,
  input  logic [6:0]  found_point,
  input  logic [15:0] found_defocus,
  input  logic [15:0] found_conf,
  input  logic [1:0]  found_slot,
  input  logic        found_void,
  output logic        res_valid,
  output logic [6:0]  res_point,
  output logic [15:0] res_defocus,
  output logic [15:0] res_conf,
  output logic        upd_valid,
  output logic [6:0]  upd_point,
  output logic [1:0]  upd_slot,
  output logic [31:0] upd_result
);

  logic        ctl_step_q;
  logic        ctl_rd_set_q;
  logic [3:0]  ctl_rd_row_q;
  logic [1:0]  ctl_rd_slot_q;
  logic        ctl_rd_void_q;

  logic        res_valid_q;
  logic [6:0]  res_point_q;
  logic [15:0] res_defocus_q;
  logic [15:0] res_conf_q;

  // Register the step at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_step_q <= 1'b0;
    end else begin
      ctl_step_q <= ctl_step;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_step) begin
      ctl_rd_set_q <= ctl_rd_set;
      ctl_rd_row_q <= ctl_rd_row;
      ctl_rd_slot_q <= ctl_rd_slot;
      ctl_rd_void_q <= ctl_rd_void;
    end
  end

  // Send the same step to every lane
  assign step = ctl_step_q;
  assign rd_set = ctl_rd_set_q;
  assign rd_row = ctl_rd_row_q;
  assign rd_slot = ctl_rd_slot_q;
  assign rd_void = ctl_rd_void_q;

  // Register every result at the port, void ones included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      res_point_q <= found_point;
      res_defocus_q <= found_defocus;
      res_conf_q <= found_conf;
    end
  end

  assign res_valid = res_valid_q;
  assign res_point = res_point_q;
  assign res_defocus = res_defocus_q;
  assign res_conf = res_conf_q;

  // Keep the results of rows that still count
  assign upd_valid = found_valid & ~found_void;
  assign upd_point = found_point;
  assign upd_slot = found_slot;
  assign upd_result = {found_conf, found_defocus};

endmodule
