// Lappet-PDAF top level

module pdaf_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [31:0]  lens_target,
  output logic         lens_valid,
  input  logic         lens_ready,

  output logic         axil_phase,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks and resets
  logic          axil_clk;
  logic          core_reset_n;
  logic          axil_reset_n;
  logic [3:0]    part_rst_n_q;
  logic [2:0]    part_follow_q;
  logic          spine_reset_n;

  // Strip bank writes and lane steps
  logic [3:0]    wr_valid;
  logic [7:0]    wr_bank;
  logic [31:0]   wr_addr;
  logic [511:0]  wr_data;
  logic [3:0]    ctl_step;
  logic [3:0]    ctl_rd_set;
  logic [15:0]   ctl_rd_row;
  logic [7:0]    ctl_rd_slot;
  logic [3:0]    ctl_rd_void;

  // Crossbar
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

  // Window results and history reads
  logic [3:0]    res_valid;
  logic [27:0]   res_point;
  logic [63:0]   res_defocus;
  logic [63:0]   res_conf;
  logic [3:0]    hist_req;
  logic          hist_tag;
  logic [6:0]    hist_point;
  logic [1:0]    hist_slot;
  logic [3:0]    hist_ack;
  logic [3:0]    hist_ack_tag;
  logic [127:0]  hist_rdata;

  // Frame events and settings
  logic          frame_start;
  logic [31:0]   frame_count;
  logic          ev_overrun;
  logic          ev_abandoned;
  logic          ev_line_err;
  logic          ev_no_meas;
  logic          ev_lens_drop;
  logic          row_start;
  logic [3:0]    row_idx;
  logic [1023:0] act_mask;
  logic [383:0]  act_kf;
  logic [31:0]   lens_last;
  logic [31:0]   zone_last;

  // Zone sum to filter
  logic               zone_valid;
  logic               zone_slot;
  logic signed [40:0] zone_num;
  logic [24:0]        zone_den;
  logic               zone_ready;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_axil_reset (
    .clk         (core_clk),
    .rst_async_n (axil_rst_n),
    .rst_n       (axil_reset_n)
  );

  // Drive each partition reset from its own register
  always_ff @(posedge core_clk) begin
    part_rst_n_q <= {4{core_reset_n}};
  end

  // Hold the spine in reset until the partitions leave it
  // The partitions see the reset three edges after the spine. A spine that
  // enters reset at once and leaves it with the partitions never accepts a
  // request, response or stream beat that a partition in reset would lose.
  // Every stage is taken, so a reset shorter than the lag leaves no gap.
  always_ff @(posedge core_clk) begin
    part_follow_q <= {part_follow_q[1:0], core_reset_n};
  end

  assign spine_reset_n = core_reset_n & (&part_follow_q);

  // Divide the register clock
  clk_div u_clk_div (
    .core_clk   (core_clk),
    .rst_n      (spine_reset_n),
    .scan_en    (scan_en),
    .axil_clk   (axil_clk),
    .axil_phase (axil_phase)
  );

  // Registers
  axil_regs u_axil_regs (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (spine_reset_n),
    .axil_rst_n     (axil_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .frame_start    (frame_start),
    .frame_count    (frame_count),
    .ev_overrun     (ev_overrun),
    .ev_abandoned   (ev_abandoned),
    .ev_line_err    (ev_line_err),
    .ev_no_meas     (ev_no_meas),
    .ev_lens_drop   (ev_lens_drop),
    .lens_last      (lens_last),
    .zone_last      (zone_last),
    .act_mask       (act_mask),
    .act_kf         (act_kf),
    .hist_req       (hist_req),
    .hist_tag       (hist_tag),
    .hist_point     (hist_point),
    .hist_slot      (hist_slot),
    .hist_ack       (hist_ack),
    .hist_ack_tag   (hist_ack_tag),
    .hist_rdata     (hist_rdata)
  );

  // Stream writer and lane steps
  line_writer u_line_writer (
    .clk           (core_clk),
    .rst_n         (spine_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ctl_step      (ctl_step),
    .ctl_rd_set    (ctl_rd_set),
    .ctl_rd_row    (ctl_rd_row),
    .ctl_rd_slot   (ctl_rd_slot),
    .ctl_rd_void   (ctl_rd_void),
    .frame_start   (frame_start),
    .frame_count   (frame_count),
    .ev_overrun    (ev_overrun),
    .ev_abandoned  (ev_abandoned),
    .ev_line_err   (ev_line_err),
    .row_start     (row_start),
    .row_idx       (row_idx),
    .row_frame     (),
    .frame_abandon (),
    .abandon_frame ()
  );

  // Read crossbar
  read_xbar u_read_xbar (
    .clk           (core_clk),
    .rst_n         (spine_reset_n),
    .ln_req_valid  (ln_req_valid),
    .ln_req_bank   (ln_req_bank),
    .ln_req_addr   (ln_req_addr),
    .ln_req_credit (ln_req_credit),
    .rp_valid      (rp_valid),
    .rp_bank       (rp_bank),
    .rp_addr       (rp_addr),
    .rp_data       (rp_data),
    .ln_rsp_valid  (ln_rsp_valid),
    .ln_rsp_data   (ln_rsp_data)
  );

  // Subject predictor
  zone_accum u_zone_accum (
    .clk           (core_clk),
    .rst_n         (spine_reset_n),
    .res_valid     (res_valid),
    .res_point     (res_point),
    .res_defocus   (res_defocus),
    .res_conf      (res_conf),
    .row_start     (row_start),
    .row_idx       (row_idx),
    .row_void      (ctl_rd_void[0]),
    .act_mask      (act_mask),
    .zone_valid    (zone_valid),
    .zone_slot     (zone_slot),
    .zone_num      (zone_num),
    .zone_den      (zone_den),
    .zone_ready    (zone_ready)
  );

  kalman u_kalman (
    .clk          (core_clk),
    .rst_n        (spine_reset_n),
    .zone_valid   (zone_valid),
    .zone_slot    (zone_slot),
    .zone_num     (zone_num),
    .zone_den     (zone_den),
    .zone_ready   (zone_ready),
    .act_kf       (act_kf),
    .lens_target  (lens_target),
    .lens_valid   (lens_valid),
    .lens_ready   (lens_ready),
    .lens_last    (lens_last),
    .zone_last    (zone_last),
    .ev_no_meas   (ev_no_meas),
    .ev_lens_drop (ev_lens_drop)
  );

  // Partitions
  pdaf_part u_part_nw (
    .core_clk      (core_clk),
    .sync_rst_n    (part_rst_n_q[0]),
    .cfg_part_id   (2'd0),
    .wr_valid      (wr_valid[0]),
    .wr_bank       (wr_bank[1:0]),
    .wr_addr       (wr_addr[7:0]),
    .wr_data       (wr_data[127:0]),
    .rp_valid      (rp_valid[1:0]),
    .rp_bank       (rp_bank[3:0]),
    .rp_addr       (rp_addr[15:0]),
    .rp_data       (rp_data[255:0]),
    .ln_req_valid  (ln_req_valid[1:0]),
    .ln_req_bank   (ln_req_bank[7:0]),
    .ln_req_addr   (ln_req_addr[15:0]),
    .ln_req_credit (ln_req_credit[1:0]),
    .ln_rsp_valid  (ln_rsp_valid[1:0]),
    .ln_rsp_data   (ln_rsp_data[255:0]),
    .ctl_step      (ctl_step[0]),
    .ctl_rd_set    (ctl_rd_set[0]),
    .ctl_rd_row    (ctl_rd_row[3:0]),
    .ctl_rd_slot   (ctl_rd_slot[1:0]),
    .ctl_rd_void   (ctl_rd_void[0]),
    .res_valid     (res_valid[0]),
    .res_point     (res_point[6:0]),
    .res_defocus   (res_defocus[15:0]),
    .res_conf      (res_conf[15:0]),
    .hist_req      (hist_req[0]),
    .hist_tag      (hist_tag),
    .hist_point    (hist_point),
    .hist_slot     (hist_slot),
    .hist_ack      (hist_ack[0]),
    .hist_ack_tag  (hist_ack_tag[0]),
    .hist_rdata    (hist_rdata[31:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pdaf_part u_part_ne (
    .core_clk      (core_clk),
    .sync_rst_n    (part_rst_n_q[1]),
    .cfg_part_id   (2'd1),
    .wr_valid      (wr_valid[1]),
    .wr_bank       (wr_bank[3:2]),
    .wr_addr       (wr_addr[15:8]),
    .wr_data       (wr_data[255:128]),
    .rp_valid      (rp_valid[3:2]),
    .rp_bank       (rp_bank[7:4]),
    .rp_addr       (rp_addr[31:16]),
    .rp_data       (rp_data[511:256]),
    .ln_req_valid  (ln_req_valid[3:2]),
    .ln_req_bank   (ln_req_bank[15:8]),
    .ln_req_addr   (ln_req_addr[31:16]),
    .ln_req_credit (ln_req_credit[3:2]),
    .ln_rsp_valid  (ln_rsp_valid[3:2]),
    .ln_rsp_data   (ln_rsp_data[511:256]),
    .ctl_step      (ctl_step[1]),
    .ctl_rd_set    (ctl_rd_set[1]),
    .ctl_rd_row    (ctl_rd_row[7:4]),
    .ctl_rd_slot   (ctl_rd_slot[3:2]),
    .ctl_rd_void   (ctl_rd_void[1]),
    .res_valid     (res_valid[1]),
    .res_point     (res_point[13:7]),
    .res_defocus   (res_defocus[31:16]),
    .res_conf      (res_conf[31:16]),
    .hist_req      (hist_req[1]),
    .hist_tag      (hist_tag),
    .hist_point    (hist_point),
    .hist_slot     (hist_slot),
    .hist_ack      (hist_ack[1]),
    .hist_ack_tag  (hist_ack_tag[1]),
    .hist_rdata    (hist_rdata[63:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pdaf_part u_part_sw (
    .core_clk      (core_clk),
    .sync_rst_n    (part_rst_n_q[2]),
    .cfg_part_id   (2'd2),
    .wr_valid      (wr_valid[2]),
    .wr_bank       (wr_bank[5:4]),
    .wr_addr       (wr_addr[23:16]),
    .wr_data       (wr_data[383:256]),
    .rp_valid      (rp_valid[5:4]),
    .rp_bank       (rp_bank[11:8]),
    .rp_addr       (rp_addr[47:32]),
    .rp_data       (rp_data[767:512]),
    .ln_req_valid  (ln_req_valid[5:4]),
    .ln_req_bank   (ln_req_bank[23:16]),
    .ln_req_addr   (ln_req_addr[47:32]),
    .ln_req_credit (ln_req_credit[5:4]),
    .ln_rsp_valid  (ln_rsp_valid[5:4]),
    .ln_rsp_data   (ln_rsp_data[767:512]),
    .ctl_step      (ctl_step[2]),
    .ctl_rd_set    (ctl_rd_set[2]),
    .ctl_rd_row    (ctl_rd_row[11:8]),
    .ctl_rd_slot   (ctl_rd_slot[5:4]),
    .ctl_rd_void   (ctl_rd_void[2]),
    .res_valid     (res_valid[2]),
    .res_point     (res_point[20:14]),
    .res_defocus   (res_defocus[47:32]),
    .res_conf      (res_conf[47:32]),
    .hist_req      (hist_req[2]),
    .hist_tag      (hist_tag),
    .hist_point    (hist_point),
    .hist_slot     (hist_slot),
    .hist_ack      (hist_ack[2]),
    .hist_ack_tag  (hist_ack_tag[2]),
    .hist_rdata    (hist_rdata[95:64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  pdaf_part u_part_se (
    .core_clk      (core_clk),
    .sync_rst_n    (part_rst_n_q[3]),
    .cfg_part_id   (2'd3),
    .wr_valid      (wr_valid[3]),
    .wr_bank       (wr_bank[7:6]),
    .wr_addr       (wr_addr[31:24]),
    .wr_data       (wr_data[511:384]),
    .rp_valid      (rp_valid[7:6]),
    .rp_bank       (rp_bank[15:12]),
    .rp_addr       (rp_addr[63:48]),
    .rp_data       (rp_data[1023:768]),
    .ln_req_valid  (ln_req_valid[7:6]),
    .ln_req_bank   (ln_req_bank[31:24]),
    .ln_req_addr   (ln_req_addr[63:48]),
    .ln_req_credit (ln_req_credit[7:6]),
    .ln_rsp_valid  (ln_rsp_valid[7:6]),
    .ln_rsp_data   (ln_rsp_data[1023:768]),
    .ctl_step      (ctl_step[3]),
    .ctl_rd_set    (ctl_rd_set[3]),
    .ctl_rd_row    (ctl_rd_row[15:12]),
    .ctl_rd_slot   (ctl_rd_slot[7:6]),
    .ctl_rd_void   (ctl_rd_void[3]),
    .res_valid     (res_valid[3]),
    .res_point     (res_point[27:21]),
    .res_defocus   (res_defocus[63:48]),
    .res_conf      (res_conf[63:48]),
    .hist_req      (hist_req[3]),
    .hist_tag      (hist_tag),
    .hist_point    (hist_point),
    .hist_slot     (hist_slot),
    .hist_ack      (hist_ack[3]),
    .hist_ack_tag  (hist_ack_tag[3]),
    .hist_rdata    (hist_rdata[127:96]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Spine chains are stitched in the flow
  assign scan_out[3:0] = 4'b0000;

endmodule
