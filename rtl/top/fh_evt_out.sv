// Event output

module fh_evt_out (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        lane_valid,
  input  logic [3:0]        lane_park,
  input  logic [3:0][127:0] lane_data,
  input  logic [3:0][4:0]   lane_bytes,
  input  logic [3:0]        lane_last,
  input  logic [3:0]        lane_error,
  output logic [3:0]        lane_pop,

  output logic [3:0]        cut_end,
  output logic              cut_end_error,

  input  logic              beat_valid,
  input  logic [127:0]      beat_data,
  input  logic [4:0]        beat_bytes,
  input  logic              beat_last,
  input  logic [5:0]        beat_channel,
  input  logic              reader_idle,
  output logic [2:0]        queue_count,

  input  logic              event_valid,
  input  logic              event_gap,
  input  logic [5:0]        event_channel,
  input  logic [63:0]       event_seq,
  input  logic [63:0]       event_count,
  input  logic [63:0]       event_stamp,
  output logic              gap_taken,

  output logic              event_end,
  output logic [5:0]        event_end_channel,

  output logic [127:0]      evt_axis_tdata,
  output logic [15:0]       evt_axis_tkeep,
  output logic              evt_axis_tlast,
  output logic [2:0]        evt_axis_tid,
  output logic              evt_axis_tuser,
  output logic              evt_axis_tvalid,
  input  logic              evt_axis_tready
);

  // Stream 4 queue: released beats and gap events
  logic [3:0][127:0] queue_data;
  logic [3:0][4:0]   queue_bytes;
  logic [3:0]        queue_last;
  logic [3:0][5:0]   queue_channel;
  logic [1:0]        queue_read;
  logic [1:0]        queue_write;

  logic              gap_beat;
  logic              gap_push;
  logic              push;
  logic [127:0]      push_data;
  logic [4:0]        push_bytes;
  logic              push_last;
  logic [5:0]        push_channel;
  logic              queue_pop;

  // Arbiter
  logic [3:0]        cut_ready;
  logic [3:0]        cut_select;
  logic              cut_found;
  logic [1:0]        cut_lane;
  logic              release_ready;
  logic              in_ready;
  logic              pick_valid;
  logic [127:0]      pick_data;
  logic [15:0]       pick_keep;
  logic [3:0][15:0]  lane_keep;
  logic [15:0]       queue_keep;
  logic              pick_last;
  logic [2:0]        pick_tid;
  logic              pick_user;

  // Skid buffer
  logic              skid_valid;
  logic [127:0]      skid_data;
  logic [15:0]       skid_keep;
  logic              skid_last;
  logic [2:0]        skid_tid;
  logic              skid_user;
  logic              load_output;

  // Emit a gap event once the reader has sent every earlier beat
  assign gap_push = event_valid & event_gap & reader_idle & (queue_count < 3'd4);
  assign gap_taken = gap_push & gap_beat;
  assign push      = beat_valid | gap_push;

  always_comb begin
    push_data    = beat_data;
    push_bytes   = beat_bytes;
    push_last    = beat_last;
    push_channel = beat_channel;
    if (gap_push) begin
      push_bytes   = 5'd16;
      push_last    = gap_beat;
      push_channel = event_channel;
      if (gap_beat) begin
        push_data = {event_count, event_stamp};
      end else begin
        push_data = {event_seq, 42'd0, event_channel, 8'd0, 8'd2};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_beat    <= 1'b0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (gap_push) begin
        gap_beat <= ~gap_beat;
      end
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    fh_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (queue_write == 2'(entry))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[entry]    <= push_data;
      queue_bytes[entry]   <= push_bytes;
      queue_last[entry]    <= push_last;
      queue_channel[entry] <= push_channel;
    end
  end

  // Pick a beat: cut-through streams first, lowest tid first, then stream 4
  assign in_ready      = ~skid_valid;
  assign release_ready = (queue_count != 3'd0);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cut_ready[lane] = lane_valid[lane] & ~lane_park[lane];
    end
    cut_found = 1'b0;
    cut_lane  = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (cut_ready[lane]) begin
        cut_found = 1'b1;
        cut_lane  = 2'(lane);
      end
    end
  end

  assign pick_valid = in_ready & (cut_found | release_ready);
  assign queue_pop  = in_ready & ~cut_found & release_ready;

  always_comb begin
    lane_pop = '0;
    lane_pop[cut_lane] = in_ready & cut_found;
  end

  // Select the data with one-hot AND-OR terms, so the lane priority does not
  // drive a 128-bit mux tree through the encoded lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      cut_select[lane] = cut_ready[lane] & ((cut_ready & ((4'd1 << lane) - 4'd1)) == 4'd0);
    end
    pick_data = queue_data[queue_read] & {128{~cut_found}};
    for (int lane = 0; lane < 4; lane++) begin
      pick_data = pick_data | (lane_data[lane] & {128{cut_select[lane]}});
    end
  end

  always_comb begin
    if (cut_found) begin
      pick_last  = lane_last[cut_lane];
      pick_tid   = {1'b0, cut_lane};
      pick_user  = lane_last[cut_lane] & lane_error[cut_lane];
    end else begin
      pick_last  = queue_last[queue_read];
      pick_tid   = 3'd4;
      pick_user  = 1'b0;
    end
  end

  // Decode each source's byte count to keep bits, 1 to 16 bytes from byte 0,
  // ahead of the select, which then takes the keep bits by AND-OR
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_keep[lane] = 16'(17'h0ffff >> (5'd16 - lane_bytes[lane]));
    end
    queue_keep = 16'(17'h0ffff >> (5'd16 - queue_bytes[queue_read]));
    pick_keep  = queue_keep & {16{~cut_found}};
    for (int lane = 0; lane < 4; lane++) begin
      pick_keep = pick_keep | (lane_keep[lane] & {16{cut_select[lane]}});
    end
  end

  // Ends of events, for commits and busy flags
  assign cut_end           = lane_pop & lane_last;
  assign cut_end_error     = lane_error[cut_lane];
  assign event_end         = queue_pop & queue_last[queue_read];
  assign event_end_channel = queue_channel[queue_read];

  // Two-entry skid buffer: tready reaches only its state and the output select
  assign load_output = ~evt_axis_tvalid | evt_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_axis_tvalid <= 1'b0;
      evt_axis_tkeep  <= '0;
      evt_axis_tlast  <= 1'b0;
      evt_axis_tid    <= 3'd0;
      evt_axis_tuser  <= 1'b0;
      skid_valid      <= 1'b0;
    end else if (load_output) begin
      evt_axis_tvalid <= skid_valid | pick_valid;
      evt_axis_tkeep  <= skid_valid ? skid_keep : (pick_keep & {16{pick_valid}});
      evt_axis_tlast  <= skid_valid ? skid_last : (pick_last & pick_valid);
      evt_axis_tid    <= skid_valid ? skid_tid : (pick_tid & {3{pick_valid}});
      evt_axis_tuser  <= skid_valid ? skid_user : (pick_user & pick_valid);
      skid_valid      <= 1'b0;
    end else if (pick_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the data only with a beat, and clear it in reset, so that the
  // unreset queue entries never reach the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_axis_tdata <= '0;
    end else if (load_output & (skid_valid | pick_valid)) begin
      evt_axis_tdata <= skid_valid ? skid_data : pick_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~load_output & pick_valid) begin
      skid_data <= pick_data;
      skid_keep <= pick_keep;
      skid_last <= pick_last;
      skid_tid  <= pick_tid;
      skid_user <= pick_user;
    end
  end

endmodule
