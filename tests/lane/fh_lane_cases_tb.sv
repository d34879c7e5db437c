// Lane cases at the partition ports
`timescale 1ps/1ps

module fh_lane_cases_tb;

  localparam int CORE_HALF_PS = 500;
  localparam int RX_HALF_PS = 1280;
  localparam int CORE_DRIVE_PS = 100;
  localparam int RX_DRIVE_PS = 200;
  localparam int RX_RESET_DRIVE_PS = 600;
  localparam int CORE_RESET_CYCLES = 100;
  localparam int RX_RESET_CYCLES = 40;
  localparam int HANDSHAKE_PS = 25_000;

  localparam logic [31:0] GROUP = 32'hE000_2A07;
  localparam logic [15:0] PORT = 16'd30001;
  localparam logic [15:0] OTHER_PORT = 16'd30002;
  localparam logic [5:0]  CHANNEL_OLD = 6'd10;
  localparam logic [5:0]  CHANNEL_NEW = 6'd50;

  localparam logic [11:0] MATCH_GROUP_0 = 12'h000;
  localparam logic [11:0] MATCH_CTRL_0 = 12'h004;
  localparam logic [11:0] RX_FRAMES = 12'h800;
  localparam logic [11:0] RX_DROPPED = 12'h804;
  localparam logic [11:0] RX_TRUNCATED = 12'h808;

  // Clocks
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_realign = 1'b0;
  int   core_phase_ps = 0;

  always #RX_HALF_PS rx_clk = ~rx_clk;

  // Move the core clock on request so that a rising edge falls phase_ps after a rising rx_clk edge.
  // The low time before that edge is stretched, which the RTL does not notice.
  initial begin
    #300;
    forever begin
      core_clk = 1'b1;
      #CORE_HALF_PS;
      core_clk = 1'b0;
      #CORE_HALF_PS;
      if (core_realign) begin
        @(posedge rx_clk);
        #(core_phase_ps);
        core_realign = 1'b0;
      end
    end
  end

  logic [63:0] time_count = 64'd0;

  always @(posedge core_clk) begin
    time_count <= time_count + 64'd1;
  end

  // Lane ports
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [63:0]  rx_axis_tdata = 64'd0;
  logic [7:0]   rx_axis_tkeep = 8'd0;
  logic         rx_axis_tvalid = 1'b0;
  logic         rx_axis_tlast = 1'b0;
  logic         rx_axis_tuser = 1'b0;
  logic         hdr_valid;
  logic         hdr_ready = 1'b0;
  logic [5:0]   hdr_channel;
  logic [63:0]  hdr_seq;
  logic [15:0]  hdr_count;
  logic [10:0]  hdr_length;
  logic [63:0]  hdr_stamp;
  logic         pld_valid;
  logic         pld_ready = 1'b0;
  logic [127:0] pld_data;
  logic [4:0]   pld_bytes;
  logic         pld_last;
  logic         pld_error;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = 12'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [1:0]   scan_out;

  fh_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_axis_tdata  (rx_axis_tdata),
    .rx_axis_tkeep  (rx_axis_tkeep),
    .rx_axis_tvalid (rx_axis_tvalid),
    .rx_axis_tlast  (rx_axis_tlast),
    .rx_axis_tuser  (rx_axis_tuser),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_channel    (hdr_channel),
    .hdr_seq        (hdr_seq),
    .hdr_count      (hdr_count),
    .hdr_length     (hdr_length),
    .hdr_stamp      (hdr_stamp),
    .pld_valid      (pld_valid),
    .pld_ready      (pld_ready),
    .pld_data       (pld_data),
    .pld_bytes      (pld_bytes),
    .pld_last       (pld_last),
    .pld_error      (pld_error),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .time_count     (time_count),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  string case_name;
  bit    lane_case_failed = 1'b0;
  int    error_count = 0;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= 20) begin
      $display("%s: %0t ps: %s", case_name, $time, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Header and payload consumer

  logic [63:0] header_seq [$];
  int          header_channel [$];
  longint      header_time [$];
  logic [15:0] header_count [$];
  logic [10:0] header_length [$];
  logic [63:0] header_stamp [$];
  logic        payload_error_seen [$];
  int          headers_taken = 0;
  int          payloads_done = 0;
  int          payload_errors = 0;
  logic        header_block = 1'b0;
  logic        hold_armed = 1'b0;
  int          hold_cycles = 0;
  int          hold_remaining = 0;
  logic        header_moved = 1'b0;
  logic        hdr_valid_before = 1'b0;
  bit          ready_free = 1'b0;
  logic        free_hdr_ready = 1'b0;
  logic        free_pld_ready = 1'b0;

  // Take headers as the top does, only once the previous packet has ended.
  // A hold keeps hdr_ready low from the first cycle a header is offered and leaves that packet's
  // payload waiting. A header can follow the one just taken without a cycle of hdr_valid low.
  // With ready_free set, the case drives hdr_ready and pld_ready apart through free_hdr_ready
  // and free_pld_ready.
  always @(posedge core_clk) begin
    header_moved = hdr_valid === 1'b1 && hdr_ready;
    if (header_moved) begin
      header_seq.push_back(hdr_seq);
      header_channel.push_back(int'(hdr_channel));
      header_time.push_back($time);
      header_count.push_back(hdr_count);
      header_length.push_back(hdr_length);
      header_stamp.push_back(hdr_stamp);
      headers_taken++;
    end
    if (pld_valid === 1'b1 && pld_ready && pld_last) begin
      payloads_done++;
      payload_error_seen.push_back(pld_error);
      if (pld_error) begin
        payload_errors++;
      end
    end
    hdr_valid_before = hdr_valid;

    #CORE_DRIVE_PS;
    if (hold_remaining > 0) begin
      hold_remaining--;
    end
    if (hold_armed && hdr_valid === 1'b1 && (hdr_valid_before !== 1'b1 || header_moved)) begin
      hold_armed = 1'b0;
      hold_remaining = hold_cycles;
    end
    if (ready_free) begin
      hdr_ready = free_hdr_ready;
      pld_ready = free_pld_ready;
    end else begin
      hdr_ready = !header_block && hold_remaining == 0 && payloads_done == headers_taken;
      pld_ready = !(hold_remaining > 0 && payloads_done == headers_taken);
    end
  end

  function automatic int find_header(input logic [63:0] seq);
    for (int index = header_seq.size() - 1; index >= 0; index--) begin
      if (header_seq[index] == seq) begin
        return index;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Port order monitor

  // A packet's first payload beat must be offered in a later cycle than its header, so a first
  // beat offered in its header's own cycle is an error as well. The counts start again while
  // core_rst_n is low, since the lane's outputs follow its reset only a few cycles later.
  int   headers_offered = 0;
  int   first_beats_offered = 0;
  int   order_errors = 0;
  logic payload_open = 1'b0;
  logic offer_valid_before = 1'b0;
  logic offer_moved_before = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      headers_offered = 0;
      first_beats_offered = 0;
      payload_open = 1'b0;
      offer_valid_before = 1'b0;
      offer_moved_before = 1'b0;
    end else begin
      if (pld_valid === 1'b1 && !payload_open) begin
        if (headers_offered <= first_beats_offered) begin
          order_errors++;
          report_error($sformatf("cycle %0d: first payload beat of packet %0d offered after %0d headers, hdr_valid %b",
                                 time_count, first_beats_offered + 1, headers_offered, hdr_valid));
        end
        first_beats_offered++;
        payload_open = 1'b1;
      end
      if (pld_valid === 1'b1 && pld_ready === 1'b1 && pld_last === 1'b1) begin
        payload_open = 1'b0;
      end
      if (hdr_valid === 1'b1 && (!offer_valid_before || offer_moved_before)) begin
        headers_offered++;
      end
      offer_valid_before = hdr_valid === 1'b1;
      offer_moved_before = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration requests, one outstanding

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    logic acked;
    int   waited;
    @(posedge core_clk);
    #CORE_DRIVE_PS;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge core_clk);
    #CORE_DRIVE_PS;
    cfg_req = 1'b0;
    acked = 1'b0;
    waited = 0;
    read_data = 32'd0;
    while (!acked && waited < 8) begin
      @(posedge core_clk);
      waited++;
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        read_data = cfg_rdata;
      end
    end
    if (!acked) begin
      report_error($sformatf("no cfg_ack for address 0x%03h", address));
    end
  endtask

  task automatic cfg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_word(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  function automatic logic [31:0] control_word(input logic [15:0] port, input logic [5:0] channel, input logic valid);
    return {valid, 9'd0, channel, port};
  endfunction

  task automatic program_entry_zero();
    cfg_write_word(MATCH_GROUP_0, GROUP);
    cfg_write_word(MATCH_CTRL_0, control_word(PORT, CHANNEL_OLD, 1'b1));
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and resets

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // Return at the core edge that falls phase_ps after an rx_clk edge
  task automatic realign_core(input int phase_ps);
    core_phase_ps = phase_ps;
    core_realign = 1'b1;
    wait (core_realign == 1'b0);
  endtask

  task automatic pulse_rx_reset(input int cycles);
    @(posedge rx_clk);
    #RX_RESET_DRIVE_PS;
    rx_rst_n = 1'b0;
    wait_rx(cycles);
    #RX_RESET_DRIVE_PS;
    rx_rst_n = 1'b1;
  endtask

  // Hold every reset low together for its minimum length, counted in its own clock
  task automatic resets_together();
    fork
      begin
        @(posedge rx_clk);
        #RX_RESET_DRIVE_PS;
        rx_rst_n = 1'b0;
        wait_rx(RX_RESET_CYCLES);
        #RX_RESET_DRIVE_PS;
        rx_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        #CORE_DRIVE_PS;
        core_rst_n = 1'b0;
        wait_core(CORE_RESET_CYCLES);
        #CORE_DRIVE_PS;
        core_rst_n = 1'b1;
      end
    join

    // Forget the packet that the core reset cut off, as the top does
    payloads_done = headers_taken;
  endtask

  // Release both resets of the power-up, which started at time 0
  task automatic power_up();
    fork
      begin
        wait_rx(RX_RESET_CYCLES);
        #RX_RESET_DRIVE_PS;
        rx_rst_n = 1'b1;
      end
      begin
        wait_core(CORE_RESET_CYCLES);
        #CORE_DRIVE_PS;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Frames

  logic [7:0]  frame_byte [0:4095];
  int          frame_length = 0;
  longint      frame_start_count = 0;

  task automatic frame_clear();
    frame_length = 0;
  endtask

  task automatic frame_put(input logic [7:0] value);
    frame_byte[frame_length] = value;
    frame_length++;
  endtask

  task automatic frame_put16(input logic [15:0] value);
    frame_put(value[15:8]);
    frame_put(value[7:0]);
  endtask

  // Append a feed frame of payload_length UDP payload bytes, padded to pad_to bytes
  task automatic frame_add_feed(input logic [31:0] group, input logic [15:0] port, input logic [63:0] seq,
                                input logic [15:0] count, input int payload_length, input bit vlan,
                                input int pad_to);
    int start;
    start = frame_length;
    frame_put(8'h01);
    frame_put(8'h00);
    frame_put(8'h5E);
    frame_put({1'b0, group[22:16]});
    frame_put(group[15:8]);
    frame_put(group[7:0]);
    for (int index = 0; index < 6; index++) begin
      frame_put(8'h02 + 8'(index));
    end
    if (vlan) begin
      frame_put16(16'h8100);
      frame_put16(16'h0064);
    end
    frame_put16(16'h0800);
    frame_put(8'h45);
    frame_put(8'h00);
    frame_put16(16'(28 + payload_length));
    frame_put16(16'h0000);
    frame_put16(16'h4000);
    frame_put(8'h01);
    frame_put(8'd17);
    frame_put16(16'h0000);
    frame_put16(16'h0A00);
    frame_put16(16'h0001);
    frame_put16(group[31:16]);
    frame_put16(group[15:0]);
    frame_put16(16'd5000);
    frame_put16(port);
    frame_put16(16'(8 + payload_length));
    frame_put16(16'h0000);
    for (int index = 0; index < 8; index++) begin
      frame_put(seq[63 - 8*index -: 8]);
    end
    frame_put16(count);
    for (int index = 10; index < payload_length; index++) begin
      frame_put(8'(index * 7 + 3));
    end
    while (frame_length - start < pad_to) begin
      frame_put(8'h00);
    end
  endtask

  // Append bytes of a frame of another EtherType
  task automatic frame_add_other(input logic [15:0] ethertype, input int bytes);
    int start;
    start = frame_length;
    for (int index = 0; index < 12; index++) begin
      frame_put(8'hFF);
    end
    frame_put16(ethertype);
    while (frame_length - start < bytes) begin
      frame_put(8'(frame_length));
    end
  endtask

  function automatic int frame_beats();
    return (frame_length + 7) / 8;
  endfunction

  task automatic rx_drive_idle();
    @(posedge rx_clk);
    #RX_DRIVE_PS;
    rx_axis_tvalid = 1'b0;
    rx_axis_tlast = 1'b0;
    rx_axis_tuser = 1'b0;
    rx_axis_tkeep = 8'd0;
    rx_axis_tdata = 64'd0;
  endtask

  // Drive beats first to first + count - 1 of the frame, one per rx_clk cycle
  task automatic rx_drive_beats(input int first, input int count);
    int  beats;
    int  position;
    beats = frame_beats();
    for (int beat = first; beat < first + count; beat++) begin
      @(posedge rx_clk);
      #RX_DRIVE_PS;
      rx_axis_tvalid = 1'b1;
      rx_axis_tuser = 1'b0;
      rx_axis_tlast = beat == beats - 1;
      if (beat == 0) begin
        frame_start_count = longint'(time_count);
      end
      for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
        position = 8 * beat + lane_byte;
        rx_axis_tkeep[lane_byte] = position < frame_length;
        rx_axis_tdata[8*lane_byte +: 8] = (position < frame_length) ? frame_byte[position] : 8'h00;
      end
    end
  endtask

  task automatic rx_send_frame();
    rx_drive_beats(0, frame_beats());
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles) rx_drive_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Item 1: MATCH_CTRL[0] rewritten during a frame's parse

  // Core cycles from the aligned edge to the write request, chosen so that the 60 offsets put the
  // table update from about 11 ns before beat 4 is compared to about 12 ns after beat 6 is loaded
  localparam int RACE_FIRST_CYCLE = 5;
  localparam int RACE_OFFSETS = 60;
  localparam int RACE_ROUNDS = 3;

  task automatic case_match_race();
    int          round_phase [RACE_ROUNDS] = '{0, 170, 340};
    int          kept_total = 0;
    int          missing_total = 0;
    int          new_total = 0;
    int          frames_total = 0;
    logic [63:0] seq;
    logic [31:0] new_control;
    string       variant_name;

    power_up();
    wait_core(40);
    program_entry_zero();
    wait_core(20);
    seq = 64'd1000;

    for (int round = 0; round < RACE_ROUNDS; round++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int variant = 0; variant < 2; variant++) begin
          int kept = 0;
          int missing = 0;
          int moved = 0;
          string moved_offsets = "";
          if (variant == 0) begin
            new_control = control_word(OTHER_PORT, CHANNEL_NEW, 1'b1);
            variant_name = "other port, channel 50, valid";
          end else begin
            new_control = control_word(PORT, CHANNEL_NEW, 1'b0);
            variant_name = "same port, channel 50, valid clear";
          end
          for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
            int index;
            seq++;
            frame_clear();
            frame_add_feed(GROUP, PORT, seq, 16'd3, 18, vlan != 0, 60);
            realign_core(round_phase[round] + (offset % 2) * CORE_HALF_PS);
            fork
              begin
                rx_send_frame();
                rx_drive_idle();
              end
              begin
                wait_core(RACE_FIRST_CYCLE + offset / 2);
                cfg_write_word(MATCH_CTRL_0, new_control);
              end
            join
            wait_core(60);
            index = find_header(seq);
            if (index < 0) begin
              missing++;
            end else if (header_channel[index] == int'(CHANNEL_OLD)) begin
              kept++;
            end else if (header_channel[index] == int'(CHANNEL_NEW)) begin
              moved++;
              moved_offsets = {moved_offsets, $sformatf(" %0d", offset)};
            end else begin
              report_error($sformatf("header of seq %0d on channel %0d", seq, header_channel[index]));
            end
            if (payloads_done != headers_taken) begin
              report_error($sformatf("payload of seq %0d did not end", seq));
            end
            cfg_write_word(MATCH_CTRL_0, control_word(PORT, CHANNEL_OLD, 1'b1));
            wait_core(10);
          end
          $display("%s: round %0d, vlan %0d, %s: channel 10 %0d, no header %0d, channel 50 %0d%s%s",
                   case_name, round, vlan, variant_name, kept, missing, moved,
                   moved == 0 ? "" : " at half-cycle offsets", moved_offsets);
          kept_total += kept;
          missing_total += missing;
          new_total += moved;
          frames_total += RACE_OFFSETS;
        end
      end
    end

    if (kept_total == 0 || missing_total == 0) begin
      report_error("the sweep did not reach both sides of the write");
    end
    if (new_total == 0 && error_count == 0) begin
      $display("LANE CASE %s PASS: %0d frames, channel 10 %0d, no header %0d, channel 50 0",
               case_name, frames_total, kept_total, missing_total);
    end else begin
      $display("LANE CASE %s FAIL: %0d of %0d frames offered with channel 50 (channel 10 %0d, no header %0d, other errors %0d)",
               case_name, new_total, frames_total, kept_total, missing_total, error_count);
      lane_case_failed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Item 2: frame boundary through a receive reset

  localparam int LONG_PAYLOAD = 1472;

  task automatic send_three_frames(input logic [63:0] first_seq);
    for (int index = 0; index < 3; index++) begin
      frame_clear();
      frame_add_feed(GROUP, PORT, first_seq + 64'(index), 16'd1, 18, 1'b0, 60);
      rx_send_frame();
      rx_idle(3);
    end
  endtask

  task automatic read_counters(output logic [31:0] frames, output logic [31:0] dropped);
    cfg_read_word(RX_FRAMES, frames);
    cfg_read_word(RX_DROPPED, dropped);
  endtask

  // Input a: a long frame that starts before or during the reset and runs past its end
  task automatic boundary_long(input int attempt, input bit start_in_reset, input int start_beat,
                               input int phase_ps, input logic [63:0] seq, output bit ok);
    logic [31:0] frames;
    logic [31:0] dropped;
    longint      reset_fall;
    int          tail_header;
    int          found;
    int          beats;
    string       start;
    ok = 1'b1;
    frame_clear();
    frame_add_feed(GROUP, PORT, seq, 16'd9, LONG_PAYLOAD, 1'b0, 0);
    beats = frame_beats();
    if (start_in_reset) begin
      start = $sformatf("%0d beats into the reset", start_beat);
    end else begin
      start = $sformatf("%0d beats before the reset", start_beat);
    end
    realign_core(phase_ps);
    fork
      begin
        if (start_in_reset) begin
          wait_rx(start_beat);
        end
        rx_send_frame();
        rx_drive_idle();
      end
      begin
        if (!start_in_reset) begin
          wait_rx(start_beat);
        end
        @(posedge rx_clk);
        #RX_RESET_DRIVE_PS;
        rx_rst_n = 1'b0;
        reset_fall = $time;
        wait_rx(RX_RESET_CYCLES);
        #RX_RESET_DRIVE_PS;
        rx_rst_n = 1'b1;
      end
    join
    wait_core(50);
    send_three_frames(seq + 64'd1);
    wait_core(300);
    read_counters(frames, dropped);

    tail_header = 0;
    for (int index = 0; index < header_seq.size(); index++) begin
      if (header_seq[index] == seq && header_time[index] > reset_fall) begin
        tail_header++;
      end
    end
    found = 0;
    for (int index = 1; index <= 3; index++) begin
      if (find_header(seq + 64'(index)) >= 0) begin
        found++;
      end
    end
    $display("%s: input a, try %0d, frame of %0d beats starting %s: RX_FRAMES %0d, RX_DROPPED %0d, headers of the 3 frames %0d, header of the cut frame after the reset %0d",
             case_name, attempt, beats, start, frames, dropped, found, tail_header);
    if (frames != 32'd3 || dropped != 32'd0 || found != 3 || tail_header != 0) begin
      ok = 1'b0;
    end
  endtask

  // Input b: the first 24 beats of a discarded frame, the reset in its idle cycles, then a tail
  // that holds a whole carried frame
  task automatic boundary_tail(input int attempt, input int phase_ps, input logic [63:0] seq, output bit ok);
    logic [31:0] frames;
    logic [31:0] dropped;
    int          inner;
    int          after;
    ok = 1'b1;
    frame_clear();
    frame_add_other(16'h0806, 24 * 8);
    frame_add_feed(GROUP, PORT, seq, 16'd4, 18, 1'b0, 64);
    realign_core(phase_ps);
    rx_drive_beats(0, 24);
    rx_drive_idle();
    wait_rx(3);
    pulse_rx_reset(RX_RESET_CYCLES);
    wait_rx(40);
    rx_drive_beats(24, frame_beats() - 24);
    rx_drive_idle();
    wait_core(50);
    frame_clear();
    frame_add_feed(GROUP, PORT, seq + 64'd1, 16'd1, 18, 1'b0, 60);
    rx_send_frame();
    rx_drive_idle();
    wait_core(300);
    read_counters(frames, dropped);
    inner = find_header(seq) >= 0;
    after = find_header(seq + 64'd1) >= 0;
    $display("%s: input b, try %0d: header of the frame inside the tail %0d, header of the next frame %0d, RX_FRAMES %0d, RX_DROPPED %0d",
             case_name, attempt, inner, after, frames, dropped);
    if (inner != 0 || after != 1 || frames != 32'd1 || dropped != 32'd0) begin
      ok = 1'b0;
    end
  endtask

  // First frame after every reset together, sent once the handshake time has passed
  task automatic boundary_first_frame(input string start, input logic [63:0] seq, output bit ok);
    logic [31:0] frames;
    logic [31:0] dropped;
    int          taken;
    fork
      begin
        #HANDSHAKE_PS;
        frame_clear();
        frame_add_feed(GROUP, PORT, seq, 16'd1, 18, 1'b0, 60);
        rx_send_frame();
        rx_drive_idle();
      end
      begin
        wait_core(5);
        program_entry_zero();
      end
    join
    wait_core(200);
    read_counters(frames, dropped);
    taken = find_header(seq) >= 0;
    $display("%s: first frame after %s: header %0d, RX_FRAMES %0d, RX_DROPPED %0d",
             case_name, start, taken, frames, dropped);
    ok = taken == 1 && frames == 32'd1 && dropped == 32'd0;
  endtask

  task automatic case_rx_reset_boundary();
    int          failed_a = 0;
    int          failed_b = 0;
    int          failed_c = 0;
    bit          ok;
    logic [63:0] seq;

    // Power-up from unknown flops with every reset at its minimum length
    power_up();
    boundary_first_frame("power-up", 64'd500, ok);
    failed_c += !ok;
    wait_core(50);

    seq = 64'd1000;
    for (int attempt = 0; attempt < 4; attempt++) begin
      boundary_long(attempt, 1'b0, 20, 130 + 250 * attempt, seq, ok);
      failed_a += !ok;
      seq += 64'd10;
      wait_core(100);
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      boundary_long(4 + attempt, 1'b1, 5 + 10 * attempt, 130 + 250 * attempt, seq, ok);
      failed_a += !ok;
      seq += 64'd10;
      wait_core(100);
    end

    for (int attempt = 0; attempt < 4; attempt++) begin
      boundary_tail(attempt, 60 + 240 * attempt, seq, ok);
      failed_b += !ok;
      seq += 64'd10;
      wait_core(100);
    end

    // Start inside a frame: every reset together 20 beats into a long frame, which the port abandons
    for (int attempt = 0; attempt < 2; attempt++) begin
      frame_clear();
      frame_add_feed(GROUP, PORT, seq, 16'd9, LONG_PAYLOAD, 1'b0, 0);
      realign_core(200 + 400 * attempt);
      rx_drive_beats(0, 20 + 7 * attempt);
      rx_drive_idle();
      resets_together();
      boundary_first_frame($sformatf("every reset together %0d beats into a frame", 20 + 7 * attempt),
                           seq + 64'd1, ok);
      failed_c += !ok;
      seq += 64'd10;
      wait_core(100);
    end

    if (failed_a == 0 && failed_b == 0 && failed_c == 0 && error_count == 0) begin
      $display("LANE CASE %s PASS: input a 8 of 8, input b 4 of 4, first frame after reset 3 of 3",
               case_name);
    end else begin
      $display("LANE CASE %s FAIL: input a failed %0d of 8, input b failed %0d of 4, first frame after reset lost %0d of 3, other errors %0d",
               case_name, failed_a, failed_b, failed_c, error_count);
      lane_case_failed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Item 3: header wait at line rate

  localparam int WAIT_FIRST = 40;
  localparam int WAIT_LAST = 100;
  localparam int WAIT_STEP = 2;
  localparam int WAIT_HOLDS = 5;
  localparam int WAIT_LIMIT = 65;

  // Frame lengths swept in single cycles around the limit: 9 beats, the worst short frame, and
  // 32 and 35 beats, where the tail of a long frame meets the FIFO's start rule
  localparam int FINE_FIRST = 56;
  localparam int FINE_LAST = 80;
  localparam int FINE_LENGTHS = 3;

  function automatic int fine_beats(input int length);
    case (length)
      0:       return 9;
      1:       return 32;
      default: return 35;
    endcase
  endfunction

  bit          stream_run = 1'b0;
  logic [63:0] stream_seq = 64'd0;

  // Channel of a stream frame, which alternates between two entries
  function automatic int stream_channel(input logic [63:0] seq);
    return seq[0] ? int'(CHANNEL_OLD) + 1 : int'(CHANNEL_OLD);
  endfunction

  // Send frames back to back at 25GbE line rate.
  // The FCS, preamble and inter-frame gap add 24 byte times, so a 64-byte frame takes 10.5 beat times.
  task automatic line_rate_stream(input int beats);
    int half_beats = 0;
    int idle;
    while (stream_run) begin
      stream_seq++;
      frame_clear();
      frame_add_feed(GROUP, stream_seq[0] ? OTHER_PORT : PORT, stream_seq, 16'd2, beats * 8 - 46, 1'b0, 0);
      rx_send_frame();
      half_beats += 5;
      idle = half_beats / 2;
      half_beats -= 2 * idle;
      rx_idle(idle);
    end
  endtask

  task automatic header_wait_sweep(input int beats, input int first_wait, input int last_wait, input int step,
                                   output int longest_clean, output int failed_within);
    logic [31:0] dropped_before;
    logic [31:0] truncated_before;
    logic [31:0] dropped_now;
    logic [31:0] truncated_now;
    int          errors_before;
    logic [63:0] expected;
    int          checked;
    int          first_loss;

    longest_clean = 0;
    failed_within = 0;
    first_loss = 0;
    stream_run = 1'b1;
    fork
      line_rate_stream(beats);
    join_none
    wait_core(600);
    cfg_read_word(RX_DROPPED, dropped_before);
    cfg_read_word(RX_TRUNCATED, truncated_before);
    errors_before = payload_errors;
    checked = header_seq.size();
    expected = (checked > 0) ? header_seq[checked - 1] + 64'd1 : 64'd1;

    for (int wait_cycles = first_wait; wait_cycles <= last_wait; wait_cycles += step) begin
      int lost_holds = 0;
      int dropped_sum = 0;
      int truncated_sum = 0;
      int missing_sum = 0;
      int error_sum = 0;
      for (int hold = 0; hold < WAIT_HOLDS; hold++) begin
        int missing = 0;
        hold_cycles = wait_cycles;
        hold_armed = 1'b1;
        wait (hold_armed == 1'b0);
        wait_core(400 + $urandom_range(400));
        cfg_read_word(RX_DROPPED, dropped_now);
        cfg_read_word(RX_TRUNCATED, truncated_now);
        while (checked < header_seq.size()) begin
          if (header_seq[checked] != expected) begin
            missing += int'(header_seq[checked] - expected);
          end
          if (header_channel[checked] != stream_channel(header_seq[checked])) begin
            report_error($sformatf("header of seq %0d on channel %0d, its entry gives %0d", header_seq[checked],
                                   header_channel[checked], stream_channel(header_seq[checked])));
          end
          expected = header_seq[checked] + 64'd1;
          checked++;
        end
        if (dropped_now != dropped_before || truncated_now != truncated_before || missing != 0
            || payload_errors != errors_before) begin
          lost_holds++;
        end
        error_sum += payload_errors - errors_before;
        errors_before = payload_errors;
        dropped_sum += int'(dropped_now - dropped_before);
        truncated_sum += int'(truncated_now - truncated_before);
        missing_sum += missing;
        dropped_before = dropped_now;
        truncated_before = truncated_now;
      end
      $display("%s: %0d-beat frames, hold %0d cycles: %0d of %0d holds lost a frame (RX_DROPPED +%0d, RX_TRUNCATED +%0d, headers missing %0d, pld_error %0d)",
               case_name, beats, wait_cycles, lost_holds, WAIT_HOLDS, dropped_sum, truncated_sum, missing_sum, error_sum);
      if (lost_holds == 0 && first_loss == 0) begin
        longest_clean = wait_cycles;
      end
      if (lost_holds != 0 && first_loss == 0) begin
        first_loss = wait_cycles;
      end
      if (lost_holds != 0 && wait_cycles <= WAIT_LIMIT) begin
        failed_within++;
      end
    end
    stream_run = 1'b0;
    wait_core(200);
    if (first_loss == 0) begin
      $display("%s: %0d-beat frames: no loss up to %0d cycles", case_name, beats, last_wait);
      longest_clean = last_wait;
    end else begin
      $display("%s: %0d-beat frames: longest hold without loss %0d cycles, first loss at %0d cycles",
               case_name, beats, longest_clean, first_loss);
    end
  endtask

  // A 7-beat frame, which ends inside its feed header, behind a held header, and an 8-beat frame
  // behind it. The parser must stop on the short frame's beat 6 until the held header moves, so the
  // short frame keeps its own stamp, sequence number and count, and the frame behind it keeps its
  // first beat in the crossing FIFO. A frame that reaches a parser that reads on is stamped as long
  // after its first beat went on the pins as the held frame was.
  localparam int SHORT_FIRST = 28;
  localparam int SHORT_LAST = 52;
  localparam int SHORT_STEP = 4;

  task automatic short_behind_hold(input int hold, input bit vlan, input logic [63:0] first_seq,
                                   output int failures);
    logic [31:0] dropped_before;
    logic [31:0] truncated_before;
    logic [31:0] dropped_now;
    logic [31:0] truncated_now;
    longint      start_count [3];
    longint      latency [3];
    int          first_header;
    int          first_payload;
    int          beats [3];

    failures = 0;
    cfg_read_word(RX_DROPPED, dropped_before);
    cfg_read_word(RX_TRUNCATED, truncated_before);
    first_header = header_seq.size();
    first_payload = payload_error_seen.size();
    hold_cycles = hold;
    hold_armed = 1'b1;

    // Send the held frame, the short one and the one behind, two idle cycles apart
    for (int index = 0; index < 3; index++) begin
      frame_clear();
      frame_add_feed(GROUP, PORT, first_seq + 64'(index), 16'(11 + index), 18, vlan, 0);
      if (index == 1) begin
        frame_length = 56;
      end
      beats[index] = frame_beats();
      rx_send_frame();
      start_count[index] = frame_start_count;
      rx_idle(2);
    end
    wait_core(300);
    cfg_read_word(RX_DROPPED, dropped_now);
    cfg_read_word(RX_TRUNCATED, truncated_now);

    // Check every header and how each packet ended
    if (header_seq.size() != first_header + 3 || payload_error_seen.size() != first_payload + 3) begin
      report_error($sformatf("hold %0d: %0d headers and %0d payload ends for 3 frames", hold,
                             header_seq.size() - first_header, payload_error_seen.size() - first_payload));
      failures++;
      return;
    end
    for (int index = 0; index < 3; index++) begin
      int taken;
      taken = first_header + index;
      latency[index] = longint'(header_stamp[taken]) - start_count[index];
      if (header_seq[taken] != first_seq + 64'(index) || header_channel[taken] != int'(CHANNEL_OLD)
          || header_count[taken] != 16'(11 + index) || header_length[taken] != 11'd18
          || payload_error_seen[first_payload + index] != (index == 1)) begin
        report_error($sformatf("hold %0d frame %0d: seq %0d channel %0d count %0d length %0d pld_error %0d, sent seq %0d channel %0d count %0d length 18",
                               hold, index, header_seq[taken], header_channel[taken], header_count[taken],
                               header_length[taken], payload_error_seen[first_payload + index],
                               first_seq + 64'(index), CHANNEL_OLD, 11 + index));
        failures++;
      end
    end
    if (latency[1] < latency[0] - 2 || latency[1] > latency[0] + 2) begin
      report_error($sformatf("hold %0d: short frame stamped %0d cycles after its first beat, the held frame %0d",
                             hold, latency[1], latency[0]));
      failures++;
    end
    if (longint'(header_stamp[first_header + 2] - header_stamp[first_header + 1]) < beats[1]) begin
      report_error($sformatf("hold %0d: frame behind stamped %0d cycles after the %0d-beat short frame", hold,
                             longint'(header_stamp[first_header + 2] - header_stamp[first_header + 1]), beats[1]));
      failures++;
    end
    if (dropped_now != dropped_before || truncated_now != truncated_before) begin
      report_error($sformatf("hold %0d: RX_DROPPED +%0d, RX_TRUNCATED +%0d", hold, dropped_now - dropped_before,
                             truncated_now - truncated_before));
      failures++;
    end
    $display("%s: 7-beat frame behind a header held %0d cycles, tag %0d: stamps %0d, %0d and %0d cycles after the first beats, %0d failures",
             case_name, hold, vlan, latency[0], latency[1], latency[2], failures);
  endtask

  task automatic case_header_wait();
    int longest_short;
    int longest_long;
    int failed_short;
    int failed_long;
    int failed_behind;
    int trial_failures;
    int failed_fine;
    int longest_fine [FINE_LENGTHS];

    power_up();
    wait_core(40);
    program_entry_zero();
    cfg_write_word(MATCH_GROUP_0 + 12'h008, GROUP);
    cfg_write_word(MATCH_CTRL_0 + 12'h008, control_word(OTHER_PORT, CHANNEL_OLD + 6'd1, 1'b1));
    wait_core(20);
    header_wait_sweep(8, WAIT_FIRST, WAIT_LAST, WAIT_STEP, longest_short, failed_short);
    header_wait_sweep(30, WAIT_FIRST, WAIT_LAST, WAIT_STEP, longest_long, failed_long);
    failed_fine = 0;
    for (int length = 0; length < FINE_LENGTHS; length++) begin
      int longest;
      header_wait_sweep(fine_beats(length), FINE_FIRST, FINE_LAST, 1, longest, trial_failures);
      longest_fine[length] = longest;
      failed_fine += trial_failures;
    end

    // Sweep the hold over a short frame behind the held header
    failed_behind = 0;
    for (int hold = SHORT_FIRST; hold <= SHORT_LAST; hold += SHORT_STEP) begin
      short_behind_hold(hold, hold % 8 == 0, 64'h0123_4567_89AB_0000 + 64'(16 * hold), trial_failures);
      if (trial_failures != 0) begin
        failed_behind++;
      end
    end

    if (failed_short == 0 && failed_long == 0 && failed_fine == 0 && failed_behind == 0 && error_count == 0) begin
      $display("LANE CASE %s PASS: longest hold without loss 8 beats %0d, 30 beats %0d, 9 beats %0d, 32 beats %0d, 35 beats %0d cycles (limit %0d), 7-beat frame behind every hold from %0d to %0d cycles",
               case_name, longest_short, longest_long, longest_fine[0], longest_fine[1], longest_fine[2], WAIT_LIMIT,
               SHORT_FIRST, SHORT_LAST);
    end else begin
      $display("LANE CASE %s FAIL: longest hold without loss 8 beats %0d, 30 beats %0d, 9 beats %0d, 32 beats %0d, 35 beats %0d cycles, holds up to %0d with loss %0d, %0d and %0d, 7-beat frame trials failed %0d, other errors %0d",
               case_name, longest_short, longest_long, longest_fine[0], longest_fine[1], longest_fine[2], WAIT_LIMIT,
               failed_short, failed_long, failed_fine, failed_behind, error_count);
      lane_case_failed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Item 4 reaches inside the lane, so it is built only with FH_LANE_CASES_INSIDE,
  // which tests/lane/run_cases.sh defines. Without it the bench uses the ports alone.
`ifdef FH_LANE_CASES_INSIDE

  // Item 4: receive counters read across a receive reset

  localparam int COUNTER_PHASES = 10;

  // Skew each Gray bit on its way into the first synchronizer flop, up to 900 ps apart.
  // The first flop is modelled here and forced into the synchronizer, because a force on the
  // synchronizer's input port would also force the counter that drives it.
  int          frames_delay [16];
  int          dropped_delay [16];
  logic [15:0] frames_skewed;
  logic [15:0] dropped_skewed;
  logic [15:0] frames_first_stage;
  logic [15:0] dropped_first_stage;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : skew
    always @(dut.frames_gray[bit_index]) begin
      frames_skewed[bit_index] <= #(frames_delay[bit_index]) dut.frames_gray[bit_index];
    end
    always @(dut.dropped_gray[bit_index]) begin
      dropped_skewed[bit_index] <= #(dropped_delay[bit_index]) dut.dropped_gray[bit_index];
    end
  end

  always @(posedge core_clk) begin
    frames_first_stage <= frames_skewed;
    dropped_first_stage <= dropped_skewed;
  end

  // Delay the FIFO's reset request into the core side by 900 ps as well, the latest that the
  // crossing bound allows, so that it arrives after the earliest Gray bits
  localparam int REQUEST_DELAY_PS = 900;

  logic request_skewed;
  logic request_first_stage;

  always @(dut.u_fifo.write_request) begin
    request_skewed <= #(REQUEST_DELAY_PS) dut.u_fifo.write_request;
  end

  always @(posedge core_clk) begin
    request_first_stage <= request_skewed;
  end

  // Check every core cycle that the core-side copy is an old count or a count up from 0
  bit          counter_check = 1'b0;
  string       counter_name [2] = '{"RX_FRAMES", "RX_DROPPED"};
  int          counter_before [2];
  bit          counter_cleared [2];
  int          counter_last [2];
  int          counter_bad [2];
  string       counter_seen [2];

  task automatic check_count(input int which, input int value);
    bit good;
    if (!counter_cleared[which] && value == 0) begin
      counter_cleared[which] = 1'b1;
      counter_last[which] = 0;
    end
    if (!counter_cleared[which]) begin
      good = value <= counter_before[which] && value >= counter_before[which] - 4;
    end else begin
      good = value >= counter_last[which] && value <= 8;
      counter_last[which] = value;
    end
    if (!good) begin
      counter_bad[which]++;
      if (counter_bad[which] <= 4) begin
        counter_seen[which] = {counter_seen[which], $sformatf(" %0d", value)};
        $display("%s: %0t ps: %s reads %0d, count before the reset %0d, %s", case_name, $time,
                 counter_name[which], value, counter_before[which], counter_cleared[which] ? "after 0" : "before 0");
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (counter_check) begin
      check_count(0, int'(dut.u_regs.frames_total));
      check_count(1, int'(dut.u_regs.dropped_total));
    end
  end

  // Send one-beat frames in back-to-back cycles, which the parser discards as short
  task automatic send_short_frames(input int count);
    for (int index = 0; index < count; index++) begin
      @(posedge rx_clk);
      #RX_DRIVE_PS;
      rx_axis_tvalid = 1'b1;
      rx_axis_tlast = 1'b1;
      rx_axis_tuser = 1'b0;
      rx_axis_tkeep = 8'hFF;
      rx_axis_tdata = 64'h0000_B588_FFFF_FFFF;
    end
    rx_drive_idle();
  endtask

  // Count frames or drops, then reset the receive side with the core clock at the given phase
  task automatic counter_trial(input string what, input int target, input int phase, output int bad_values);
    logic [31:0] frames_read;
    logic [31:0] dropped_read;

    pulse_rx_reset(RX_RESET_CYCLES);
    wait_core(60);
    if (what == "RX_DROPPED") begin
      header_block = 1'b1;
      for (int index = 0; index < 2; index++) begin
        frame_clear();
        frame_add_feed(GROUP, PORT, 64'd77 + 64'(index), 16'd1, 18, 1'b0, 60);
        rx_send_frame();
      end
      send_short_frames(target + 20);
    end else begin
      send_short_frames(target);
    end
    wait_core(40);
    counter_before[0] = int'(dut.u_regs.frames_total);
    counter_before[1] = int'(dut.u_regs.dropped_total);
    read_counters(frames_read, dropped_read);
    if (what == "RX_FRAMES" && counter_before[0] != target) begin
      report_error($sformatf("RX_FRAMES reads %0d after %0d frames", counter_before[0], target));
    end
    if (frames_read != 32'(counter_before[0]) || dropped_read != 32'(counter_before[1])) begin
      report_error($sformatf("register reads %0d and %0d differ from the core-side copies %0d and %0d",
                             frames_read, dropped_read, counter_before[0], counter_before[1]));
    end

    for (int which = 0; which < 2; which++) begin
      counter_cleared[which] = 1'b0;
      counter_bad[which] = 0;
      counter_seen[which] = "";
    end
    counter_check = 1'b1;
    realign_core(50 + 100 * phase);
    wait_rx(2);
    pulse_rx_reset(RX_RESET_CYCLES);
    header_block = 1'b0;
    wait_rx(20);
    for (int index = 0; index < 3; index++) begin
      send_short_frames(1);
      rx_idle(5);
    end
    wait_core(60);
    counter_check = 1'b0;
    if (!counter_cleared[0] || !counter_cleared[1] || counter_last[0] != 3 || counter_last[1] != 0) begin
      report_error($sformatf("after the reset RX_FRAMES ended at %0d (cleared %0d) and RX_DROPPED at %0d (cleared %0d)",
                             counter_last[0], counter_cleared[0], counter_last[1], counter_cleared[1]));
    end
    bad_values = counter_bad[0] + counter_bad[1];
    $display("%s: %s %0d, core clock phase %0d ps: RX_FRAMES before %0d, bad samples %0d%s; RX_DROPPED before %0d, bad samples %0d%s",
             case_name, what, target, 50 + 100 * phase, counter_before[0], counter_bad[0], counter_seen[0],
             counter_before[1], counter_bad[1], counter_seen[1]);
  endtask

  task automatic case_counter_reset();
    string what [3] = '{"RX_FRAMES", "RX_FRAMES", "RX_DROPPED"};
    int    target [3] = '{1000, 10922, 1000};
    int    failed_phases [3] = '{0, 0, 0};
    int    bad_values;

    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      frames_delay[bit_index] = ((bit_index * 7 + 3) % 16) * 60;
      dropped_delay[bit_index] = ((bit_index * 5 + 11) % 16) * 60;
    end
    force dut.u_regs.u_frames_sync.stage1 = frames_first_stage;
    force dut.u_regs.u_dropped_sync.stage1 = dropped_first_stage;
    force dut.u_fifo.u_read_handshake.u_request_sync.stage1 = request_first_stage;

    power_up();
    wait_core(40);
    program_entry_zero();
    for (int part = 0; part < 3; part++) begin
      for (int phase = 0; phase < COUNTER_PHASES; phase++) begin
        counter_trial(what[part], target[part], phase, bad_values);
        if (bad_values != 0) begin
          failed_phases[part]++;
        end
      end
    end

    if (failed_phases[0] == 0 && failed_phases[1] == 0 && failed_phases[2] == 0 && error_count == 0) begin
      $display("LANE CASE %s PASS: RX_FRAMES at 1000 and 10922 and RX_DROPPED, no value outside the old count or a count from 0 at %0d phases",
               case_name, COUNTER_PHASES);
    end else begin
      $display("LANE CASE %s FAIL: phases with a value that never existed: RX_FRAMES 1000 %0d of %0d, RX_FRAMES 10922 %0d of %0d, RX_DROPPED %0d of %0d; other errors %0d",
               case_name, failed_phases[0], COUNTER_PHASES, failed_phases[1], COUNTER_PHASES,
               failed_phases[2], COUNTER_PHASES, error_count);
      lane_case_failed = 1'b1;
    end
  endtask

`endif

  // ---------------------------------------------------------------------------
  // Item 5: header before payload with separate handshakes

  localparam int ORDER_HOLD = 80;
  localparam int ORDER_WATCH = 400;
  localparam int ORDER_FIRST_BEATS = 9;
  localparam int ORDER_LAST_BEATS = 16;
  localparam int RANDOM_CYCLES = 200_000;
  localparam int RANDOM_REPORT = 25_000;

  // Frames sent, in order, with their payload bytes in one queue
  logic [63:0] sent_seq [$];
  logic [15:0] sent_count [$];
  int          sent_channel [$];
  int          sent_length [$];
  longint      sent_time [$];
  logic [7:0]  sent_byte [$];

  // Payloads taken, in order, with their bytes in one queue
  bit          payload_check = 1'b0;
  int          taken_length [$];
  int          taken_beats [$];
  logic        taken_error [$];
  logic [7:0]  taken_byte [$];
  int          packet_bytes = 0;
  int          packet_beats = 0;

  int          headers_checked = 0;
  int          packets_checked = 0;
  int          packets_bad = 0;
  int          frames_missing = 0;
  longint      stamp_before = 0;

  // Note the frame just built as one that the ports must give back
  task automatic expect_frame(input logic [63:0] seq, input logic [15:0] count, input int channel,
                              input int payload_length, input bit vlan);
    int first;
    first = vlan ? 46 : 42;
    sent_seq.push_back(seq);
    sent_count.push_back(count);
    sent_channel.push_back(channel);
    sent_length.push_back(payload_length);
    sent_time.push_back(longint'(time_count));
    for (int index = 0; index < payload_length; index++) begin
      sent_byte.push_back(frame_byte[first + index]);
    end
  endtask

  // Drop the oldest frame sent
  task automatic forget_sent();
    logic [7:0] unused;
    repeat (sent_length[0]) unused = sent_byte.pop_front();
    void'(sent_seq.pop_front());
    void'(sent_count.pop_front());
    void'(sent_channel.pop_front());
    void'(sent_length.pop_front());
    void'(sent_time.pop_front());
  endtask

  // Pair each header taken with the next payload taken and check both against the frame sent
  task automatic check_packets();
    while (headers_checked < header_seq.size() && taken_length.size() > 0) begin
      int          found;
      int          taken;
      int          beats;
      logic        bad;
      int          wrong;
      int          first_wrong;
      logic [7:0]  expected;
      logic [7:0]  actual;
      logic [63:0] seq;

      seq = header_seq[headers_checked];
      taken = taken_length.pop_front();
      beats = taken_beats.pop_front();
      bad = taken_error.pop_front();
      found = -1;
      for (int index = 0; index < sent_seq.size() && found < 0; index++) begin
        if (sent_seq[index] == seq) begin
          found = index;
        end
      end

      if (found < 0) begin
        report_error($sformatf("header %0d has seq %0d, which is no frame still awaited", headers_checked, seq));
        repeat (taken) actual = taken_byte.pop_front();
      end else begin
        // Skip the frames that gave no header
        repeat (found) begin
          forget_sent();
          frames_missing++;
        end

        // Check the header fields
        if (header_channel[headers_checked] != sent_channel[0] || header_count[headers_checked] != sent_count[0]
            || int'(header_length[headers_checked]) != sent_length[0]) begin
          report_error($sformatf("seq %0d: header channel %0d count 0x%04h length %0d, sent channel %0d count 0x%04h length %0d",
                                 seq, header_channel[headers_checked], header_count[headers_checked],
                                 header_length[headers_checked], sent_channel[0], sent_count[0], sent_length[0]));
        end
        if (longint'(header_stamp[headers_checked]) < sent_time[0]
            || longint'(header_stamp[headers_checked]) <= stamp_before) begin
          report_error($sformatf("seq %0d: stamp %0d, frame built at %0d, stamp before %0d", seq,
                                 header_stamp[headers_checked], sent_time[0], stamp_before));
        end
        stamp_before = longint'(header_stamp[headers_checked]);

        // Compare the payload, up to the last beat of a packet that ended bad
        if (!bad && taken != sent_length[0]) begin
          report_error($sformatf("seq %0d: %0d payload bytes taken, %0d sent", seq, taken, sent_length[0]));
        end
        wrong = 0;
        first_wrong = -1;
        for (int index = 0; index < taken; index++) begin
          actual = taken_byte.pop_front();
          if (index < sent_length[0] && (!bad || index < 16 * (beats - 1))) begin
            expected = sent_byte[index];
            if (actual != expected) begin
              wrong++;
              if (first_wrong < 0) begin
                first_wrong = index;
              end
            end
          end
        end
        if (wrong != 0) begin
          report_error($sformatf("seq %0d: %0d of %0d payload bytes wrong, the first at byte %0d", seq, wrong, taken,
                                 first_wrong));
        end
        if (bad) begin
          packets_bad++;
        end
        forget_sent();
      end
      headers_checked++;
      packets_checked++;
    end
  endtask

  // Take payload beats and check their byte counts
  always @(posedge core_clk) begin
    if (payload_check && pld_valid === 1'b1 && pld_ready === 1'b1) begin
      if (pld_bytes == 5'd0 || pld_bytes > 5'd16 || (!pld_last && pld_bytes != 5'd16)) begin
        report_error($sformatf("payload beat with pld_bytes %0d and pld_last %b", pld_bytes, pld_last));
      end
      for (int index = 0; index < int'(pld_bytes) && index < 16; index++) begin
        taken_byte.push_back(pld_data[8*index +: 8]);
      end
      packet_bytes += int'(pld_bytes);
      packet_beats++;
      if (pld_last) begin
        taken_length.push_back(packet_bytes);
        taken_beats.push_back(packet_beats);
        taken_error.push_back(pld_error);
        packet_bytes = 0;
        packet_beats = 0;
      end
    end
    if (payload_check) begin
      check_packets();
    end
  end

  // Toggle the free readies at random, each held for a run of cycles
  int random_seed = 1;
  int random_seed_start = 1;
  bit ready_random = 1'b0;
  int header_run = 0;
  int payload_run = 0;

  function automatic int random_below(input int limit);
    return int'($unsigned($random(random_seed)) % limit);
  endfunction

  // Some header lows outlast a short packet's payload and the next frame's first words.
  // Payload lows stay short, so few long frames fill the crossing FIFO.
  function automatic int ready_run(input logic level, input bit header);
    int pick;
    pick = random_below(100);
    if (level) begin
      return 1 + random_below(8);
    end else if (pick < (header ? 60 : 70)) begin
      return 1 + random_below(4);
    end else if (pick < (header ? 90 : 95)) begin
      return header ? 5 + random_below(36) : 5 + random_below(11);
    end
    return header ? 41 + random_below(50) : 16 + random_below(15);
  endfunction

  always @(posedge core_clk) begin
    if (ready_random) begin
      #(CORE_DRIVE_PS / 2);
      if (header_run > 0) begin
        header_run--;
      end else begin
        free_hdr_ready = !free_hdr_ready;
        header_run = ready_run(free_hdr_ready, 1'b1) - 1;
      end
      if (payload_run > 0) begin
        payload_run--;
      end else begin
        free_pld_ready = !free_pld_ready;
        payload_run = ready_run(free_pld_ready, 1'b0) - 1;
      end
    end
  end

  // Idle for the FCS, preamble and gap of the frame just sent, carrying part beats to the next gap
  int line_bytes = 0;

  task automatic rx_line_gap();
    line_bytes += frame_length + 24 - 8 * frame_beats();
    rx_idle(line_bytes / 8);
    line_bytes = line_bytes % 8;
  endtask

  // Part a: frame A's header held with pld_ready high while frame B, of b_beats beats, follows at
  // line rate. Cycles are counted from the first cycle of A's header on hdr_valid.
  task automatic order_directed(input int b_beats, input bit vlan, input logic [63:0] seq, output bit ok);
    longint header_cycle;
    longint b_pins;
    longint b_offer;
    longint release_cycle;
    int     a_done;
    int     sent_beats [2];
    int     errors_before;
    int     order_before;
    int     checked_before;
    int     missing_before;
    string  a_taken;

    free_hdr_ready = 1'b0;
    free_pld_ready = 1'b1;
    wait_core(4);
    errors_before = error_count;
    order_before = order_errors;
    checked_before = packets_checked;
    missing_before = frames_missing;
    header_cycle = -1;
    b_offer = -1;
    release_cycle = -1;
    a_done = 0;
    a_taken = "";
    line_bytes = 0;

    fork
      begin
        frame_clear();
        frame_add_feed(GROUP, PORT, seq, 16'hA000 + 16'(b_beats), 42, vlan, 0);
        expect_frame(seq, 16'hA000 + 16'(b_beats), int'(CHANNEL_OLD), 42, vlan);
        sent_beats[0] = frame_beats();
        rx_send_frame();
        rx_line_gap();
        frame_clear();
        frame_add_feed(GROUP, PORT, seq + 64'd1, 16'hB000 + 16'(b_beats), 28 + 8 * (b_beats - 10), vlan,
                       74 + 8 * (b_beats - 10) + (vlan ? 4 : 0));
        expect_frame(seq + 64'd1, 16'hB000 + 16'(b_beats), int'(CHANNEL_OLD), 28 + 8 * (b_beats - 10), vlan);
        sent_beats[1] = frame_beats();
        rx_send_frame();
        b_pins = frame_start_count;
        rx_drive_idle();
      end
      begin
        // Watch the ports and let A's header go ORDER_HOLD cycles after it was offered
        for (int cycle = 0; cycle < ORDER_WATCH; cycle++) begin
          @(posedge core_clk);
          if (header_cycle < 0 && hdr_valid === 1'b1) begin
            header_cycle = longint'(time_count);
          end
          if (a_done == 0 && pld_valid === 1'b1 && pld_ready === 1'b1) begin
            a_taken = {a_taken, $sformatf(" %0d", longint'(time_count) - header_cycle)};
            a_done = pld_last;
          end else if (a_done == 1 && b_offer < 0 && pld_valid === 1'b1) begin
            b_offer = longint'(time_count) - header_cycle;
          end
          if (header_cycle >= 0 && release_cycle < 0 && longint'(time_count) - header_cycle >= ORDER_HOLD) begin
            release_cycle = longint'(time_count) - header_cycle;
            free_hdr_ready = 1'b1;
          end
        end
      end
    join
    wait_core(20);

    ok = error_count == errors_before && packets_checked - checked_before == 2 && frames_missing == missing_before
         && b_offer > release_cycle;
    $display("%s: part a, tag %0d, A %0d beats, B %0d beats: A's header on hdr_valid at cycle 0, A's payload taken at cycles%s, B's first beat on the pins at cycle %0d, B's first payload beat offered at cycle %0d, hdr_ready raised at cycle %0d, %0d packets checked, order errors %0d, other errors %0d",
             case_name, vlan, sent_beats[0], sent_beats[1], a_taken, b_pins - header_cycle, b_offer, release_cycle,
             packets_checked - checked_before, order_errors - order_before,
             error_count - errors_before - (order_errors - order_before));
  endtask

  // Part b: back-to-back frames of random lengths on two entries, both readies at random
  task automatic order_random(output int frames_sent, output int missing, output int dropped, output int truncated,
                              output bit ok);
    logic [31:0] dropped_before;
    logic [31:0] truncated_before;
    logic [31:0] dropped_now;
    logic [31:0] truncated_now;
    logic [63:0] seq;
    longint      end_cycle;
    longint      next_report;
    int          errors_before;
    int          order_before;
    int          checked_before;
    int          missing_before;
    int          bad_before;
    int          bad;

    cfg_read_word(RX_DROPPED, dropped_before);
    cfg_read_word(RX_TRUNCATED, truncated_before);
    errors_before = error_count;
    order_before = order_errors;
    checked_before = packets_checked;
    missing_before = frames_missing;
    bad_before = packets_bad;
    frames_sent = 0;
    seq = 64'hFEDC_BA98_7654_0000;
    line_bytes = 0;
    header_run = 0;
    payload_run = 0;
    ready_random = 1'b1;
    end_cycle = longint'(time_count) + RANDOM_CYCLES;
    next_report = longint'(time_count) + RANDOM_REPORT;

    // Send frames until the run's cycles are used up
    while (longint'(time_count) < end_cycle) begin
      int          pick;
      int          payload_length;
      bit          vlan;
      bit          other;
      logic [15:0] count;
      pick = random_below(100);
      if (pick < 70) begin
        payload_length = 16 + random_below(100);
      end else if (pick < 90) begin
        payload_length = 116 + random_below(300);
      end else begin
        payload_length = 416 + random_below(1057);
      end
      vlan = random_below(2);
      other = random_below(2);
      count = 16'(random_below(65536));
      seq += 64'(1 + random_below(3));
      frame_clear();
      frame_add_feed(GROUP, other ? OTHER_PORT : PORT, seq, count, payload_length, vlan, random_below(2) ? 64 : 0);
      expect_frame(seq, count, other ? int'(CHANNEL_OLD) + 1 : int'(CHANNEL_OLD), payload_length, vlan);
      rx_send_frame();
      rx_line_gap();
      frames_sent++;
      if (longint'(time_count) >= next_report) begin
        $display("%s: part b, %0d cycles: %0d frames sent, %0d packets checked, %0d without a header, %0d ended bad, order errors %0d",
                 case_name, next_report - end_cycle + RANDOM_CYCLES, frames_sent, packets_checked - checked_before,
                 frames_missing - missing_before, packets_bad - bad_before, order_errors - order_before);
        next_report += RANDOM_REPORT;
      end
    end
    rx_drive_idle();

    // Drain with both readies high, then count the frames that never gave a header
    ready_random = 1'b0;
    wait_core(2);
    free_hdr_ready = 1'b1;
    free_pld_ready = 1'b1;
    wait_core(3000);
    while (sent_seq.size() > 0) begin
      forget_sent();
      frames_missing++;
    end
    cfg_read_word(RX_DROPPED, dropped_now);
    cfg_read_word(RX_TRUNCATED, truncated_now);
    dropped = int'(dropped_now - dropped_before);
    truncated = int'(truncated_now - truncated_before);
    missing = frames_missing - missing_before;
    bad = packets_bad - bad_before;
    if (headers_checked != header_seq.size() || taken_length.size() != 0 || packet_beats != 0) begin
      report_error($sformatf("part b: %0d headers and %0d payloads left unpaired, %0d beats of an open payload",
                             header_seq.size() - headers_checked, taken_length.size(), packet_beats));
    end
    if (bad > truncated || missing != dropped + truncated - bad) begin
      report_error($sformatf("part b: %0d frames without a header and %0d ended bad, RX_DROPPED +%0d, RX_TRUNCATED +%0d",
                             missing, bad, dropped, truncated));
    end
    $display("%s: part b, seed %0d: %0d frames sent in %0d cycles, %0d packets checked, %0d without a header, %0d ended bad, RX_DROPPED +%0d, RX_TRUNCATED +%0d, order errors %0d, other errors %0d",
             case_name, random_seed_start, frames_sent, RANDOM_CYCLES, packets_checked - checked_before, missing, bad,
             dropped, truncated, order_errors - order_before, error_count - errors_before - (order_errors - order_before));
    ok = error_count == errors_before;
  endtask

  task automatic case_header_order();
    int          failed_a = 0;
    int          trials_a = 0;
    int          order_a;
    int          frames_sent;
    int          missing;
    int          dropped;
    int          truncated;
    bit          ok;
    logic [63:0] seq;

    if ($value$plusargs("seed=%d", random_seed_start)) begin
      random_seed = random_seed_start;
    end
    random_seed_start = random_seed;
    $display("%s: seed %0d", case_name, random_seed_start);

    power_up();
    wait_core(40);
    program_entry_zero();
    cfg_write_word(MATCH_GROUP_0 + 12'h008, GROUP);
    cfg_write_word(MATCH_CTRL_0 + 12'h008, control_word(OTHER_PORT, CHANNEL_OLD + 6'd1, 1'b1));
    wait_core(20);
    headers_checked = header_seq.size();
    payload_check = 1'b1;
    ready_free = 1'b1;

    // Sweep B's length with and without the tag
    seq = 64'h0102_0304_0506_0000;
    for (int vlan = 0; vlan < 2; vlan++) begin
      for (int b_beats = ORDER_FIRST_BEATS; b_beats <= ORDER_LAST_BEATS; b_beats++) begin
        order_directed(b_beats, vlan != 0, seq, ok);
        failed_a += !ok;
        trials_a++;
        seq += 64'h0000_0000_0001_0010;
        wait_core(50);
      end
    end
    order_a = order_errors;

    // Run free traffic
    order_random(frames_sent, missing, dropped, truncated, ok);

    if (failed_a == 0 && ok && error_count == 0) begin
      $display("LANE CASE %s PASS: part a %0d of %0d trials, part b seed %0d with %0d frames in %0d cycles, no first payload beat before its header, %0d frames without a header for RX_DROPPED +%0d and RX_TRUNCATED +%0d",
               case_name, trials_a, trials_a, random_seed_start, frames_sent, RANDOM_CYCLES, missing, dropped,
               truncated);
    end else begin
      $display("LANE CASE %s FAIL: part a failed %0d of %0d trials with %0d order errors, part b seed %0d with %0d frames in %0d cycles gave %0d order errors, other errors %0d",
               case_name, failed_a, trials_a, order_a, random_seed_start, frames_sent, RANDOM_CYCLES,
               order_errors - order_a, error_count - order_errors);
      lane_case_failed = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case selection

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    if (case_name == "match_race") begin
      case_match_race();
    end else if (case_name == "rx_reset_boundary") begin
      case_rx_reset_boundary();
    end else if (case_name == "header_wait") begin
      case_header_wait();
`ifdef FH_LANE_CASES_INSIDE
    end else if (case_name == "counter_reset") begin
      case_counter_reset();
`endif
    end else if (case_name == "header_order") begin
      case_header_order();
    end else begin
      $display("LANE CASE %s FAIL: no such case", case_name);
      lane_case_failed = 1'b1;
    end
    if (lane_case_failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog in simulated time
  initial begin
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) begin
      limit_ns = 2_000_000;
    end
    #(limit_ns * 1000);
    $display("LANE CASE %s FAIL: still running after %0d ns of simulated time", case_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
