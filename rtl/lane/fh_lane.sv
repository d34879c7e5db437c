// Lane partition

module fh_lane #(
  parameter int MATCH_ENTRIES = 20
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [63:0]  rx_axis_tdata,
  input  logic [7:0]   rx_axis_tkeep,
  input  logic         rx_axis_tvalid,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tuser,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [5:0]   hdr_channel,
  output logic [63:0]  hdr_seq,
  output logic [15:0]  hdr_count,
  output logic [10:0]  hdr_length,
  output logic [63:0]  hdr_stamp,
  output logic         pld_valid,
  input  logic         pld_ready,
  output logic [127:0] pld_data,
  output logic [4:0]   pld_bytes,
  output logic         pld_last,
  output logic         pld_error,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [63:0]  time_count,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                           core_rst;
  logic                           rx_rst;

  logic                           write_enable;
  logic [63:0]                    write_data;
  logic [7:0]                     write_keep;
  logic                           write_last;
  logic                           write_error;
  logic                           write_hold;
  logic [4:0]                     write_used;
  logic                           core_reset_seen;
  logic [15:0]                    frames_gray;
  logic [15:0]                    dropped_gray;
  logic [15:0]                    truncated_gray;

  logic                           fifo_hold;
  logic                           rx_reset_seen;
  logic                           beat_valid;
  logic [63:0]                    beat_data;
  logic [7:0]                     beat_keep;
  logic                           beat_last;
  logic                           beat_error;
  logic                           frame_first;
  logic                           beat_take;

  logic                           key_capture;
  logic [31:0]                    key_group;
  logic [15:0]                    key_port;
  logic                           match_found;
  logic [5:0]                     match_channel_picked;
  logic [MATCH_ENTRIES-1:0][31:0] match_group;
  logic [MATCH_ENTRIES-1:0][15:0] match_port;
  logic [MATCH_ENTRIES-1:0][5:0]  match_channel;
  logic [MATCH_ENTRIES-1:0]       match_valid;

  logic                           stage_ready;
  logic                           stage_room;
  logic                           stage_open;
  logic                           window_shift;
  logic                           payload_start;
  logic [10:0]                    payload_length;
  logic                           vlan_tagged;
  logic                           word_emit;
  logic                           frame_finish;
  logic                           finish_far;
  logic [3:0]                     finish_bytes;
  logic                           finish_error;
  logic                           header_offer;
  logic                           discard_count;
  logic                           header_count;

  // Synchronize each domain's reset
  fh_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  fh_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .rst         (rx_rst)
  );

  // Receive side
  fh_lane_rx u_rx (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .rx_axis_tdata   (rx_axis_tdata),
    .rx_axis_tkeep   (rx_axis_tkeep),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tuser   (rx_axis_tuser),
    .write_hold      (write_hold),
    .write_used      (write_used),
    .core_reset_seen (core_reset_seen),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_keep      (write_keep),
    .write_last      (write_last),
    .write_error     (write_error),
    .frames_gray     (frames_gray),
    .dropped_gray    (dropped_gray),
    .truncated_gray  (truncated_gray)
  );

  // Crossing into core_clk
  fh_cdc_fifo u_fifo (
    .write_clk       (rx_clk),
    .write_rst       (rx_rst),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_keep      (write_keep),
    .write_last      (write_last),
    .write_error     (write_error),
    .write_hold      (write_hold),
    .write_used      (write_used),
    .write_far_reset (core_reset_seen),
    .read_clk        (core_clk),
    .read_rst        (core_rst),
    .read_take       (beat_take),
    .read_hold       (fifo_hold),
    .read_far_reset  (rx_reset_seen),
    .read_valid      (beat_valid),
    .read_data       (beat_data),
    .read_keep       (beat_keep),
    .read_last       (beat_last),
    .read_error      (beat_error),
    .read_start      (frame_first)
  );

  // Header parser
  fh_lane_parse u_parse (
    .clk            (core_clk),
    .rst            (core_rst),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_keep      (beat_keep),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .fifo_hold      (fifo_hold),
    .frame_first    (frame_first),
    .beat_take      (beat_take),
    .time_count     (time_count),
    .key_capture    (key_capture),
    .key_group      (key_group),
    .key_port       (key_port),
    .match_found    (match_found),
    .match_channel  (match_channel_picked),
    .stage_ready    (stage_ready),
    .stage_room     (stage_room),
    .stage_open     (stage_open),
    .window_shift   (window_shift),
    .payload_start  (payload_start),
    .payload_length (payload_length),
    .vlan_tagged    (vlan_tagged),
    .word_emit      (word_emit),
    .frame_finish   (frame_finish),
    .finish_far     (finish_far),
    .finish_bytes   (finish_bytes),
    .finish_error   (finish_error),
    .hdr_valid      (hdr_valid),
    .header_offer   (header_offer),
    .hdr_ready      (hdr_ready),
    .hdr_channel    (hdr_channel),
    .hdr_seq        (hdr_seq),
    .hdr_count      (hdr_count),
    .hdr_length     (hdr_length),
    .hdr_stamp      (hdr_stamp),
    .discard_count  (discard_count),
    .header_count   (header_count)
  );

  // Match table
  fh_lane_match #(.MATCH_ENTRIES(MATCH_ENTRIES)) u_match (
    .clk           (core_clk),
    .rst           (core_rst),
    .key_capture   (key_capture),
    .key_group     (key_group),
    .key_port      (key_port),
    .match_group   (match_group),
    .match_port    (match_port),
    .match_channel (match_channel),
    .match_valid   (match_valid),
    .found         (match_found),
    .channel       (match_channel_picked)
  );

  // Payload stage
  fh_lane_stage u_stage (
    .clk            (core_clk),
    .rst            (core_rst),
    .window_shift   (window_shift),
    .beat_data      (beat_data),
    .payload_start  (payload_start),
    .payload_length (payload_length),
    .vlan_tagged    (vlan_tagged),
    .word_emit      (word_emit),
    .frame_finish   (frame_finish),
    .finish_far     (finish_far),
    .finish_bytes   (finish_bytes),
    .finish_error   (finish_error),
    .header_offer   (header_offer),
    .stage_ready    (stage_ready),
    .stage_room     (stage_room),
    .stage_open     (stage_open),
    .pld_valid      (pld_valid),
    .pld_ready      (pld_ready),
    .pld_data       (pld_data),
    .pld_bytes      (pld_bytes),
    .pld_last       (pld_last),
    .pld_error      (pld_error)
  );

  // Configuration registers
  fh_lane_regs #(.MATCH_ENTRIES(MATCH_ENTRIES)) u_regs (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .match_group    (match_group),
    .match_port     (match_port),
    .match_channel  (match_channel),
    .match_valid    (match_valid),
    .frames_gray    (frames_gray),
    .dropped_gray   (dropped_gray),
    .truncated_gray (truncated_gray),
    .rx_reset_seen  (rx_reset_seen),
    .fifo_hold      (fifo_hold),
    .discard_count  (discard_count),
    .header_count   (header_count)
  );

  // Chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
