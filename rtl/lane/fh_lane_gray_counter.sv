// Gray event counter

module fh_lane_gray_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;

  fh_lane_counter #(.WIDTH(WIDTH)) u_count (
    .clk        (clk),
    .rst        (rst),
    .increment  (increment),
    .count      (count)
  );

  // Register the Gray code, so exactly one bit moves per event
  always_ff @(posedge clk) begin
    if (rst) begin
      gray <= '0;
    end else begin
      gray <= count ^ (count >> 1);
    end
  end

endmodule
