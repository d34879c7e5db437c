// Packet-buffer writers and bank scheduler

module fh_pbuf_write (
  input  logic              pbuf_clk,
  input  logic              rst,
  input  logic              running,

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

  input  logic [7:0]        reader_bank,

  input  logic [6:0]        next_free,
  input  logic              allocate_ok,
  output logic              allocate,
  output logic              link_write,
  output logic [6:0]        link_write_cell,
  output logic [6:0]        link_write_next,

  output logic [7:0]        write_bank,
  output logic [7:0]        write_address,
  output logic [127:0]      write_data,

  output logic              active
);

  logic [3:0]       writing;
  logic [3:0][6:0]  current_cell;
  logic [3:0][3:0]  beat;

  logic [3:0]       needs_cell;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic             granted;
  logic [1:0]       grant_lane;
  logic [1:0]       turn;
  logic [6:0]       target_cell;
  logic [3:0]       target_beat;
  logic [127:0]     grant_data;
  logic [3:0][6:0]  first_cell;
  logic [3:0][2:0]  cells;
  logic [3:0]       lane_beat;

  // A lane is eligible when its bank is not the reader's and a new cell is at hand
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_beat        = beat[lane];
      needs_cell[lane] = (lane_beat == 4'd0);
      eligible[lane]   = head_valid[lane] & head_park[lane]
                       & ~reader_bank[lane_beat[2:0]]
                       & (~needs_cell[lane] | allocate_ok);
    end
  end

  // One write a cycle, round-robin over the lanes
  always_comb begin
    granted    = 1'b0;
    grant_lane = turn;
    for (int distance = 3; distance >= 0; distance--) begin
      if (eligible[2'(turn + 2'(distance))]) begin
        granted    = 1'b1;
        grant_lane = 2'(turn + 2'(distance));
      end
    end
    grant = '0;
    grant[grant_lane] = granted;
  end

  assign park_pop        = grant & {4{running}};
  assign park_end        = grant & head_last & {4{running}};
  assign park_end_error  = head_error[grant_lane];
  assign park_first_cell = first_cell;
  assign park_cells      = cells;

  assign target_beat     = beat[grant_lane];
  assign target_cell     = needs_cell[grant_lane] ? next_free : current_cell[grant_lane];
  assign grant_data      = head_data[grant_lane];
  assign allocate        = granted & needs_cell[grant_lane];
  assign link_write      = allocate & writing[grant_lane];
  assign link_write_cell = current_cell[grant_lane];
  assign link_write_next = next_free;

  // Writer state per lane
  always_ff @(posedge pbuf_clk) begin
    if (rst) begin
      writing <= '0;
      beat    <= '0;
      turn    <= 2'd0;
    end else if (granted) begin
      turn                <= grant_lane + 2'd1;
      writing[grant_lane] <= ~head_last[grant_lane];
      beat[grant_lane]    <= head_last[grant_lane] ? 4'd0 : target_beat + 4'd1;
    end
  end

  always_ff @(posedge pbuf_clk) begin
    if (granted) begin
      current_cell[grant_lane] <= target_cell;
      if (allocate & ~writing[grant_lane]) begin
        first_cell[grant_lane] <= next_free;
        cells[grant_lane]      <= 3'd1;
      end else if (allocate) begin
        cells[grant_lane] <= cells[grant_lane] + 3'd1;
      end
    end
  end

  // Write stage, which drives the bank pins on the next edge
  always_ff @(posedge pbuf_clk) begin
    if (rst) begin
      write_bank <= '0;
    end else begin
      write_bank <= granted ? (8'd1 << target_beat[2:0]) : 8'd0;
    end
    write_address <= {target_cell, target_beat[3]};
    write_data    <= grant_data;
  end

  assign active = (writing != 4'd0) | (write_bank != 8'd0);

endmodule
