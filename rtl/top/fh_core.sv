// Sequencer, packet buffer and event output

module fh_core (
  input  logic               clk,
  input  logic               pbuf_clk,
  input  logic               rst,
  input  logic               scan_en,
  output logic               pbuf_clock_enable,

  input  logic [3:0]         hdr_valid,
  output logic [3:0]         hdr_ready,
  input  logic [3:0][5:0]    hdr_channel,
  input  logic [3:0][63:0]   hdr_seq,
  input  logic [3:0][15:0]   hdr_count,
  input  logic [3:0][10:0]   hdr_length,
  input  logic [3:0][63:0]   hdr_stamp,

  input  logic [3:0]         pld_valid,
  output logic [3:0]         pld_ready,
  input  logic [3:0][127:0]  pld_data,
  input  logic [3:0][4:0]    pld_bytes,
  input  logic [3:0]         pld_last,
  input  logic [3:0]         pld_error,

  output logic [127:0]       evt_axis_tdata,
  output logic [15:0]        evt_axis_tkeep,
  output logic               evt_axis_tlast,
  output logic [2:0]         evt_axis_tid,
  output logic               evt_axis_tuser,
  output logic               evt_axis_tvalid,
  input  logic               evt_axis_tready,

  input  logic [63:0]        time_count,
  input  logic [22:0]        gap_timeout,
  output logic [7:0]         free_cells,
  output logic [7:0]         count_event
);

  // Captured headers
  logic [3:0][5:0]   header_channel;
  logic [3:0][63:0]  header_seq;
  logic [3:0][15:0]  header_count;
  logic [3:0][10:0]  header_length;
  logic [3:0][63:0]  header_stamp;

  // Steering
  logic [3:0]        steer_start;
  logic              steer_cut;
  logic              steer_park;
  logic [3:0]        steer_done;
  logic [3:0]        head_valid;
  logic [3:0]        head_park;
  logic [3:0][127:0] head_data;
  logic [3:0][4:0]   head_bytes;
  logic [3:0]        head_last;
  logic [3:0]        head_error;
  logic [3:0]        cut_pop;
  logic [3:0]        park_pop;

  // Packet ends
  logic [3:0]        cut_end;
  logic              cut_end_error;
  logic [3:0]        park_end;
  logic              park_end_error;
  logic [3:0][6:0]   park_first_cell;
  logic [3:0][2:0]   park_cells;
  logic [3:0]        free_pending;
  logic [3:0]        free_taken;
  logic              standby_free;
  logic [6:0]        standby_first_cell;
  logic [2:0]        standby_cells;
  logic              standby_taken;

  // Cell reservations
  logic              reserve_valid;
  logic [2:0]        reserve_cells;
  logic              return_valid;
  logic [2:0]        return_cells;

  // Window SRAMs
  logic              window_read;
  logic [5:0]        window_read_address;
  logic [63:0]       window_seq_read_data;
  logic [63:0]       window_state_read_data;
  logic              window_write;
  logic [5:0]        window_write_address;
  logic [63:0]       window_seq_write_data;
  logic [63:0]       window_state_write_data;

  // Descriptors
  logic              desc_end_read;
  logic [7:0]        desc_end_address;
  logic [2:0]        desc_end_slot;
  logic [10:0]       desc_end_entry;
  logic              desc_end_enter;
  logic              desc_lookup_read;
  logic [7:0]        desc_lookup_address;
  logic [2:0]        desc_lookup_slot;
  logic [6:0]        desc_lookup_cell;
  logic [2:0]        desc_lookup_cells;
  logic              desc_enable;
  logic              desc_write;
  logic [7:0]        desc_address;
  logic [127:0]      desc_write_data;
  logic [127:0]      desc_read_data;

  // Stream 4
  logic              event_valid;
  logic              event_gap;
  logic              event_ready;
  logic [5:0]        event_channel;
  logic [63:0]       event_seq;
  logic [63:0]       event_count;
  logic [63:0]       event_stamp;
  logic [6:0]        event_cell;
  logic              release_taken;
  logic              gap_taken;
  logic              event_end;
  logic [5:0]        event_end_channel;
  logic [2:0]        queue_count;
  logic              beat_valid;
  logic [127:0]      beat_data;
  logic [4:0]        beat_bytes;
  logic              beat_last;
  logic [5:0]        beat_channel;
  logic              reader_idle;

  // Packet-buffer banks
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [127:0]      bank_write_data;
  logic [7:0][127:0] bank_read_data;

  fh_seq u_seq (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .hdr_valid               (hdr_valid),
    .hdr_ready               (hdr_ready),
    .hdr_channel             (hdr_channel),
    .hdr_seq                 (hdr_seq),
    .hdr_count               (hdr_count),
    .hdr_length              (hdr_length),
    .hdr_stamp               (hdr_stamp),
    .header_channel          (header_channel),
    .header_seq              (header_seq),
    .header_count            (header_count),
    .header_length           (header_length),
    .header_stamp            (header_stamp),
    .steer_start             (steer_start),
    .steer_cut               (steer_cut),
    .steer_park              (steer_park),
    .steer_done              (steer_done),
    .cut_end                 (cut_end),
    .cut_end_error           (cut_end_error),
    .park_end                (park_end),
    .park_end_error          (park_end_error),
    .park_first_cell         (park_first_cell),
    .park_cells              (park_cells),
    .free_pending            (free_pending),
    .free_taken              (free_taken),
    .standby_free            (standby_free),
    .standby_first_cell      (standby_first_cell),
    .standby_cells           (standby_cells),
    .standby_taken           (standby_taken),
    .free_cells              (free_cells),
    .reserve_valid           (reserve_valid),
    .reserve_cells           (reserve_cells),
    .return_valid            (return_valid),
    .return_cells            (return_cells),
    .window_read             (window_read),
    .window_read_address     (window_read_address),
    .window_seq_read_data    (window_seq_read_data),
    .window_state_read_data  (window_state_read_data),
    .window_write            (window_write),
    .window_write_address    (window_write_address),
    .window_seq_write_data   (window_seq_write_data),
    .window_state_write_data (window_state_write_data),
    .desc_end_read           (desc_end_read),
    .desc_end_address        (desc_end_address),
    .desc_end_slot           (desc_end_slot),
    .desc_end_entry          (desc_end_entry),
    .desc_end_enter          (desc_end_enter),
    .desc_lookup_read        (desc_lookup_read),
    .desc_lookup_address     (desc_lookup_address),
    .desc_lookup_slot        (desc_lookup_slot),
    .desc_lookup_cell        (desc_lookup_cell),
    .desc_lookup_cells       (desc_lookup_cells),
    .event_valid             (event_valid),
    .event_gap               (event_gap),
    .event_ready             (event_ready),
    .event_channel           (event_channel),
    .event_seq               (event_seq),
    .event_count             (event_count),
    .event_stamp             (event_stamp),
    .event_cell              (event_cell),
    .event_taken             (release_taken | gap_taken),
    .event_end               (event_end),
    .event_end_channel       (event_end_channel),
    .time_count              (time_count),
    .gap_timeout             (gap_timeout),
    .count_event             (count_event)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fh_steer #(.LANE(8'(lane))) u_steer (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .pld_valid  (pld_valid[lane]),
      .pld_ready  (pld_ready[lane]),
      .pld_data   (pld_data[lane]),
      .pld_bytes  (pld_bytes[lane]),
      .pld_last   (pld_last[lane]),
      .pld_error  (pld_error[lane]),
      .start      (steer_start[lane]),
      .cut        (steer_cut),
      .park       (steer_park),
      .channel    (header_channel[lane]),
      .seq        (header_seq[lane]),
      .count      (header_count[lane]),
      .length     (header_length[lane]),
      .stamp      (header_stamp[lane]),
      .done       (steer_done[lane]),
      .head_valid (head_valid[lane]),
      .head_park  (head_park[lane]),
      .head_data  (head_data[lane]),
      .head_bytes (head_bytes[lane]),
      .head_last  (head_last[lane]),
      .head_error (head_error[lane]),
      .head_pop   (cut_pop[lane] | park_pop[lane])
    );
  end

  fh_desc u_desc_control (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .end_read        (desc_end_read),
    .end_address     (desc_end_address),
    .end_slot        (desc_end_slot),
    .end_entry       (desc_end_entry),
    .end_enter       (desc_end_enter),
    .lookup_read     (desc_lookup_read),
    .lookup_address  (desc_lookup_address),
    .lookup_slot     (desc_lookup_slot),
    .lookup_cell     (desc_lookup_cell),
    .lookup_cells    (desc_lookup_cells),
    .sram_enable     (desc_enable),
    .sram_write      (desc_write),
    .sram_address    (desc_address),
    .sram_write_data (desc_write_data),
    .sram_read_data  (desc_read_data)
  );

  fh_pbuf u_pbuf (
    .clk                (clk),
    .pbuf_clk           (pbuf_clk),
    .rst                (rst),
    .pbuf_clock_enable  (pbuf_clock_enable),
    .reserve_valid      (reserve_valid),
    .reserve_cells      (reserve_cells),
    .return_valid       (return_valid),
    .return_cells       (return_cells),
    .free_cells         (free_cells),
    .head_valid         (head_valid),
    .head_park          (head_park),
    .head_data          (head_data),
    .head_last          (head_last),
    .head_error         (head_error),
    .park_pop           (park_pop),
    .park_end           (park_end),
    .park_end_error     (park_end_error),
    .park_first_cell    (park_first_cell),
    .park_cells         (park_cells),
    .free_pending       (free_pending),
    .free_taken         (free_taken),
    .standby_free       (standby_free),
    .standby_first_cell (standby_first_cell),
    .standby_cells      (standby_cells),
    .standby_taken      (standby_taken),
    .event_valid        (event_valid),
    .event_gap          (event_gap),
    .event_ready        (event_ready),
    .event_channel      (event_channel),
    .event_cell         (event_cell),
    .release_taken      (release_taken),
    .queue_count        (queue_count),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_bytes         (beat_bytes),
    .beat_last          (beat_last),
    .beat_channel       (beat_channel),
    .reader_idle        (reader_idle),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  fh_evt_out u_evt_out (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (head_valid),
    .lane_park         (head_park),
    .lane_data         (head_data),
    .lane_bytes        (head_bytes),
    .lane_last         (head_last),
    .lane_error        (head_error),
    .lane_pop          (cut_pop),
    .cut_end           (cut_end),
    .cut_end_error     (cut_end_error),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_last         (beat_last),
    .beat_channel      (beat_channel),
    .reader_idle       (reader_idle),
    .queue_count       (queue_count),
    .event_valid       (event_valid),
    .event_gap         (event_gap),
    .event_channel     (event_channel),
    .event_seq         (event_seq),
    .event_count       (event_count),
    .event_stamp       (event_stamp),
    .gap_taken         (gap_taken),
    .event_end         (event_end),
    .event_end_channel (event_end_channel),
    .evt_axis_tdata    (evt_axis_tdata),
    .evt_axis_tkeep    (evt_axis_tkeep),
    .evt_axis_tlast    (evt_axis_tlast),
    .evt_axis_tid      (evt_axis_tid),
    .evt_axis_tuser    (evt_axis_tuser),
    .evt_axis_tvalid   (evt_axis_tvalid),
    .evt_axis_tready   (evt_axis_tready)
  );

  // Window state: next expected in one SRAM, bitmap, deadline and flags in the other
  fh_sram_window u_window_seq (
    .clk           (clk),
    .read_enable   (window_read),
    .read_address  (window_read_address),
    .read_data     (window_seq_read_data),
    .write_enable  (window_write),
    .write_address (window_write_address),
    .write_data    (window_seq_write_data)
  );

  fh_sram_window u_window_state (
    .clk           (clk),
    .read_enable   (window_read),
    .read_address  (window_read_address),
    .read_data     (window_state_read_data),
    .write_enable  (window_write),
    .write_address (window_write_address),
    .write_data    (window_state_write_data)
  );

  fh_sram_bank u_desc (
    .clk        (clk),
    .enable     (desc_enable),
    .write      (desc_write),
    .address    (desc_address),
    .write_data (desc_write_data),
    .read_data  (desc_read_data)
  );

  // Packet-buffer banks, beat b of a cell in bank b mod 8
  fh_sram_bank u_pbuf_bank0 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  fh_sram_bank u_pbuf_bank1 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  fh_sram_bank u_pbuf_bank2 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  fh_sram_bank u_pbuf_bank3 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  fh_sram_bank u_pbuf_bank4 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[4])
  );

  fh_sram_bank u_pbuf_bank5 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[5])
  );

  fh_sram_bank u_pbuf_bank6 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[6])
  );

  fh_sram_bank u_pbuf_bank7 (
    .clk        (pbuf_clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[7])
  );

endmodule
