// Receive crossing FIFO

module fh_cdc_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_keep,
  input  logic        write_last,
  input  logic        write_error,
  output logic        write_hold,
  output logic [4:0]  write_used,
  output logic        write_far_reset,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_take,
  output logic        read_hold,
  output logic        read_far_reset,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [7:0]  read_keep,
  output logic        read_last,
  output logic        read_error,
  output logic        read_start
);

  localparam int DEPTH = 16;

  logic [73:0] storage [DEPTH];

  logic        write_request;
  logic        write_acknowledge;
  logic        write_clear;
  logic [4:0]  write_pointer;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_pointer_seen;

  logic        read_request;
  logic        read_acknowledge;
  logic        read_clear;
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_seen;
  logic        empty;
  logic        load;
  logic        entry_valid;
  logic        first_next;
  logic [73:0] entry;

  // Hold both pointers at zero across either side's reset
  fh_lane_reset_handshake #(.CLEAR_DELAY(1)) u_write_handshake (
    .clk             (write_clk),
    .rst             (write_rst),
    .far_request     (read_request),
    .far_acknowledge (read_acknowledge),
    .request         (write_request),
    .acknowledge     (write_acknowledge),
    .hold            (write_hold),
    .pointer_clear   (write_clear),
    .far_reset       (write_far_reset)
  );

  // A write-side pointer change lags its request by one rx_clk cycle, so four core_clk
  // cycles keep the read side's change behind its request as seen from the slower side.
  fh_lane_reset_handshake #(.CLEAR_DELAY(4)) u_read_handshake (
    .clk             (read_clk),
    .rst             (read_rst),
    .far_request     (write_request),
    .far_acknowledge (write_acknowledge),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .hold            (read_hold),
    .pointer_clear   (read_clear),
    .far_reset       (read_far_reset)
  );

  // Write side

  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[3:0]] <= {write_error, write_last, write_keep, write_data};
    end
  end

  fh_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // Convert the read pointer and count the entries in use
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_pointer_seen[bit_index] = ^(read_gray_seen >> bit_index);
    end
  end

  assign write_used = write_pointer - read_pointer_seen;

  // Read side

  fh_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign empty     = read_gray == write_gray_seen;
  assign load      = !read_hold & !empty & (!entry_valid | read_take);
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (load) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // Track the read register and whether the next beat starts a frame
  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      entry_valid <= 1'b0;
      first_next  <= 1'b1;
    end else if (load) begin
      entry_valid <= 1'b1;
      first_next  <= storage[read_pointer[3:0]][72];
    end else if (read_take) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      entry <= storage[read_pointer[3:0]];
    end
  end

  assign read_start = load & first_next;
  assign read_valid = entry_valid & !read_hold;
  assign read_data  = entry[63:0];
  assign read_keep  = entry[71:64];
  assign read_last  = entry[72];
  assign read_error = entry[73];

endmodule
