// Lane receive side

module fh_lane_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] rx_axis_tdata,
  input  logic [7:0]  rx_axis_tkeep,
  input  logic        rx_axis_tvalid,
  input  logic        rx_axis_tlast,
  input  logic        rx_axis_tuser,
  input  logic        write_hold,
  input  logic [4:0]  write_used,
  input  logic        core_reset_seen,
  output logic        write_enable,
  output logic [63:0] write_data,
  output logic [7:0]  write_keep,
  output logic        write_last,
  output logic        write_error,
  output logic [15:0] frames_gray,
  output logic [15:0] dropped_gray,
  output logic [15:0] truncated_gray
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    DISCARD
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;
  logic        frame_open;
  logic [1:0]  reset_history;
  logic        counter_clear;
  logic        start_room;
  logic        body_room;
  logic        close_frame;
  logic        count_frame;
  logic        count_drop;
  logic        count_truncate;

  // Register the receive stream
  always_ff @(posedge clk) begin
    beat_valid <= rx_axis_tvalid;
    beat_data  <= rx_axis_tdata;
    beat_keep  <= rx_axis_tkeep;
    beat_last  <= rx_axis_tlast;
    beat_user  <= rx_axis_tuser;
  end

  // Follow the port's frames, in reset too.
  // While the core side is also in reset an idle cycle closes the frame, so that the tracker is
  // defined by the first frame after power-up.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      frame_open <= !beat_last;
    end else if (rst && core_reset_seen) begin
      frame_open <= 1'b0;
    end
  end

  // A frame starts with 7 free entries, and the body keeps one entry back for closing
  assign start_room = write_used <= 5'd9;
  assign body_room  = write_used <= 5'd14;

  // Decide each beat out of reset.
  // A frame starts only on a beat that opens one, so the tail of a frame that the reset cut off
  // is ignored up to its tlast.
  always_comb begin
    state_next     = state;
    write_enable   = 1'b0;
    close_frame    = 1'b0;
    count_frame    = 1'b0;
    count_drop     = 1'b0;
    count_truncate = 1'b0;
    if (!rst) begin
      case (state)
        IDLE: begin
          if (beat_valid && !frame_open) begin
            count_frame = 1'b1;
            if (write_hold || !start_room) begin
              count_drop = 1'b1;
              if (!beat_last) begin
                state_next = DISCARD;
              end
            end else begin
              write_enable = 1'b1;
              if (!beat_last) begin
                state_next = WRITE;
              end
            end
          end
        end
        WRITE: begin
          if (write_hold) begin
            count_drop = 1'b1;
            if (beat_valid && beat_last) begin
              state_next = IDLE;
            end else begin
              state_next = DISCARD;
            end
          end else if (beat_valid) begin
            write_enable = 1'b1;
            if (beat_last) begin
              state_next = IDLE;
            end else if (!body_room) begin
              close_frame    = 1'b1;
              count_truncate = 1'b1;
              state_next     = DISCARD;
            end
          end
        end
        default: begin
          if (beat_valid && beat_last) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Close a truncated frame in the entry held back for it
  assign write_data  = beat_data;
  assign write_keep  = beat_keep;
  assign write_last  = beat_last | close_frame;
  assign write_error = (beat_last & beat_user) | close_frame;

  // Clear the counters from the third cycle of the reset.
  // The core side clears its copies on the crossing FIFO's reset request, which rises one cycle into
  // the reset. The Gray codes jump two cycles after it, so the core side sees the request first.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
  end

  assign counter_clear = rst & reset_history[1];

  // Count frames for the lane registers
  fh_lane_gray_counter #(.WIDTH(16)) u_frames (
    .clk       (clk),
    .rst       (counter_clear),
    .increment (count_frame),
    .gray      (frames_gray)
  );

  fh_lane_gray_counter #(.WIDTH(16)) u_dropped (
    .clk       (clk),
    .rst       (counter_clear),
    .increment (count_drop),
    .gray      (dropped_gray)
  );

  fh_lane_gray_counter #(.WIDTH(16)) u_truncated (
    .clk       (clk),
    .rst       (counter_clear),
    .increment (count_truncate),
    .gray      (truncated_gray)
  );

endmodule
