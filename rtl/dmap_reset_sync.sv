// Reset synchronizer: both edges of the reset reach the domain through two
// plain flops, so every register that uses it resets synchronously.
module dmap_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_sync;

  dmap_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .async_in(reset_n),
    .sync_out(reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
