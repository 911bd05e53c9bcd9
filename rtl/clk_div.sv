// Register clock divider

module clk_div (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axil_clk,
  output logic axil_phase
);

  logic en_q;

  // Pass every other core_clk edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= !en_q;
    end
  end

  clock_gate u_gate (
    .clk     (core_clk),
    .en      (en_q),
    .test_en (scan_en),
    .gclk    (axil_clk)
  );

  assign axil_phase = en_q;

endmodule
