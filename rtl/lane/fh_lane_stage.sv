// Lane payload stage

module fh_lane_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         window_shift,
  input  logic [63:0]  beat_data,
  input  logic         payload_start,
  input  logic [10:0]  payload_length,
  input  logic         vlan_tagged,
  input  logic         word_emit,
  input  logic         frame_finish,
  input  logic         finish_far,
  input  logic [3:0]   finish_bytes,
  input  logic         finish_error,
  input  logic         header_offer,
  output logic         stage_ready,
  output logic         stage_room,
  output logic         stage_open,
  output logic         pld_valid,
  input  logic         pld_ready,
  output logic [127:0] pld_data,
  output logic [4:0]   pld_bytes,
  output logic         pld_last,
  output logic         pld_error
);

  localparam int DEPTH = 8;

  logic [47:0]  window_oldest;
  logic [63:0]  window_middle;
  logic [63:0]  window_newest;
  logic [287:0] window_padded;
  logic         shift_six;
  logic [10:0]  remaining;

  logic         act_emit;
  logic         act_finish;
  logic         act_far;
  logic [3:0]   act_bytes;
  logic         act_error;
  logic         tail_pending;
  logic         tail_possible;
  logic         tail_block;

  logic [1:0]   source_position;
  logic [127:0] source_word;
  logic [4:0]   available;
  logic [4:0]   tail_available;
  logic         remaining_fits;
  logic         split_tail;
  logic [4:0]   final_bytes;

  logic         pack_valid;
  logic         pack_hold;
  logic [127:0] pack_word;
  logic [4:0]   pack_bytes;
  logic         pack_last;
  logic         pack_error;
  logic [127:0] pack_mask;

  logic [134:0] storage [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   stored;
  logic [3:0]   outstanding;
  logic         load_output;
  logic         first_next;
  logic [3:0]   headers_ahead;
  logic         first_allowed;

  // Shift the last three beats through the window.
  // Bytes 0 and 1 of the oldest beat never start a word, so they are not kept.
  always_ff @(posedge clk) begin
    if (window_shift) begin
      window_oldest <= window_middle[63:16];
      window_middle <= window_newest;
      window_newest <= beat_data;
    end
  end

  // Load the payload offset at the header decision
  always_ff @(posedge clk) begin
    if (payload_start) begin
      shift_six <= vlan_tagged;
    end
  end

  // Register the parser's action for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      act_emit   <= 1'b0;
      act_finish <= 1'b0;
    end else begin
      act_emit   <= word_emit;
      act_finish <= frame_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (window_shift) begin
      act_far   <= finish_far;
      act_bytes <= finish_bytes;
      act_error <= finish_error;
    end
  end

  // Pick the word's first byte: two beats back, one beat back, or in the newest beat.
  // The payload starts at byte 2 of a beat, or byte 6 with the VLAN tag.
  always_comb begin
    if (tail_pending) begin
      source_position = 2'd2;
    end else if (act_finish && !act_far) begin
      source_position = 2'd1;
    end else begin
      source_position = 2'd0;
    end
  end

  assign window_padded = {112'd0, window_newest, window_middle, window_oldest};

  always_comb begin
    case ({source_position, shift_six})
      3'b000:  source_word = window_padded[0 +: 128];
      3'b001:  source_word = window_padded[32 +: 128];
      3'b010:  source_word = window_padded[64 +: 128];
      3'b011:  source_word = window_padded[96 +: 128];
      3'b100:  source_word = window_padded[128 +: 128];
      default: source_word = window_padded[160 +: 128];
    endcase
  end

  // Count the frame's bytes from the word's start to the frame's end
  assign available      = (act_far ? 5'd16 : 5'd8) + {1'b0, act_bytes} - (shift_six ? 5'd6 : 5'd2);
  assign tail_available = {1'b0, act_bytes} - (shift_six ? 5'd6 : 5'd2);
  assign tail_possible  = act_far & (act_bytes > (shift_six ? 4'd6 : 4'd2));
  assign remaining_fits = remaining <= 11'd16;
  assign split_tail     = (available > 5'd16) & !remaining_fits;
  assign final_bytes    = (remaining < {6'd0, available}) ? remaining[4:0] : available;

  // Form payload words.
  // The word that completes the payload is held until the frame ends, since tuser and a short
  // frame are known only then.
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid   <= 1'b0;
      pack_hold    <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      pack_valid <= 1'b0;
      if (tail_pending) begin
        pack_valid   <= 1'b1;
        tail_pending <= 1'b0;
      end else if (act_emit && !pack_hold) begin
        pack_valid <= !remaining_fits;
        pack_hold  <= remaining_fits;
      end else if (act_finish && pack_hold) begin
        pack_valid <= 1'b1;
        pack_hold  <= 1'b0;
      end else if (act_finish) begin
        pack_valid   <= 1'b1;
        tail_pending <= split_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_pending) begin
      pack_word  <= source_word;
      pack_bytes <= (remaining < {6'd0, tail_available}) ? remaining[4:0] : tail_available;
      pack_last  <= 1'b1;
      pack_error <= act_error | (remaining > {6'd0, tail_available});
    end else if (act_emit && !pack_hold) begin
      pack_word  <= source_word;
      pack_bytes <= remaining_fits ? remaining[4:0] : 5'd16;
      pack_last  <= 1'b0;
      pack_error <= 1'b0;
    end else if (act_finish && pack_hold) begin
      pack_last  <= 1'b1;
      pack_error <= act_error;
    end else if (act_finish) begin
      pack_word  <= source_word;
      pack_bytes <= split_tail ? 5'd16 : final_bytes;
      pack_last  <= !split_tail;
      pack_error <= !split_tail & (act_error | (remaining > {6'd0, available}));
    end
  end

  // Count down the payload bytes not yet formed into words
  always_ff @(posedge clk) begin
    if (payload_start) begin
      remaining <= payload_length;
    end else if (!tail_pending && !pack_hold && ((act_emit && !remaining_fits) || (act_finish && split_tail))) begin
      remaining <= remaining - 11'd16;
    end
  end

  // Clear the bytes past the end of the payload
  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      pack_mask[8*byte_index +: 8] = {8{5'(byte_index) < pack_bytes}};
    end
  end

  // Queue the words for the top
  always_ff @(posedge clk) begin
    if (pack_valid) begin
      storage[write_pointer] <= {pack_error, pack_last, pack_bytes, pack_word & pack_mask};
    end
  end

  // Hold a packet's first word until the cycle after its header is offered.
  // The stage keeps the words of a packet whose header waits in the parser, and
  // hdr_ready and pld_ready are separate handshakes at the lane's ports.
  assign first_allowed = !first_next | (headers_ahead != 4'd0);
  assign load_output   = (stored != 4'd0) & (!pld_valid | pld_ready) & first_allowed;

  // Count the headers offered whose packet's first word is not yet offered
  always_ff @(posedge clk) begin
    if (rst) begin
      first_next    <= 1'b1;
      headers_ahead <= '0;
    end else begin
      if (load_output) begin
        first_next <= storage[read_pointer][133];
      end
      headers_ahead <= headers_ahead + {3'd0, header_offer} - {3'd0, load_output & first_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (pack_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 3'd1;
      end
      stored <= stored + {3'd0, pack_valid} - {3'd0, load_output};
    end
  end

  // Offer the head word on the payload port
  always_ff @(posedge clk) begin
    if (rst) begin
      pld_valid <= 1'b0;
      pld_bytes <= '0;
      pld_last  <= 1'b0;
      pld_error <= 1'b0;
    end else if (load_output) begin
      pld_valid <= 1'b1;
      pld_bytes <= storage[read_pointer][132:128];
      pld_last  <= storage[read_pointer][133];
      pld_error <= storage[read_pointer][134];
    end else if (pld_ready) begin
      pld_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      pld_data <= storage[read_pointer][127:0];
    end
  end

  // Report room for the two words that a closing beat may bring, and for one word.
  // A last beat that spills a second word blocks every beat until that word is
  // formed, since the word is taken from the window that the next beat shifts.
  assign outstanding = stored + {3'd0, pack_valid} + {3'd0, pack_hold} + {3'd0, act_emit | act_finish} + {3'd0, tail_pending};
  assign tail_block  = (act_finish & tail_possible) | tail_pending;
  assign stage_ready = (outstanding <= 4'(DEPTH - 2)) & !tail_block;
  assign stage_room  = (outstanding <= 4'(DEPTH - 1)) & !tail_block;
  assign stage_open  = !tail_block;

endmodule
