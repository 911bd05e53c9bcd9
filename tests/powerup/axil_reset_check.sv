`timescale 1ns/1ps

// Checks behind the top's functional setup exception from the register
// file's reset to the AXI4-Lite handshake outputs (flow/constraints/
// pdaf_top_func.sdc). Bound into pdaf_top by tests/powerup/run.sh; RTL only.
//
// release: whenever axil_reset falls, the five handshake registers are 0,
//          so no output moves on a release of the reset
// off-edge: an output that changes on a core_clk edge where axil_clk does
//          not rise falls to 0 under axil_reset, within the synchronizer's
//          four edges of a low axil_rst_n at the port
module axil_reset_check (
  input logic core_clk,
  input logic axil_rst_n
);
  logic       reset_q = 1'b0;
  logic       armed = 1'b0;
  logic [4:0] out_q = 5'b0;
  int         since_port_low = 0;
  int         errors = 0;
  int         releases = 0;
  int         off_edge_falls = 0;
  logic [4:0] regs;
  logic [4:0] outs;

  assign regs = {u_axil_regs.awready_q, u_axil_regs.wready_q, u_axil_regs.bvalid_q,
                 u_axil_regs.arready_q, u_axil_regs.rvalid_q};
  assign outs = {u_axil_regs.s_axil_awready, u_axil_regs.s_axil_wready, u_axil_regs.s_axil_bvalid,
                 u_axil_regs.s_axil_arready, u_axil_regs.s_axil_rvalid};

  // Sample just after each edge, once the registers have settled. Before
  // the first reset is seen the registers hold power-up values, which no
  // claim covers.
  always @(posedge core_clk) begin
    #0.3;
    if (reset_q && !u_axil_regs.axil_reset) begin
      releases++;
      if (regs !== 5'b0) begin
        errors++;
        $display("AXIL_RESET_CHECK ERROR %t: axil_reset fell with handshake registers %b", $time, regs);
      end
    end
    // axil_clk is high after this edge only if the edge passed the gate
    if (armed && outs !== out_q && u_axil_regs.axil_clk !== 1'b1) begin
      if (!u_axil_regs.axil_reset || (outs & ~out_q) !== 5'b0 || since_port_low > 4) begin
        errors++;
        $display("AXIL_RESET_CHECK ERROR %t: handshake outputs %b -> %b off an axil_clk edge (axil_reset %b, port low %0d edges ago)",
                 $time, out_q, outs, u_axil_regs.axil_reset, since_port_low);
      end else begin
        off_edge_falls++;
      end
    end
    reset_q = u_axil_regs.axil_reset;
    out_q = outs;
    // Power-up values count from the first reset seen
    if (u_axil_regs.axil_reset === 1'b1) armed = 1'b1;
  end

  // Edges since the port's reset was last low
  always @(negedge core_clk) begin
    if (!axil_rst_n) since_port_low = 0;
    else if (since_port_low < 1000) since_port_low++;
  end

  final begin
    $display("AXIL_RESET_CHECK %0d releases, %0d off-edge falls, %0d errors", releases, off_edge_falls, errors);
    if (errors != 0) $display("AXIL_RESET_CHECK FAIL");
    else $display("AXIL_RESET_CHECK PASS");
  end
endmodule

bind pdaf_top axil_reset_check u_axil_reset_check (.core_clk(core_clk), .axil_rst_n(axil_rst_n));
