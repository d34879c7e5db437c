// Reset synchronizer

module fh_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  fh_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n_sync)
  );

  // Register the output, so the reset tree starts at a flop
  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

endmodule
