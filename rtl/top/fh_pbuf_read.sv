// Packet-buffer release reader

module fh_pbuf_read (
  input  logic              pbuf_clk,
  input  logic              rst,
  input  logic              running,

  input  logic              event_valid,
  input  logic              event_gap,
  input  logic              event_ready,
  input  logic [5:0]        event_channel,
  input  logic [6:0]        event_cell,
  output logic              release_taken,

  input  logic [2:0]        queue_count,

  output logic [7:0]        issue_bank,
  output logic [7:0]        read_bank,
  output logic [7:0]        read_address,
  input  logic [7:0][127:0] bank_read_data,

  output logic              reader_link,
  output logic [6:0]        reader_cell,
  input  logic [6:0]        link_next,
  output logic              reader_free,

  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic [4:0]        beat_bytes,
  output logic              beat_last,
  output logic [5:0]        beat_channel,

  output logic              idle,
  output logic              active
);

  logic         reading;
  logic [6:0]   beat;
  logic         length_known;
  logic [3:0]   last_bytes;
  logic [6:0]   total;
  logic [5:0]   channel;
  logic [6:0]   current_cell;

  logic         read_valid;
  logic [6:0]   read_beat;
  logic         data_valid;
  logic [7:0]   data_bank;
  logic [6:0]   data_beat;

  logic [2:0]   in_flight;
  logic         credit;
  logic         more;
  logic         issue;
  logic         next_cell;
  logic         finish;
  logic         take;

  // Take a release once the previous one has left the banks
  assign idle          = ~reading & ~read_valid & ~data_valid;
  assign take          = event_valid & ~event_gap & event_ready & idle;
  assign release_taken = take & running;

  // Issue one beat a cycle while the queue ahead of the output has room.
  // Beats 0 to 2 always exist; the rest wait for the length in beat 0.
  assign in_flight = {2'd0, read_valid} + {2'd0, data_valid};
  assign credit    = ((queue_count + in_flight) < 3'd4);
  assign more      = length_known ? (beat < total) : (beat < 7'd3);
  assign issue     = reading & credit & more;
  assign next_cell     = issue & (beat[3:0] == 4'd15) & ((beat + 7'd1) < total);
  assign finish    = reading & length_known & (beat == total);

  assign issue_bank  = issue ? (8'd1 << beat[2:0]) : 8'd0;
  assign reader_link = next_cell;
  assign reader_cell = current_cell;
  assign reader_free = next_cell | finish;

  always_ff @(posedge pbuf_clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      read_bank  <= '0;
    end else begin
      if (take) begin
        reading <= 1'b1;
      end else if (finish) begin
        reading <= 1'b0;
      end
      read_valid <= issue;
      read_bank  <= issue_bank;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge pbuf_clk) begin
    if (take) begin
      current_cell <= event_cell;
      channel      <= event_channel;
      beat         <= 7'd0;
    end else if (issue) begin
      beat <= beat + 7'd1;
      if (next_cell) begin
        current_cell <= link_next;
      end
    end
    read_address <= {current_cell, beat[3]};
    read_beat    <= beat;
    data_bank    <= read_bank;
    data_beat    <= read_beat;
  end

  // Bank read data
  always_comb begin
    beat_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      beat_data = beat_data | (bank_read_data[bank] & {128{data_bank[bank]}});
    end
  end

  // Length from header beat 0
  always_ff @(posedge pbuf_clk) begin
    if (rst) begin
      length_known <= 1'b0;
    end else if (take) begin
      length_known <= 1'b0;
    end else if (data_valid & (data_beat == 7'd0)) begin
      length_known <= 1'b1;
    end
    if (data_valid & (data_beat == 7'd0)) begin
      last_bytes <= beat_data[51:48];
      total  <= 7'd2 + 7'((beat_data[58:48] + 11'd15) >> 4);
    end
  end

  assign beat_valid   = data_valid & running;
  assign beat_last    = length_known & (data_beat == (total - 7'd1));
  assign beat_bytes   = (beat_last & (last_bytes != 4'd0)) ? {1'b0, last_bytes} : 5'd16;
  assign beat_channel = channel;

  assign active = ~idle;

endmodule
