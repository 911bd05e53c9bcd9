// History bank SRAM model

module fakeram7_128x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [63:0]  rd_out;
   input      [6:0]   addr_in;
   input              we_in;
   input      [63:0]  wd_in;
   input              clk;
   input              ce_in;

   reg [63:0] mem [0:127];

   // Write replaces the word, since the macro has no write mask
   always @(posedge clk) begin
      if (ce_in) begin
         if (^{we_in, addr_in} === 1'bx) begin
            $error("fakeram7_128x64: unknown we_in or addr_in while ce_in is high");
            rd_out <= {64{1'bx}};
         end
         else if (we_in) begin
            mem[addr_in] <= wd_in;
            // The macro gives no read data in a write cycle
            rd_out <= {64{1'bx}};
         end
         else begin
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
