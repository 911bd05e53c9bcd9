// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic [1:0] pipe_q;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Pass two plain stages, so no scan chain ends on the synchronizer
  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[0], sync_q[1]};
  end

  assign rst_n = pipe_q[1];

endmodule
