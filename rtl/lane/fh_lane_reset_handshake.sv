// Crossing FIFO reset handshake

module fh_lane_reset_handshake #(
  parameter int CLEAR_DELAY = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic hold,
  output logic pointer_clear,
  output logic far_reset
);

  logic                   far_acknowledge_seen;
  logic                   waiting;
  logic [CLEAR_DELAY-1:0] hold_history;

  // Synchronize the far side's request and acknowledge
  fh_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (far_request),
    .sync_out (far_reset)
  );

  fh_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (far_acknowledge),
    .sync_out (far_acknowledge_seen)
  );

  // Raise the request in reset, drop it once acknowledged, then wait for the acknowledge to fall
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (request) begin
      if (far_acknowledge_seen) begin
        request <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (!far_acknowledge_seen) begin
      waiting <= 1'b0;
    end
  end

  assign hold = rst | request | waiting | far_reset;

  // Delay the pointer clear behind the request.
  // The far side must see the request before it can see the pointer jump, or it would
  // read or free entries on a false count for a cycle.
  always_ff @(posedge clk) begin
    hold_history[0] <= hold;
    for (int stage = 1; stage < CLEAR_DELAY; stage++) begin
      hold_history[stage] <= hold_history[stage-1];
    end
  end

  assign pointer_clear = hold & hold_history[CLEAR_DELAY-1];

  // Acknowledge the far request once this side's pointer is at zero
  always_ff @(posedge clk) begin
    acknowledge <= far_reset & pointer_clear;
  end

endmodule
