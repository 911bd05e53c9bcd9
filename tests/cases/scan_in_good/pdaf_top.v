// Hand-written case for flow/measure/scan_in_proof.py: a top with one scan
// flop of its own and one partition instance, SE pins following scan_en
// through two inverters
module pdaf_top (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire se_n;
 wire se_p;
 wire d2;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 INVx1_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 INVx1_ASAP7_75t_R se_inv0 (.A(scan_en),
    .Y(se_n));
 INVx1_ASAP7_75t_R se_inv1 (.A(se_n),
    .Y(se_p));
 SDFHx1_ASAP7_75t_R \spine_head$_DFF_P_  (.CLK(core_clk),
    .QN(scan_out[2]),
    .D(d2),
    .SE(se_p),
    .SI(scan_in[2]));
 TIELOx1_ASAP7_75t_R tie2 (.L(d2));
 pdaf_part u_part (.core_clk(core_clk),
    .scan_en(se_p),
    .scan_in({net2,
    net1}),
    .scan_out({scan_out[1],
    scan_out[0]}));
endmodule
