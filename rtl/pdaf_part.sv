// Correlation partition

module pdaf_part #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 sync_rst_n,
  input  logic [1:0]           cfg_part_id,
  input  logic                 wr_valid,
  input  logic [1:0]           wr_bank,
  input  logic [7:0]           wr_addr,
  input  logic [127:0]         wr_data,
  input  logic [1:0]           rp_valid,
  input  logic [3:0]           rp_bank,
  input  logic [15:0]          rp_addr,
  output logic [255:0]         rp_data,
  output logic [LANES-1:0]     ln_req_valid,
  output logic [4*LANES-1:0]   ln_req_bank,
  output logic [8*LANES-1:0]   ln_req_addr,
  input  logic [LANES-1:0]     ln_req_credit,
  input  logic [LANES-1:0]     ln_rsp_valid,
  input  logic [128*LANES-1:0] ln_rsp_data,
  input  logic                 ctl_step,
  input  logic                 ctl_rd_set,
  input  logic [3:0]           ctl_rd_row,
  input  logic [1:0]           ctl_rd_slot,
  input  logic                 ctl_rd_void,
  output logic                 res_valid,
  output logic [6:0]           res_point,
  output logic [15:0]          res_defocus,
  output logic [15:0]          res_conf,
  input  logic                 hist_req,
  input  logic                 hist_tag,
  input  logic [6:0]           hist_point,
  input  logic [1:0]           hist_slot,
  output logic                 hist_ack,
  output logic                 hist_ack_tag,
  output logic [31:0]          hist_rdata,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  logic [1:0]           cfg_part_id_q;

  logic                 wr_valid_q;
  logic [1:0]           wr_bank_q;
  logic [7:0]           wr_addr_q;
  logic [127:0]         wr_data_q;

  logic [1:0]           rp_valid_q;
  logic [3:0]           rp_bank_q;
  logic [15:0]          rp_addr_q;

  logic [LANES-1:0]     ln_req_valid_q;
  logic [4*LANES-1:0]   ln_req_bank_q;
  logic [8*LANES-1:0]   ln_req_addr_q;
  logic [LANES-1:0]     ln_req_credit_q;
  logic [LANES-1:0]     ln_rsp_valid_q;
  logic [128*LANES-1:0] ln_rsp_data_q;

  logic                 hist_req_q;
  logic                 hist_tag_q;
  logic [6:0]           hist_point_q;
  logic [1:0]           hist_slot_q;
  logic                 hist_ack_q;
  logic                 hist_ack_tag_q;
  logic [31:0]          hist_rdata_q;

  logic                 step;
  logic                 rd_set;
  logic [3:0]           rd_row;
  logic [1:0]           rd_slot;
  logic                 rd_void;

  logic [LANES-1:0]     lane_req_valid;
  logic [4*LANES-1:0]   lane_req_bank;
  logic [8*LANES-1:0]   lane_req_addr;
  logic [LANES-1:0]     sums_valid;
  logic [768*LANES-1:0] sums;
  logic [7*LANES-1:0]   sums_point;
  logic [2*LANES-1:0]   sums_slot;
  logic [LANES-1:0]     sums_void;
  logic [LANES-1:0]     sums_take;

  logic                 found_valid;
  logic [6:0]           found_point;
  logic [15:0]          found_defocus;
  logic [15:0]          found_conf;
  logic [1:0]           found_slot;
  logic                 found_void;

  logic                 upd_valid;
  logic [6:0]           upd_point;
  logic [1:0]           upd_slot;
  logic [31:0]          upd_result;

  logic                 rst_port_q;
  logic                 rst_n_q;

  logic                 answer_valid;
  logic                 answer_tag;
  logic [31:0]          answer_data;

  // Register the reset at the port, then once more to drive the partition
  always_ff @(posedge core_clk) begin
    rst_port_q <= sync_rst_n;
    rst_n_q <= rst_port_q;
  end

  // Register the inputs at the port
  always_ff @(posedge core_clk) begin
    cfg_part_id_q <= cfg_part_id;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      wr_valid_q <= 1'b0;
      rp_valid_q <= 2'b00;
      ln_req_credit_q <= '0;
      ln_rsp_valid_q <= '0;
      hist_req_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      rp_valid_q <= rp_valid;
      ln_req_credit_q <= ln_req_credit;
      ln_rsp_valid_q <= ln_rsp_valid;
      hist_req_q <= hist_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      wr_bank_q <= wr_bank;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
    for (int k = 0; k < 2; k++) begin
      if (rp_valid[k]) begin
        rp_bank_q[2*k +: 2] <= rp_bank[2*k +: 2];
        rp_addr_q[8*k +: 8] <= rp_addr[8*k +: 8];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (ln_rsp_valid[l]) begin
        ln_rsp_data_q[128*l +: 128] <= ln_rsp_data[128*l +: 128];
      end
    end
    if (hist_req) begin
      hist_tag_q <= hist_tag;
      hist_point_q <= hist_point;
      hist_slot_q <= hist_slot;
    end
  end

  // Register the outputs at the port
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      ln_req_valid_q <= '0;
      hist_ack_q <= 1'b0;
    end else begin
      ln_req_valid_q <= lane_req_valid;
      hist_ack_q <= answer_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_req_valid[l]) begin
        ln_req_bank_q[4*l +: 4] <= lane_req_bank[4*l +: 4];
        ln_req_addr_q[8*l +: 8] <= lane_req_addr[8*l +: 8];
      end
    end
    if (answer_valid) begin
      hist_ack_tag_q <= answer_tag;
      hist_rdata_q <= answer_data;
    end
  end

  assign ln_req_valid = ln_req_valid_q;
  assign ln_req_bank = ln_req_bank_q;
  assign ln_req_addr = ln_req_addr_q;
  assign hist_ack = hist_ack_q;
  assign hist_ack_tag = hist_ack_tag_q;
  assign hist_rdata = hist_rdata_q;

  // Chains are stitched in the flow
  assign scan_out = 4'b0000;

  // Strip banks
  strip_banks u_strip_banks (
    .clk      (core_clk),
    .rst_n    (rst_n_q),
    .wr_valid (wr_valid_q),
    .wr_bank  (wr_bank_q),
    .wr_addr  (wr_addr_q),
    .wr_data  (wr_data_q),
    .rp_valid (rp_valid_q),
    .rp_bank  (rp_bank_q),
    .rp_addr  (rp_addr_q),
    .rp_data  (rp_data)
  );

  // Step and results
  part_ctl u_part_ctl (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .ctl_step      (ctl_step),
    .ctl_rd_set    (ctl_rd_set),
    .ctl_rd_row    (ctl_rd_row),
    .ctl_rd_slot   (ctl_rd_slot),
    .ctl_rd_void   (ctl_rd_void),
    .step          (step),
    .rd_set        (rd_set),
    .rd_row        (rd_row),
    .rd_slot       (rd_slot),
    .rd_void       (rd_void),
    .found_valid   (found_valid),
    .found_point   (found_point),
    .found_defocus (found_defocus),
    .found_conf    (found_conf),
    .found_slot    (found_slot),
    .found_void    (found_void),
    .res_valid     (res_valid),
    .res_point     (res_point),
    .res_defocus   (res_defocus),
    .res_conf      (res_conf),
    .upd_valid     (upd_valid),
    .upd_point     (upd_point),
    .upd_slot      (upd_slot),
    .upd_result    (upd_result)
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sad_lane #(
      .LANE (l)
    ) u_lane (
      .clk        (core_clk),
      .rst_n      (rst_n_q),
      .part_id    (cfg_part_id_q),
      .step       (step),
      .rd_set     (rd_set),
      .rd_row     (rd_row),
      .rd_slot    (rd_slot),
      .rd_void    (rd_void),
      .req_valid  (lane_req_valid[l]),
      .req_bank   (lane_req_bank[4*l +: 4]),
      .req_addr   (lane_req_addr[8*l +: 8]),
      .req_credit (ln_req_credit_q[l]),
      .rsp_valid  (ln_rsp_valid_q[l]),
      .rsp_data   (ln_rsp_data_q[128*l +: 128]),
      .sums_valid (sums_valid[l]),
      .sums       (sums[768*l +: 768]),
      .sums_point (sums_point[7*l +: 7]),
      .sums_slot  (sums_slot[2*l +: 2]),
      .sums_void  (sums_void[l]),
      .sums_take  (sums_take[l])
    );
  end

  // Minimum search
  min_search u_min_search (
    .clk         (core_clk),
    .rst_n       (rst_n_q),
    .sums_valid  (sums_valid),
    .sums        (sums),
    .sums_point  (sums_point),
    .sums_slot   (sums_slot),
    .sums_void   (sums_void),
    .sums_take   (sums_take),
    .res_valid   (found_valid),
    .res_point   (found_point),
    .res_defocus (found_defocus),
    .res_conf    (found_conf),
    .res_slot    (found_slot),
    .res_void    (found_void)
  );

  // History
  history u_history (
    .clk        (core_clk),
    .rst_n      (rst_n_q),
    .upd_valid  (upd_valid),
    .upd_point  (upd_point),
    .upd_slot   (upd_slot),
    .upd_result (upd_result),
    .req        (hist_req_q),
    .req_tag    (hist_tag_q),
    .req_point  (hist_point_q),
    .req_slot   (hist_slot_q),
    .ack        (answer_valid),
    .ack_tag    (answer_tag),
    .ack_data   (answer_data)
  );

endmodule
