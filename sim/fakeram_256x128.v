// Strip bank SRAM model

module fakeram_256x128 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [127:0] rd_out;
   input      [7:0]   addr_in;
   input              we_in;
   input      [127:0] wd_in;
   input              clk;
   input              ce_in;

   reg [127:0] mem [0:255];

   // Write replaces the word, since the macro has no write mask
   always @(posedge clk) begin
      if (ce_in) begin
         if (^{we_in, addr_in} === 1'bx) begin
            $error("fakeram_256x128: unknown we_in or addr_in while ce_in is high");
            rd_out <= {128{1'bx}};
         end
         else if (we_in) begin
            mem[addr_in] <= wd_in;
            // The macro gives no read data in a write cycle
            rd_out <= {128{1'bx}};
         end
         else begin
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
