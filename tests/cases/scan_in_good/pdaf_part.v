// Hand-written case for flow/measure/scan_in_proof.py: a partition whose
// two scan inputs each reach one scan flop's SI, with SE buffered from
// scan_en
module pdaf_part (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se_buf;
 wire si_hold;
 wire d0;
 wire d1;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buf));
 HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]),
    .Y(si_hold));
 SDFHx1_ASAP7_75t_R \chain0_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(d0),
    .SE(se_buf),
    .SI(si_hold));
 SDFHx1_ASAP7_75t_R \chain1_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[1]),
    .D(d1),
    .SE(se_buf),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R tie0 (.L(d0));
 TIELOx1_ASAP7_75t_R tie1 (.L(d1));
endmodule
