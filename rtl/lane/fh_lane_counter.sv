// Event counter

module fh_lane_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] count_next;

  // Form each bit's carry from all bits below it, so the adder stays a shallow tree
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      count_next[bit_index] = count[bit_index] ^ (increment & (&(count | ~((WIDTH'(1) << bit_index) - WIDTH'(1)))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
