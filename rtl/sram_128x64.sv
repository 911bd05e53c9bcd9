// History bank SRAM

module sram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // Clock the macro only in the cycles that use it. Its Liberty charges
  // 1.345 pJ for each clock edge whether it is enabled or not, 2.819 mW a
  // bank at 1.0 GHz against the specification's 1 mW (run signoff-part-10),
  // and a bank is used a few times a frame. The test enable is tied low
  // here; the scan step ties it to scan_en, as for the clock gates that
  // synthesis infers.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .GCLK (gclk),
    .ENA  (read | write),
    .SE   (1'b0),
    .CLK  (clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gclk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
