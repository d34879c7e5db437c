// Lane header parser

module fh_lane_parse (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  input  logic        beat_error,
  input  logic        fifo_hold,
  input  logic        frame_first,
  output logic        beat_take,
  input  logic [63:0] time_count,
  output logic        key_capture,
  output logic [31:0] key_group,
  output logic [15:0] key_port,
  input  logic        match_found,
  input  logic [5:0]  match_channel,
  input  logic        stage_ready,
  input  logic        stage_room,
  input  logic        stage_open,
  output logic        window_shift,
  output logic        payload_start,
  output logic [10:0] payload_length,
  output logic        vlan_tagged,
  output logic        word_emit,
  output logic        frame_finish,
  output logic        finish_far,
  output logic [3:0]  finish_bytes,
  output logic        finish_error,
  output logic        hdr_valid,
  output logic        header_offer,
  input  logic        hdr_ready,
  output logic [5:0]  hdr_channel,
  output logic [63:0] hdr_seq,
  output logic [15:0] hdr_count,
  output logic [10:0] hdr_length,
  output logic [63:0] hdr_stamp,
  output logic        discard_count,
  output logic        header_count
);

  logic [3:0]  beat_index;
  logic [3:0]  index_next;
  logic        frame_active;
  logic        frame_ok;
  logic        carried;
  logic        abort_pending;
  logic        abort_request;
  logic        header_stall;
  logic        stage_allows;
  logic        header_load;
  logic        header_free;
  logic        header_pending;
  logic        pending_load;
  logic        pending_move;
  logic        advance;
  logic        take_beat;
  logic        take_abort;
  logic        take;
  logic        closing;
  logic        decision;
  logic        carry_now;
  logic        beat_ok;
  logic [7:0]  beat_byte [8];
  logic [15:0] ethertype;
  logic        ethertype_vlan;
  logic [15:0] udp_length;
  logic        length_ok;
  logic [3:0]  keep_count;
  logic [31:0] group_field;
  logic [47:0] sequence_high;
  logic [63:0] frame_stamp;

  // Split the beat into bytes, byte 0 first on the wire
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      beat_byte[byte_index] = beat_data[8*byte_index +: 8];
    end
  end

  // Track the beat index, which keeps only its parity past beat 7
  assign index_next   = (beat_index == 4'd9) ? 4'd8 : beat_index + 4'd1;
  assign frame_active = beat_index != 4'd0;

  // Close a frame that the write side's reset cut off
  assign abort_request = frame_active & (fifo_hold | abort_pending);

  // Stall while the stage is short of room, and on the header queue.
  // A second header waits in the parser's own registers, so the frame behind it
  // stays in the crossing FIFO: its first beat must not leave the FIFO, which
  // would restamp it, and beat 6 goes to the queue only if the frame goes on.
  assign header_stall = header_pending ? closing : (beat_index == 4'd6) & hdr_valid & closing;
  assign advance      = stage_allows & !header_stall;
  assign take_beat    = beat_valid & !abort_request & advance;
  assign take_abort   = abort_request & advance;
  assign take         = take_beat | take_abort;
  assign closing      = abort_request | beat_last;
  assign beat_take    = take_beat;

  // Check the fields that end in this beat: IPv4 with IHL 5, no fragment, UDP, a multicast group
  // and a UDP length of 24 to 1480
  assign ethertype      = {beat_byte[4], beat_byte[5]};
  assign ethertype_vlan = ethertype == 16'h8100;
  assign udp_length     = vlan_tagged ? {beat_byte[2], beat_byte[3]} : {beat_byte[6], beat_byte[7]};
  assign length_ok      = (udp_length >= 16'd24) & (udp_length <= 16'd1480);

  always_comb begin
    case (beat_index)
      4'd1: beat_ok = ethertype_vlan | ((ethertype == 16'h0800) & (beat_byte[6] == 8'h45));
      4'd2: begin
        if (vlan_tagged) begin
          beat_ok = ({beat_byte[0], beat_byte[1]} == 16'h0800) & (beat_byte[2] == 8'h45);
        end else begin
          beat_ok = (beat_byte[4][5:0] == 6'd0) & (beat_byte[5] == 8'd0) & (beat_byte[7] == 8'd17);
        end
      end
      4'd3: begin
        if (vlan_tagged) begin
          beat_ok = (beat_byte[0][5:0] == 6'd0) & (beat_byte[1] == 8'd0) & (beat_byte[3] == 8'd17);
        end else begin
          beat_ok = beat_byte[6][7:4] == 4'hE;
        end
      end
      4'd4: beat_ok = vlan_tagged ? (beat_byte[2][7:4] == 4'hE) : length_ok;
      4'd5: beat_ok = vlan_tagged ? length_ok : 1'b1;
      default: beat_ok = 1'b1;
    endcase
  end

  // Count the valid bytes of a last beat
  always_comb begin
    keep_count = 4'd0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (beat_keep[byte_index]) begin
        keep_count = 4'(byte_index + 1);
      end
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index    <= 4'd0;
      frame_ok      <= 1'b0;
      vlan_tagged   <= 1'b0;
      carried       <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_request & !take_abort;
      if (take) begin
        beat_index <= closing ? 4'd0 : index_next;
        frame_ok   <= beat_ok & (frame_ok | !frame_active);
        if (beat_index == 4'd1) begin
          vlan_tagged <= ethertype_vlan;
        end
        if (beat_index == 4'd6) begin
          carried <= decision;
        end
      end
    end
  end

  // Collect the group, length and sequence bytes
  // A waiting second header keeps its beat 6 bytes in the group field, which is
  // free once the key is compared, and with a tag also in the sequence bytes
  // that the tag leaves unused.
  always_ff @(posedge clk) begin
    if (pending_load) begin
      if (vlan_tagged) begin
        sequence_high[31:0] <= {beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3]};
        group_field         <= {beat_byte[4], beat_byte[5], beat_byte[6], beat_byte[7]};
      end else begin
        group_field <= {beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3]};
      end
    end else if (take_beat) begin
      if (beat_index == 4'd3) begin
        group_field[31:16] <= {beat_byte[6], beat_byte[7]};
      end
      if ((beat_index == 4'd4) && vlan_tagged) begin
        group_field <= {beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]};
      end
      if (beat_index == (vlan_tagged ? 4'd5 : 4'd4)) begin
        payload_length <= udp_length[10:0] - 11'd8;
      end
      if (beat_index == 4'd5) begin
        if (vlan_tagged) begin
          sequence_high[47:32] <= {beat_byte[6], beat_byte[7]};
        end else begin
          sequence_high <= {beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5], beat_byte[6], beat_byte[7]};
        end
      end
    end
  end

  // Stamp the frame when its first beat leaves the crossing FIFO
  always_ff @(posedge clk) begin
    if (frame_first) begin
      frame_stamp <= time_count;
    end
  end

  // Compare once the UDP port is in
  assign key_capture = take_beat & (beat_index == (vlan_tagged ? 4'd5 : 4'd4));
  assign key_group   = vlan_tagged ? group_field : {group_field[31:16], beat_byte[0], beat_byte[1]};
  assign key_port    = vlan_tagged ? {beat_byte[0], beat_byte[1]} : {beat_byte[4], beat_byte[5]};

  // Carry the frame if every check passed and an entry matched
  assign decision  = frame_ok & match_found & !abort_request;
  assign carry_now = (beat_index == 4'd6) ? decision : carried;

  // Ask the stage for room only for the words that this beat brings
  always_comb begin
    if (carry_now && closing && (beat_index >= 4'd6)) begin
      stage_allows = stage_ready;
    end else if (carry_now && ((beat_index == 4'd7) || (beat_index == 4'd9))) begin
      stage_allows = stage_room;
    end else begin
      stage_allows = stage_open;
    end
  end

  // Queue two headers: the header register, and a second one held in the parser.
  // A header enters the header register only in a cycle in which it is empty, so
  // that hdr_ready, which arrives late in the cycle, drives the valid flag alone.
  assign header_load  = take & (beat_index == 4'd6);
  assign header_free  = !hdr_valid;
  assign pending_load = header_load & !header_free & decision;
  assign pending_move = header_pending & header_free;
  assign header_offer = (header_load & header_free & decision) | pending_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid      <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      if (header_load && header_free) begin
        hdr_valid <= decision;
      end else if (pending_move) begin
        hdr_valid <= 1'b1;
      end else if (hdr_ready) begin
        hdr_valid <= 1'b0;
      end
      if (pending_load) begin
        header_pending <= 1'b1;
      end else if (pending_move) begin
        header_pending <= 1'b0;
      end
    end
  end

  // Load the header from beat 6, or from the second header once the first has gone
  always_ff @(posedge clk) begin
    if (pending_move) begin
      hdr_channel <= match_channel;
      hdr_length  <= payload_length;
      hdr_stamp   <= frame_stamp;
      hdr_seq     <= {sequence_high, group_field[31:16]};
      hdr_count   <= group_field[15:0];
    end else if (header_load && header_free) begin
      hdr_channel <= match_channel;
      hdr_length  <= payload_length;
      hdr_stamp   <= frame_stamp;
      if (vlan_tagged) begin
        hdr_seq   <= {sequence_high[47:32], beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3], beat_byte[4], beat_byte[5]};
        hdr_count <= {beat_byte[6], beat_byte[7]};
      end else begin
        hdr_seq   <= {sequence_high, beat_byte[0], beat_byte[1]};
        hdr_count <= {beat_byte[2], beat_byte[3]};
      end
    end
  end

  // Drive the payload stage
  assign window_shift  = take;
  assign payload_start = take & (beat_index == 4'd6) & decision;
  assign word_emit     = take & !closing & carry_now & ((beat_index == 4'd7) | (beat_index == 4'd9));
  assign frame_finish  = take & closing & carry_now & (beat_index >= 4'd6);
  assign finish_far    = beat_index[0];
  assign finish_bytes  = abort_request ? 4'd0 : keep_count;
  assign finish_error  = abort_request | beat_error;

  // Count discarded frames and headers taken
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= 1'b0;
      header_count  <= 1'b0;
    end else begin
      discard_count <= take & (((beat_index == 4'd6) & !decision) | (closing & (beat_index < 4'd6)));
      header_count  <= hdr_valid & hdr_ready;
    end
  end

endmodule
