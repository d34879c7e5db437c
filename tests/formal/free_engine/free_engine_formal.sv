// Free engine requester proof

module free_engine_formal (
  input  logic             clk,
  input  logic             reset_in,
  input  logic [3:0]       hdr_valid,
  input  logic [3:0][5:0]  hdr_channel,
  input  logic [3:0][63:0] hdr_seq,
  input  logic [3:0][15:0] hdr_count,
  input  logic [3:0][10:0] hdr_length,
  input  logic [3:0][63:0] hdr_stamp,
  input  logic [3:0]       pld_valid,
  input  logic [3:0][127:0] pld_data,
  input  logic [3:0][4:0]  pld_bytes,
  input  logic [3:0]       pld_last,
  input  logic [3:0]       pld_error,
  input  logic             evt_axis_tready,
  input  logic [63:0]      time_count,
  input  logic [22:0]      gap_timeout
);

  logic              rst;
  logic              scan_en;
  logic              pbuf_clk;
  logic              pbuf_clock_enable;
  logic [3:0]        hdr_ready;
  logic [3:0]        pld_ready;
  logic [127:0]      evt_axis_tdata;
  logic [15:0]       evt_axis_tkeep;
  logic              evt_axis_tlast;
  logic [2:0]        evt_axis_tid;
  logic              evt_axis_tuser;
  logic              evt_axis_tvalid;
  logic [7:0]        free_cells;
  logic [7:0]        count_event;

  // Hold reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  assign rst = reset_in | ~started;

  // Functional mode only
  assign scan_en = 1'b0;

  // Packet-buffer gate as placed in fh_top
  fh_clock_gate u_pbuf_gate (
    .clk         (clk),
    .enable      (pbuf_clock_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pbuf_clk)
  );

  fh_core u_core (
    .clk               (clk),
    .pbuf_clk          (pbuf_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pbuf_clock_enable (pbuf_clock_enable),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_channel       (hdr_channel),
    .hdr_seq           (hdr_seq),
    .hdr_count         (hdr_count),
    .hdr_length        (hdr_length),
    .hdr_stamp         (hdr_stamp),
    .pld_valid         (pld_valid),
    .pld_ready         (pld_ready),
    .pld_data          (pld_data),
    .pld_bytes         (pld_bytes),
    .pld_last          (pld_last),
    .pld_error         (pld_error),
    .evt_axis_tdata    (evt_axis_tdata),
    .evt_axis_tkeep    (evt_axis_tkeep),
    .evt_axis_tlast    (evt_axis_tlast),
    .evt_axis_tid      (evt_axis_tid),
    .evt_axis_tuser    (evt_axis_tuser),
    .evt_axis_tvalid   (evt_axis_tvalid),
    .evt_axis_tready   (evt_axis_tready),
    .time_count        (time_count),
    .gap_timeout       (gap_timeout),
    .free_cells        (free_cells),
    .count_event       (count_event)
  );

  // Count each lane's payload beats within the packet
  logic [3:0][6:0] payload_beats;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        payload_beats[lane] <= 7'd0;
      end else if (pld_valid[lane] && pld_ready[lane]) begin
        payload_beats[lane] <= pld_last[lane] ? 7'd0 : payload_beats[lane] + 7'd1;
      end
    end
  end

  // A packet carries at most 1,472 payload bytes, 92 beats of 16 bytes
  // (interface, Receive stream), so a park takes at most 6 cells
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (pld_valid[lane] && payload_beats[lane] == 7'd91) begin
        assume (pld_last[lane]);
      end
    end
  end

  // A standby's descriptor slot holds the cell count that its end step
  // wrote, 1 to 6 (specification, Header decisions)
  always_comb begin
    if (u_core.u_seq.standby_fill) begin
      assume (u_core.desc_lookup_cells >= 3'd1 && u_core.desc_lookup_cells <= 3'd6);
    end
  end

  // Every header carries 16 to 1,472 payload bytes (interface, Receive
  // stream), and the reader takes a packet's length back from the first
  // header beat that its park wrote
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      assume (hdr_length[lane] >= 11'd16 && hdr_length[lane] <= 11'd1472);
    end
    if (u_core.u_pbuf.u_read.data_valid && u_core.u_pbuf.u_read.data_beat == 7'd0) begin
      assume (u_core.u_pbuf.u_read.beat_data[58:48] >= 11'd16 && u_core.u_pbuf.u_read.beat_data[58:48] <= 11'd1472);
    end
  end

  // Request vector of the free engine
  logic [4:0] request;
  assign request = {u_core.standby_free, u_core.free_pending};

  always_comb begin
    if (!rst) begin
      not_all_five: assert (request != 5'b11111);
    end
  end

  always_comb begin
    if (!rst) begin
      payload_bound: assert (payload_beats[0] <= 7'd91 && payload_beats[1] <= 7'd91
                             && payload_beats[2] <= 7'd91 && payload_beats[3] <= 7'd91);
    end
  end

endmodule
