// Hand-written bad case for flow/measure/scan_in_proof.py: the spine's
// flop behind scan_in[2] takes SE from a NAND gate, not from scan_en alone
module pdaf_top (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire se_gate;
 wire d2;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 INVx1_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 NAND2xp33_ASAP7_75t_R se_nand (.A(scan_en),
    .B(test_mode),
    .Y(se_gate));
 SDFHx1_ASAP7_75t_R \spine_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[2]),
    .D(d2),
    .SE(se_gate),
    .SI(scan_in[2]));
 TIELOx1_ASAP7_75t_R tie2 (.L(d2));
 pdaf_part u_part (.core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in({net2,
    net1}),
    .scan_out({scan_out[1],
    scan_out[0]}));
endmodule
