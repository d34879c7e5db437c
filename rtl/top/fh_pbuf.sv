// Packet buffer

module fh_pbuf (
  input  logic              clk,
  input  logic              pbuf_clk,
  input  logic              rst,
  output logic              pbuf_clock_enable,

  input  logic              reserve_valid,
  input  logic [2:0]        reserve_cells,
  input  logic              return_valid,
  input  logic [2:0]        return_cells,
  output logic [7:0]        free_cells,

  input  logic [3:0]        head_valid,
  input  logic [3:0]        head_park,
  input  logic [3:0][127:0] head_data,
  input  logic [3:0]        head_last,
  input  logic [3:0]        head_error,
  output logic [3:0]        park_pop,

  output logic [3:0]        park_end,
  output logic              park_end_error,
  output logic [3:0][6:0]   park_first_cell,
  output logic [3:0][2:0]   park_cells,

  input  logic [3:0]        free_pending,
  output logic [3:0]        free_taken,
  input  logic              standby_free,
  input  logic [6:0]        standby_first_cell,
  input  logic [2:0]        standby_cells,
  output logic              standby_taken,

  input  logic              event_valid,
  input  logic              event_gap,
  input  logic              event_ready,
  input  logic [5:0]        event_channel,
  input  logic [6:0]        event_cell,
  output logic              release_taken,

  input  logic [2:0]        queue_count,
  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic [4:0]        beat_bytes,
  output logic              beat_last,
  output logic [5:0]        beat_channel,
  output logic              reader_idle,

  output logic [7:0]        bank_enable,
  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic [127:0]      bank_write_data,
  input  logic [7:0][127:0] bank_read_data
);

  logic         running;
  logic         cells_active;
  logic         write_active;
  logic         read_active;

  logic [6:0]   next_free;
  logic         allocate_ok;
  logic         allocate;
  logic         link_write;
  logic [6:0]   link_write_cell;
  logic [6:0]   link_write_next;

  logic         reader_link;
  logic [6:0]   reader_cell;
  logic [6:0]   link_next;
  logic         reader_free;

  logic [7:0]   issue_bank;
  logic [7:0]   read_bank;
  logic [7:0]   read_address;
  logic [7:0]   write_bank;
  logic [7:0]   write_address;

  // Run the buffer clock while cells are reserved or any stage holds work.
  // The enable is registered, so it also tells this cycle whether the
  // buffer clock will rise at its end, and every transfer between the two
  // clocks is qualified with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pbuf_clock_enable <= 1'b0;
    end else begin
      pbuf_clock_enable <= (free_cells != 8'd128)
                         | cells_active
                         | write_active
                         | read_active
                         | (free_pending != 4'd0)
                         | standby_free
                         | (event_valid & ~event_gap)
                         | ((head_valid & head_park) != 4'd0);
    end
  end

  assign running = pbuf_clock_enable;

  fh_pbuf_cells u_cells (
    .clk                (clk),
    .pbuf_clk           (pbuf_clk),
    .rst                (rst),
    .running            (running),
    .reserve_valid      (reserve_valid),
    .reserve_cells      (reserve_cells),
    .return_valid       (return_valid),
    .return_cells       (return_cells),
    .free_cells         (free_cells),
    .allocate           (allocate),
    .next_free          (next_free),
    .allocate_ok        (allocate_ok),
    .link_write         (link_write),
    .link_write_cell    (link_write_cell),
    .link_write_next    (link_write_next),
    .reader_link        (reader_link),
    .reader_cell        (reader_cell),
    .link_next          (link_next),
    .reader_free        (reader_free),
    .reader_free_cell   (reader_cell),
    .free_pending       (free_pending),
    .park_first_cell    (park_first_cell),
    .park_cells         (park_cells),
    .free_taken         (free_taken),
    .standby_free       (standby_free),
    .standby_first_cell (standby_first_cell),
    .standby_cells      (standby_cells),
    .standby_taken      (standby_taken),
    .active             (cells_active)
  );

  fh_pbuf_write u_write (
    .pbuf_clk        (pbuf_clk),
    .rst             (rst),
    .running         (running),
    .head_valid      (head_valid),
    .head_park       (head_park),
    .head_data       (head_data),
    .head_last       (head_last),
    .head_error      (head_error),
    .park_pop        (park_pop),
    .park_end        (park_end),
    .park_end_error  (park_end_error),
    .park_first_cell (park_first_cell),
    .park_cells      (park_cells),
    .reader_bank     (issue_bank),
    .next_free       (next_free),
    .allocate_ok     (allocate_ok),
    .allocate        (allocate),
    .link_write      (link_write),
    .link_write_cell (link_write_cell),
    .link_write_next (link_write_next),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (bank_write_data),
    .active          (write_active)
  );

  fh_pbuf_read u_read (
    .pbuf_clk       (pbuf_clk),
    .rst            (rst),
    .running        (running),
    .event_valid    (event_valid),
    .event_gap      (event_gap),
    .event_ready    (event_ready),
    .event_channel  (event_channel),
    .event_cell     (event_cell),
    .release_taken  (release_taken),
    .queue_count    (queue_count),
    .issue_bank     (issue_bank),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .bank_read_data (bank_read_data),
    .reader_link    (reader_link),
    .reader_cell    (reader_cell),
    .link_next      (link_next),
    .reader_free    (reader_free),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_bytes     (beat_bytes),
    .beat_last      (beat_last),
    .beat_channel   (beat_channel),
    .idle           (reader_idle),
    .active         (read_active)
  );

  // Bank pins, straight from the read and write stages
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank]  = read_bank[bank] | write_bank[bank];
      bank_write[bank]   = write_bank[bank];
      bank_address[bank] = read_bank[bank] ? read_address : write_address;
    end
  end

endmodule
