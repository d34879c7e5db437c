// Lane registers

module fh_lane_regs #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           cfg_req,
  input  logic                           cfg_write,
  input  logic [11:0]                    cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  output logic [MATCH_ENTRIES-1:0][31:0] match_group,
  output logic [MATCH_ENTRIES-1:0][15:0] match_port,
  output logic [MATCH_ENTRIES-1:0][5:0]  match_channel,
  output logic [MATCH_ENTRIES-1:0]       match_valid,
  input  logic [15:0]                    frames_gray,
  input  logic [15:0]                    dropped_gray,
  input  logic [15:0]                    truncated_gray,
  input  logic                           rx_reset_seen,
  input  logic                           fifo_hold,
  input  logic                           discard_count,
  input  logic                           header_count
);

  // Word addresses of the counter block (byte offset 0x800 up)
  localparam logic [9:0] RX_FRAMES     = 10'h200;
  localparam logic [9:0] RX_DROPPED    = 10'h201;
  localparam logic [9:0] RX_TRUNCATED  = 10'h202;
  localparam logic [9:0] PARSE_DISCARD = 10'h203;
  localparam logic [9:0] HEADERS       = 10'h204;
  localparam logic [9:0] ENTRIES       = 10'h205;

  logic                     request_valid;
  logic                     request_write;
  logic [9:0]               request_word;
  logic [31:0]              request_data;
  logic                     decode_valid;
  logic                     decode_write;
  logic [MATCH_ENTRIES-1:0] group_select;
  logic [MATCH_ENTRIES-1:0] control_select;
  logic [9:0]               decode_word;
  logic [31:0]              table_data;
  logic [31:0]              register_data;

  logic [15:0]              frames_seen;
  logic [15:0]              dropped_seen;
  logic [15:0]              truncated_seen;
  logic [15:0]              frames_total;
  logic [15:0]              dropped_total;
  logic [15:0]              truncated_total;
  logic [31:0]              discards_total;
  logic [31:0]              headers_total;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Register the request.
  // The request fields stay put until the acknowledge, since only one request is outstanding.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_word  <= cfg_addr[11:2];
      request_data  <= cfg_wdata;
    end
  end

  // Decode the entry into registered selects. Offsets 0x000 to 0x7FF hold 256 slots of two words.
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_write <= request_write;
    decode_word  <= request_word;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      group_select[entry]   <= request_valid & !request_word[9] & (request_word[8:1] == 8'(entry)) & !request_word[0];
      control_select[entry] <= request_valid & !request_word[9] & (request_word[8:1] == 8'(entry)) & request_word[0];
    end
  end

  // Write the match table
  always_ff @(posedge clk) begin
    if (rst) begin
      match_group   <= '0;
      match_port    <= '0;
      match_channel <= '0;
      match_valid   <= '0;
    end else if (decode_valid && decode_write) begin
      for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
        if (group_select[entry]) begin
          match_group[entry] <= request_data;
        end
        if (control_select[entry]) begin
          match_port[entry]    <= request_data[15:0];
          match_channel[entry] <= request_data[21:16];
          match_valid[entry]   <= request_data[31];
        end
      end
    end
  end

  // Bring the receive-side counts into this clock
  fh_sync #(.WIDTH(16)) u_frames_sync (
    .clk      (clk),
    .async_in (frames_gray),
    .sync_out (frames_seen)
  );

  fh_sync #(.WIDTH(16)) u_dropped_sync (
    .clk      (clk),
    .async_in (dropped_gray),
    .sync_out (dropped_seen)
  );

  fh_sync #(.WIDTH(16)) u_truncated_sync (
    .clk      (clk),
    .async_in (truncated_gray),
    .sync_out (truncated_seen)
  );

  // Clear the copies while the receive side is in reset, and hold them while the FIFO holds the reader.
  // The receive side clears its Gray codes after the FIFO's reset request, so a copy never takes the
  // partly cleared code that the synchronizers can show during the jump.
  always_ff @(posedge clk) begin
    if (rx_reset_seen) begin
      frames_total    <= '0;
      dropped_total   <= '0;
      truncated_total <= '0;
    end else if (!fifo_hold) begin
      frames_total    <= gray_to_binary(frames_seen);
      dropped_total   <= gray_to_binary(dropped_seen);
      truncated_total <= gray_to_binary(truncated_seen);
    end
  end

  // Count discarded frames and headers sent
  fh_lane_counter #(.WIDTH(32)) u_discards (
    .clk        (clk),
    .rst        (rst),
    .increment  (discard_count),
    .count      (discards_total)
  );

  fh_lane_counter #(.WIDTH(32)) u_headers (
    .clk        (clk),
    .rst        (rst),
    .increment  (header_count),
    .count      (headers_total)
  );

  // Select the read data
  always_comb begin
    table_data = '0;
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      table_data = table_data | ({32{group_select[entry]}} & match_group[entry]);
      table_data = table_data | ({32{control_select[entry]}} & {match_valid[entry], 9'd0, match_channel[entry], match_port[entry]});
    end
  end

  always_comb begin
    case (decode_word)
      RX_FRAMES:     register_data = {16'd0, frames_total};
      RX_DROPPED:    register_data = {16'd0, dropped_total};
      RX_TRUNCATED:  register_data = {16'd0, truncated_total};
      PARSE_DISCARD: register_data = discards_total;
      HEADERS:       register_data = headers_total;
      ENTRIES:       register_data = 32'(MATCH_ENTRIES);
      default:       register_data = table_data;
    endcase
  end

  // Acknowledge three cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= decode_valid;
      cfg_rdata <= (decode_valid && !decode_write) ? register_data : 32'd0;
    end
  end

endmodule
