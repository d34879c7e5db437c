// Time count register

module fh_time (
  input  logic        clk,
  input  logic [63:0] time_count,
  output logic [63:0] time_count_q
);

  always_ff @(posedge clk) begin
    time_count_q <= time_count;
  end

endmodule
