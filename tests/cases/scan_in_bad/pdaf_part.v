// Hand-written bad case for flow/measure/scan_in_proof.py: scan_in[0] also
// reaches a NAND gate, and the flop behind scan_in[1] takes SE through one
// inverter, so that it is 1 when scan_en is 0
module pdaf_part (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se_buf;
 wire se_inv;
 wire si_hold;
 wire d0;
 wire d1;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buf));
 INVx1_ASAP7_75t_R se_inverter (.A(scan_en),
    .Y(se_inv));
 HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]),
    .Y(si_hold));
 NAND2xp33_ASAP7_75t_R leak (.A(si_hold),
    .B(se_buf),
    .Y(d0));
 SDFHx1_ASAP7_75t_R \chain0_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[0]),
    .D(d0),
    .SE(se_buf),
    .SI(si_hold));
 SDFHx1_ASAP7_75t_R \chain1_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[1]),
    .D(d1),
    .SE(se_inv),
    .SI(scan_in[1]));
 TIELOx1_ASAP7_75t_R tie1 (.L(d1));
endmodule
