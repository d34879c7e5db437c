// Free engine load and header wait at line rate

`timescale 1ns/1ps

package fh_wait_pkg;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;
  import fh_tb_stim_pkg::*;
  import fh_tb_env_pkg::*;
  import fh_tb_tests_pkg::*;

  class fh_wait extends fh_tb_tests;

    string mode;
    int trials;
    int packets;
    int trial;
    int trial_pending [$];

    // Directed trial knobs, in receive beats
    int spread;
    int standby_spread;
    int park_delay;
    int follow_gap;
    bit long_bad;
    bit show_plan;

    function new(virtual fh_tb_if pins);
      super.new(pins);
    endfunction

    function int between(int low, int high);
      return low + rand_below(high - low + 1);
    endfunction

    // Frames of a trial, in order on each lane
    fh_frame plan [4][$];

    function int add(int lane, int feed, int channel, u64 seq, int length, bit bad);
      fh_frame frame;
      frame = send_copy(feed, channel, seq, length, bad, 0, 100000);
      frame.idle_after = 0;
      if (frame.lane != lane) begin
        $display("wait: channel %0d feed %0d is not on lane %0d", channel, feed, lane);
      end
      plan[lane].push_back(frame);
      return plan[lane].size() - 1;
    endfunction

    // Place a lane's frames back to back, one of them ending at end_j
    function void place(int lane, int anchor, int end_j);
      int start;
      start = end_j - plan[lane][anchor].beats();
      plan[lane][anchor].due_j = start;
      for (int i = anchor - 1; i >= 0; i--) begin
        start -= plan[lane][i].beats();
        plan[lane][i].due_j = start;
      end
      start = end_j;
      for (int i = anchor + 1; i < plan[lane].size(); i++) begin
        plan[lane][i].due_j = start;
        start += plan[lane][i].beats();
      end
    endfunction

    function int lane_end(int lane);
      return plan[lane][plan[lane].size() - 1].due_j + plan[lane][plan[lane].size() - 1].beats();
    endfunction

    // Channel carried by feed_first on lane first and by the other feed on lane second
    function int pair_channel(int first, int second, int used [64], output int feed_first);
      for (int tries = 0; tries < 400; tries++) begin
        int c;
        c = 16 + rand_below(24);
        if (used[c] == 0) begin
          for (int feed = 0; feed < 2; feed++) begin
            if (feed_lane(feed, c) == first && feed_lane(1 - feed, c) == second) begin
              feed_first = feed;
              return c;
            end
          end
        end
      end
      feed_first = 0;
      return -1;
    endfunction

    // Payload length whose frame takes the given beats, at least a minimum frame
    function int length_for(int beats);
      int length;
      length = 8 * beats - 42 - 4;
      if (length < 18) begin
        length = 18;
      end
      if (length > 1472) begin
        length = 1472;
      end
      return length;
    endfunction

    // One trial. A standby pair on lanes cut and park: the copy on the park lane is early, since
    // the packet below goes on the cut lane's feed only, and it ends first, so the cut-through's
    // commit finds it in bit 0 and frees it. A bad early copy ends on every lane after its pair,
    // and a long parked packet is released from a short cut-through ahead of the bad copy.
    task directed_trial();
      int lanes [4];
      int used [64];
      int pair [2];
      int feed_cut [2];
      int release_channel [2];
      int feed_release [2];
      int bad [4];
      int anchor;
      int pair_end [2];
      int below_start;
      int frame_index;
      int length;
      foreach (used[c]) begin
        used[c] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        plan[n].delete();
        lanes[n] = n;
      end
      lanes.shuffle();

      // Channels: lanes[2k] cuts and lanes[2k+1] parks for standby k
      for (int k = 0; k < 2; k++) begin
        pair[k] = pair_channel(lanes[2 * k], lanes[2 * k + 1], used, feed_cut[k]);
        used[pair[k]] = 1;
        release_channel[k] = pair_channel(lanes[2 * k + 1], lanes[2 * k], used, feed_release[k]);
        used[release_channel[k]] = 1;
      end
      for (int n = 0; n < 4; n++) begin
        int feed;
        feed = rand_below(2);
        bad[n] = pair_channel(n, (n + 1 + rand_below(3)) % 4, used, feed);
        if (bad[n] < 0) begin
          bad[n] = pair_channel(n, (n + 1) % 4, used, feed);
        end
        used[bad[n]] = 1;
      end

      anchor = lane_j[0] + 900;
      for (int k = 0; k < 2; k++) begin
        int cut_lane;
        int park_lane;
        u64 s;
        u64 r;
        int standby_length;
        cut_lane = lanes[2 * k];
        park_lane = lanes[2 * k + 1];
        s = next_seq[pair[k]];
        r = next_seq[release_channel[k]];
        standby_length = (k == 0 || rand_below(2) == 0) ? between(1249, 1472) : between(16, 1248);

        // Cut lane: long release parks first, then the packet below and the cut-through
        void'(add(cut_lane, 1 - feed_release[k], release_channel[k], r + 1, between(1249, 1472), 0));
        void'(add(cut_lane, feed_cut[k], pair[k], s, between(18, 60), 0));
        frame_index = add(cut_lane, feed_cut[k], pair[k], s + 1, standby_length, 0);
        pair_end[k] = anchor + ((k == 0) ? between(-standby_spread, 0) : between(-standby_spread, standby_spread));
        place(cut_lane, frame_index, pair_end[k]);
        below_start = plan[cut_lane][1].due_j;

        // Park lane: the early copy, then the short cut-through that starts the release
        frame_index = add(park_lane, 1 - feed_cut[k], pair[k], s + 1, standby_length, 0);
        void'(add(park_lane, feed_release[k], release_channel[k], r, 18, 0));
        place(park_lane, frame_index, below_start - between(1, 12) + plan[park_lane][0].beats());
        next_seq[pair[k]] = s + 2;
        next_seq[release_channel[k]] = r + 2;
      end

      // Bad early copies end together around the anchor, or right after the lane's last frame
      for (int n = 0; n < 4; n++) begin
        int feed;
        int target;
        int room;
        feed = (feed_lane(0, bad[n]) == n) ? 0 : 1;
        target = anchor + between(-spread, spread) + ((n == lanes[0] || n == lanes[2]) ? park_delay : 0);
        room = target - lane_end(n);
        length = (room > 8) ? length_for(room) : 18;
        if (long_bad) begin
          length = between(1249, 1472);
        end
        frame_index = add(n, feed, bad[n], next_seq[bad[n]] + 1, length, 1);
        plan[n][frame_index].due_j = plan[n][frame_index - 1].due_j + plan[n][frame_index - 1].beats();
        if (plan[n][frame_index].due_j + plan[n][frame_index].beats() < target) begin
          plan[n][frame_index].due_j = target - plan[n][frame_index].beats();
        end
      end

      // Early copies right behind the bad ones, whose headers wait for the lane's park register
      for (int n = 0; n < 4; n++) begin
        int feed;
        int room;
        feed = (feed_lane(0, bad[n]) == n) ? 0 : 1;
        room = lane_end(n);
        frame_index = add(n, feed, bad[n], next_seq[bad[n]] + 2, 18, 0);
        plan[n][frame_index].due_j = room + between(0, follow_gap);
        frame_index = add(n, feed, bad[n], next_seq[bad[n]] + 3, 18, 0);
        plan[n][frame_index].due_j = plan[n][frame_index - 1].due_j + plan[n][frame_index - 1].beats();
      end
      if (show_plan) begin
        for (int n = 0; n < 4; n++) begin
          foreach (plan[n][i]) begin
            $display("PLAN t%0d lane %0d: ch%0d seq %0d beats %0d due %0d..%0d bad %0d", trial, n, plan[n][i].channel,
                     plan[n][i].seq, plan[n][i].beats(), plan[n][i].due_j - anchor,
                     plan[n][i].due_j + plan[n][i].beats() - anchor, plan[n][i].user);
          end
        end
      end

      wait_sent();
      drain(300, "directed trial");
      for (int n = 0; n < 4; n++) begin
        int c;
        c = bad[n];
        void'(send_copy(0, c, next_seq[c], 20, 0, 0, 0));
        void'(send_copy(0, c, next_seq[c] + 1, 20, 0, 0, 2));
        next_seq[c] += 4;
      end
      wait_sent();
      drain(100, "directed settle");
    endtask

    task test_directed();
      program_channels(16);
      for (int c = 16; c < 40; c++) begin
        program_feed(0, c);
        program_feed(1, c);
      end
      set_timeout(20000);
      model.truncation_allowed = 1;
      model.loss_allowed = 1;
      directed_vlan = 0;

      // Synchronize every channel used
      for (int c = 16; c < 40; c++) begin
        void'(send_copy(0, c, next_seq[c], 20, 0, 0, 0));
        next_seq[c]++;
      end
      wait_sent();
      drain(200, "synchronized");

      $display("wait: %0d directed trials, bad copies spread %0d, standbys spread %0d, park delay %0d beats",
               trials, spread, standby_spread, park_delay);
      for (trial = 0; trial < trials; trial++) begin
        directed_trial();
        if (trial % 50 == 49) begin
          $display("wait: %0d trials done at cycle %0d", trial + 1, cycle);
        end
      end
      model.check_complete("directed");
    endtask

    task test_random();
      program_channels(16);
      set_timeout(3000);
      model.truncation_allowed = 1;
      model.loss_allowed = 1;
      gen_channels = 16;
      gen_payload_min = 16;
      gen_payload_max = 1472;
      gen_long_pm = 300;
      gen_vlan_pm = 300;
      gen_skew = 12;
      gen_reorder_pm = 150;
      gen_lose_one_pm = 60;
      gen_lose_both_pm = 0;
      gen_bad_pm = 150;
      gen_short_pm = 0;
      gen_idle_min = 0;
      gen_idle_max = 1;
      void'($value$plusargs("payload_min=%d", gen_payload_min));
      void'($value$plusargs("long_pm=%d", gen_long_pm));
      void'($value$plusargs("skew=%d", gen_skew));
      void'($value$plusargs("reorder_pm=%d", gen_reorder_pm));
      void'($value$plusargs("lose_one_pm=%d", gen_lose_one_pm));
      void'($value$plusargs("bad_pm=%d", gen_bad_pm));
      void'($value$plusargs("channels=%d", gen_channels));
      $display("wait: random, %0d packets, payload %0d to %0d, long %0d, skew %0d, reorder %0d, lose %0d, bad %0d per 1000",
               packets, gen_payload_min, gen_payload_max, gen_long_pm, gen_skew, gen_reorder_pm, gen_lose_one_pm,
               gen_bad_pm);
      run_traffic(packets);
      drain(6000, "random");
      model.check_complete("random");
    endtask

    task report_lanes();
      for (int n = 0; n < 4; n++) begin
        bit [31:0] truncated;
        bit [31:0] dropped;
        reg_read(lane_reg(n, LANE_RX_TRUNCATED), truncated);
        reg_read(lane_reg(n, LANE_RX_DROPPED), dropped);
        $display("wait: lane %0d RX_TRUNCATED %0d RX_DROPPED %0d", n, truncated, dropped);
      end
      $display("wait: %0d stalled cycles", stall_cycles);
    endtask

    task run();
      running = 0;
      monitor_on = 0;
      watchdog_ns = 2.0e8;
      model = new();
      core_period = 1.0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      mode = "directed";
      void'($value$plusargs("mode=%s", mode));
      trials = 100;
      void'($value$plusargs("trials=%d", trials));
      packets = 2000;
      void'($value$plusargs("packets=%d", packets));
      spread = 4;
      void'($value$plusargs("spread=%d", spread));
      standby_spread = 24;
      void'($value$plusargs("standby_spread=%d", standby_spread));
      park_delay = 0;
      follow_gap = 0;
      void'($value$plusargs("follow_gap=%d", follow_gap));
      long_bad = $test$plusargs("long_bad");
      void'($value$plusargs("park_delay=%d", park_delay));
      show_plan = $test$plusargs("plan");
      trial = -1;
      test_name = "wait";
      random_state = 64'h2545_F491_4F6C_DD1D ^ (u64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      for (int n = 0; n < 4; n++) begin
        rx_phase[n] = 0.11 + 0.42 * n + 0.01 * (n % 2);
      end
      pins.core_rst_n = 0;
      pins.apb_rst_n = 0;
      pins.rx_rst_n = 0;
      pins.rx_tvalid = 0;
      pins.rx_tlast = 0;
      pins.rx_tuser = 0;
      for (int n = 0; n < 4; n++) begin
        pins.rx_tdata[n] = 0;
        pins.rx_tkeep[n] = 0;
        lane_reserved[n] = null;
        lane_current[n] = null;
        lane_on_pins[n] = null;
        lane_beat[n] = 0;
        lane_idle[n] = 0;
        lane_j[n] = 0;
        lane_quiet_from[n] = -1000;
        lane_quiet_to[n] = -1000;
        lane_frames[n] = 0;
        lane_carried[n] = 0;
        lane_discards[n] = 0;
        lane_mark[n] = 0;
        lane_settle[n] = 0.0;
      end
      pins.evt_tready = 1;
      pins.time_count = TIME_BASE + 1;
      cycle = 1;
      core_low = 0;
      core_high = 0;
      reset_window = 0;
      core_resets = 0;
      prev_valid = 0;
      prev_ready = 1;
      prev_transfer = 0;
      last_busy_cycle = 0;
      ready_low = 0;
      stall_left = 0;
      stall_rate = 0;
      stall_min = 200;
      stall_span = 2000;
      stall_cycles = 0;
      traffic_busy = 0;
      pins.apb_psel = 0;
      pins.apb_penable = 0;
      pins.apb_pwrite = 0;
      pins.apb_paddr = 0;
      pins.apb_pwdata = 0;
      pins.scan_en = 0;
      pins.scan_in = 0;
      setup_defaults();
      #(200.0);
      pins.core_rst_n = 1;
      #(3.7);
      pins.rx_rst_n = 4'hF;
      #(6.1);
      pins.apb_rst_n = 1;
      monitor_on = 1;
      for (int n = 0; n < 4; n++) begin
        lane_settle[n] = $realtime + 60.0;
      end
      running = 1;
      wait_core(100);
      $display("bench: test wait, mode %s, seed %0d", mode, seed);
      if (mode == "random") begin
        test_random();
      end else begin
        test_directed();
      end
      report_lanes();
      $display("wait: model errors %0d", model.errors);
      $finish;
    endtask

  endclass

endpackage

module fh_wait_tb;

  import fh_tb_stim_pkg::*;
  import fh_wait_pkg::*;

  fh_tb_if pins ();

  fh_top dut (
    .core_clk        (pins.core_clk),
    .core_rst_n      (pins.core_rst_n),
    .rx_clk0         (pins.rx_clk[0]),
    .rx_clk1         (pins.rx_clk[1]),
    .rx_clk2         (pins.rx_clk[2]),
    .rx_clk3         (pins.rx_clk[3]),
    .rx_rst_n0       (pins.rx_rst_n[0]),
    .rx_rst_n1       (pins.rx_rst_n[1]),
    .rx_rst_n2       (pins.rx_rst_n[2]),
    .rx_rst_n3       (pins.rx_rst_n[3]),
    .apb_clk         (pins.apb_clk),
    .apb_rst_n       (pins.apb_rst_n),
    .rx0_axis_tdata  (pins.rx_tdata[0]),
    .rx0_axis_tkeep  (pins.rx_tkeep[0]),
    .rx0_axis_tvalid (pins.rx_tvalid[0]),
    .rx0_axis_tlast  (pins.rx_tlast[0]),
    .rx0_axis_tuser  (pins.rx_tuser[0]),
    .rx1_axis_tdata  (pins.rx_tdata[1]),
    .rx1_axis_tkeep  (pins.rx_tkeep[1]),
    .rx1_axis_tvalid (pins.rx_tvalid[1]),
    .rx1_axis_tlast  (pins.rx_tlast[1]),
    .rx1_axis_tuser  (pins.rx_tuser[1]),
    .rx2_axis_tdata  (pins.rx_tdata[2]),
    .rx2_axis_tkeep  (pins.rx_tkeep[2]),
    .rx2_axis_tvalid (pins.rx_tvalid[2]),
    .rx2_axis_tlast  (pins.rx_tlast[2]),
    .rx2_axis_tuser  (pins.rx_tuser[2]),
    .rx3_axis_tdata  (pins.rx_tdata[3]),
    .rx3_axis_tkeep  (pins.rx_tkeep[3]),
    .rx3_axis_tvalid (pins.rx_tvalid[3]),
    .rx3_axis_tlast  (pins.rx_tlast[3]),
    .rx3_axis_tuser  (pins.rx_tuser[3]),
    .evt_axis_tdata  (pins.evt_tdata),
    .evt_axis_tkeep  (pins.evt_tkeep),
    .evt_axis_tlast  (pins.evt_tlast),
    .evt_axis_tid    (pins.evt_tid),
    .evt_axis_tuser  (pins.evt_tuser),
    .evt_axis_tvalid (pins.evt_tvalid),
    .evt_axis_tready (pins.evt_tready),
    .time_count      (pins.time_count),
    .apb_paddr       (pins.apb_paddr),
    .apb_psel        (pins.apb_psel),
    .apb_penable     (pins.apb_penable),
    .apb_pwrite      (pins.apb_pwrite),
    .apb_pwdata      (pins.apb_pwdata),
    .apb_prdata      (pins.apb_prdata),
    .apb_pready      (pins.apb_pready),
    .apb_pslverr     (pins.apb_pslverr),
    .scan_en         (pins.scan_en),
    .scan_in         (pins.scan_in),
    .scan_out        (pins.scan_out)
  );

  fh_wait bench;
  real core_period;

  // Clocks
  initial begin
    core_period = 1.0;
    pins.core_clk = 0;
    forever begin
      #(core_period / 2.0);
      pins.core_clk = ~pins.core_clk;
    end
  end

  initial begin
    pins.apb_clk = 0;
    #0.3;
    forever begin
      #(APB_PERIOD / 2.0);
      pins.apb_clk = ~pins.apb_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      pins.rx_clk[n] = 0;
      #(0.11 + 0.42 * n + 0.01 * (n % 2));
      forever begin
        pins.rx_clk[n] = 1;
        #(RX_PERIOD / 2.0);
        pins.rx_clk[n] = 0;
        #(RX_PERIOD / 2.0);
      end
    end
  end

  // Bench processes
  always @(negedge pins.core_clk) begin
    if (bench != null) begin
      if (bench.running && $realtime > 0.0) begin
        bench.core_edge();
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_driver
    always @(negedge pins.rx_clk[n]) begin
      if (bench != null) begin
        if (bench.running && $realtime > 0.0) begin
          bench.drive_lane(n);
        end
      end
    end

    always @(posedge pins.rx_clk[n]) begin
      if (bench != null) begin
        if (bench.running && $realtime > 0.0) begin
          bench.sample_lane(n);
        end
      end
    end
  end

  // Free engine requests: count the pending ones every cycle
  localparam int TRACE = 48;

  logic [4:0] request;
  logic [4:0] taken;
  int         pending;
  int         pending_count [6];
  int         pending_max;
  longint     pending_max_cycle;
  int         pending_max_trial;
  int         trial_max;
  int         trial_histogram [6];
  int         last_trial;
  int         four_dumps;

  // Trace of the last cycles
  longint     trace_cycle [TRACE];
  logic [4:0] trace_request [TRACE];
  logic [4:0] trace_taken [TRACE];
  logic       trace_active [TRACE];
  logic [2:0] trace_remaining [TRACE];
  logic [1:0] trace_reader [TRACE];
  string      trace_step [TRACE];
  logic [3:0] trace_waiting [TRACE];
  logic [3:0] trace_offered [TRACE];
  int         trace_head;

  // Header wait, from the header being offered to the sequencer to its decision
  longint     offer_start [4];
  longint     capture_offer [4];
  longint     capture_cycle [4];
  int         wait_worst;
  longint     wait_worst_cycle;
  int         wait_worst_lane;
  int         wait_worst_trial;
  int         capture_worst;
  int         wait_alone;
  int         waits_over_58;
  int         waits_over_60;
  int         wait_histogram [8];
  int         headers_decided;
  int         ready_low_cycles;
  int         rx_losses;
  bit         show_steps;
  longint     lane_taken_at [4];
  logic [3:0] pending_before;
  int         again_least;
  int         again_lane;
  longint     again_cycle;

  assign request = {dut.u_core.standby_free, dut.u_core.free_pending};
  assign taken   = {dut.u_core.standby_taken, dut.u_core.free_taken};

  function automatic string step_text();
    string text;
    text = "";
    case (dut.u_core.u_seq.op_kind)
      3'd1: begin
        text = $sformatf("hdr L%0d ch%0d %s", dut.u_core.u_seq.op_lane, dut.u_core.u_seq.op_channel,
                         dut.u_core.u_seq.header_cut ? "cut" : dut.u_core.u_seq.header_park ? "park"
                         : dut.u_core.u_seq.header_duplicate ? "dup" : dut.u_core.u_seq.header_no_room ? "noroom"
                         : dut.u_core.u_seq.header_retry ? "retry" : "?");
      end
      3'd2: begin
        text = $sformatf("commit L%0d ch%0d %s%s", dut.u_core.u_seq.op_lane, dut.u_core.u_seq.op_channel,
                         dut.u_core.u_seq.commit_good ? "good" : dut.u_core.u_seq.commit_valid ? "bad" : "held",
                         dut.u_core.u_seq.standby_go ? " STANDBY" : "");
      end
      3'd3: begin
        text = $sformatf("end L%0d ch%0d %s", dut.u_core.u_seq.op_lane, dut.u_core.u_seq.op_channel,
                         dut.u_core.u_seq.end_bad ? "bad FREE" : dut.u_core.u_seq.end_duplicate ? "dup FREE"
                         : dut.u_core.u_seq.end_enter ? "enter" : dut.u_core.u_seq.end_sync ? "sync"
                         : dut.u_core.u_seq.end_flush ? "flush FREE" : dut.u_core.u_seq.end_free ? "FREE" : "other");
      end
      3'd4: text = $sformatf("release ch%0d%s", dut.u_core.u_seq.op_channel, dut.u_core.u_seq.release_go ? "" : " no");
      3'd5: text = "timer";
      3'd6: text = $sformatf("owed ch%0d", dut.u_core.u_seq.op_channel);
      default: text = "";
    endcase
    return text;
  endfunction

  task automatic dump_trace(string why);
    $display("TRACE %s at cycle %0d, trial %0d: request and taken are standby, lanes 3 to 0", why,
             bench.cycle, bench.trial);
    $display("TRACE %8s %5s %5s %3s %3s %6s %7s %7s  %s", "cycle", "req", "taken", "act", "rem", "reader",
             "offered", "waiting", "step decided");
    for (int k = 0; k < TRACE; k++) begin
      int index;
      index = (trace_head + k) % TRACE;
      if (trace_cycle[index] > 0) begin
        $display("TRACE %8d %b %b %3d %3d %b%b     %b    %b     %s", trace_cycle[index], trace_request[index],
                 trace_taken[index], trace_active[index], trace_remaining[index], trace_reader[index][1],
                 trace_reader[index][0], trace_offered[index], trace_waiting[index], trace_step[index]);
      end
    end
  endtask

  initial begin
    pending_max = 0;
    pending_max_cycle = 0;
    pending_max_trial = -1;
    trial_max = 0;
    last_trial = -1;
    four_dumps = 0;
    trace_head = 0;
    wait_worst = 0;
    wait_worst_cycle = 0;
    wait_worst_lane = -1;
    wait_worst_trial = -1;
    capture_worst = 0;
    wait_alone = 1000;
    waits_over_58 = 0;
    waits_over_60 = 0;
    headers_decided = 0;
    ready_low_cycles = 0;
    rx_losses = 0;
    show_steps = $test$plusargs("steps");
    again_least = 100000;
    again_lane = -1;
    again_cycle = 0;
    pending_before = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_taken_at[lane] = -1;
    end
    for (int k = 0; k < 6; k++) begin
      pending_count[k] = 0;
      trial_histogram[k] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      wait_histogram[k] = 0;
    end
    for (int k = 0; k < TRACE; k++) begin
      trace_cycle[k] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      offer_start[lane] = -1;
      capture_offer[lane] = -1;
    end
  end

  always @(posedge pins.core_clk) begin
    if (bench != null && bench.running && dut.u_core.u_seq.rst == 0) begin

      // Count the requests
      pending = $countones(request);
      pending_count[pending]++;
      if (bench.trial != last_trial) begin
        if (last_trial >= 0) begin
          trial_histogram[trial_max]++;
        end
        last_trial = bench.trial;
        trial_max = 0;
      end
      if (pending > trial_max) begin
        trial_max = pending;
      end

      // Record the cycle
      trace_cycle[trace_head] = bench.cycle;
      trace_request[trace_head] = request;
      trace_taken[trace_head] = taken;
      trace_active[trace_head] = dut.u_core.u_pbuf.u_cells.engine_active;
      trace_remaining[trace_head] = dut.u_core.u_pbuf.u_cells.engine_remaining;
      trace_reader[trace_head] = {dut.u_core.u_pbuf.u_cells.reader_link, dut.u_core.u_pbuf.u_cells.reader_free};
      trace_step[trace_head] = step_text();
      trace_waiting[trace_head] = dut.u_core.u_seq.header_waiting;
      trace_offered[trace_head] = dut.u_core.u_seq.hdr_valid;
      trace_head = (trace_head + 1) % TRACE;
      if (show_steps && ((dut.u_core.u_seq.op_kind != 3'd0 && dut.u_core.u_seq.op_kind != 3'd5) || taken != 0)) begin
        $display("STEP %0d t%0d req=%b taken=%b act=%0d rem=%0d reader=%b %s", bench.cycle, bench.trial, request, taken,
                 dut.u_core.u_pbuf.u_cells.engine_active, dut.u_core.u_pbuf.u_cells.engine_remaining,
                 {dut.u_core.u_pbuf.u_cells.reader_link, dut.u_core.u_pbuf.u_cells.reader_free}, step_text());
      end

      if (pending > pending_max) begin
        pending_max = pending;
        pending_max_cycle = bench.cycle;
        pending_max_trial = bench.trial;
        if (pending >= 3) begin
          dump_trace($sformatf("new maximum %0d pending", pending));
        end
      end else if (pending >= 4 && four_dumps < 6 && (request[4] || pending == 5)) begin
        four_dumps++;
        dump_trace($sformatf("%0d pending with the standby", pending));
      end

      // Shortest time from a lane's free being taken to its next free request
      for (int lane = 0; lane < 4; lane++) begin
        if (request[lane] && !pending_before[lane] && lane_taken_at[lane] >= 0) begin
          if (int'(bench.cycle - lane_taken_at[lane]) < again_least) begin
            again_least = int'(bench.cycle - lane_taken_at[lane]);
            again_lane = lane;
            again_cycle = bench.cycle;
          end
        end
        if (taken[lane]) begin
          lane_taken_at[lane] = bench.cycle;
        end
      end
      pending_before = request[3:0];

      // Header wait
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.u_core.u_seq.hdr_valid[lane] && offer_start[lane] < 0) begin
          offer_start[lane] = bench.cycle;
        end
        if (dut.u_core.u_seq.header_resolved[lane]) begin
          int wait_cycles;
          wait_cycles = int'(bench.cycle - capture_offer[lane]);
          headers_decided++;
          wait_histogram[(wait_cycles / 10 > 7) ? 7 : wait_cycles / 10]++;
          if (wait_cycles < wait_alone) begin
            wait_alone = wait_cycles;
          end
          if (wait_cycles > 58) begin
            waits_over_58++;
          end
          if (wait_cycles > 60) begin
            waits_over_60++;
          end
          if (int'(bench.cycle - capture_cycle[lane]) > capture_worst) begin
            capture_worst = int'(bench.cycle - capture_cycle[lane]);
          end
          if (wait_cycles > wait_worst) begin
            wait_worst = wait_cycles;
            wait_worst_cycle = bench.cycle;
            wait_worst_lane = lane;
            wait_worst_trial = bench.trial;
            $display("WAIT new worst %0d cycles, lane %0d channel %0d seq %0d, offered at %0d, decided at %0d, trial %0d",
                     wait_cycles, lane, dut.u_core.u_seq.header_channel[lane], dut.u_core.u_seq.header_seq[lane],
                     capture_offer[lane], bench.cycle, bench.trial);
            if (wait_cycles > 40) begin
              dump_trace($sformatf("header wait %0d", wait_cycles));
            end
          end
        end
        if (dut.u_core.u_seq.capture_load[lane]) begin
          capture_offer[lane] = offer_start[lane];
          capture_cycle[lane] = bench.cycle;
          offer_start[lane] = -1;
        end
      end

      if (!pins.evt_tready) begin
        ready_low_cycles++;
      end
    end
  end

  // Frames that a lane drops whole or closes early at its crossing FIFO
  `define WAIT_RX_PROBE(n) \
    always @(posedge pins.rx_clk[n]) begin \
      if (bench != null && bench.running) begin \
        if (dut.u_lane``n``.u_rx.count_drop) begin \
          rx_losses++; \
          $display("RXLOSS cyc=%0d lane=%0d kind=drop", bench.cycle, n); \
        end \
        if (dut.u_lane``n``.u_rx.count_truncate) begin \
          rx_losses++; \
          $display("RXLOSS cyc=%0d lane=%0d kind=truncate", bench.cycle, n); \
        end \
      end \
    end

  `WAIT_RX_PROBE(0)
  `WAIT_RX_PROBE(1)
  `WAIT_RX_PROBE(2)
  `WAIT_RX_PROBE(3)

  final begin
    if (last_trial >= 0) begin
      trial_histogram[trial_max]++;
    end
    $display("RESULT pending: maximum %0d at cycle %0d, trial %0d", pending_max, pending_max_cycle, pending_max_trial);
    $display("RESULT pending: cycles with 0 to 5 requests: %0d %0d %0d %0d %0d %0d", pending_count[0],
             pending_count[1], pending_count[2], pending_count[3], pending_count[4], pending_count[5]);
    $display("RESULT pending: trials whose maximum was 0 to 5: %0d %0d %0d %0d %0d %0d", trial_histogram[0],
             trial_histogram[1], trial_histogram[2], trial_histogram[3], trial_histogram[4], trial_histogram[5]);
    $display("RESULT wait: %0d headers, worst %0d cycles offer to decision (lane %0d, cycle %0d, trial %0d), least %0d",
             headers_decided, wait_worst, wait_worst_lane, wait_worst_cycle, wait_worst_trial, wait_alone);
    $display("RESULT wait: worst %0d cycles capture to decision, %0d waits over 58, %0d over 60", capture_worst,
             waits_over_58, waits_over_60);
    $display("RESULT wait: by tens of cycles: %0d %0d %0d %0d %0d %0d %0d %0d+", wait_histogram[0], wait_histogram[1],
             wait_histogram[2], wait_histogram[3], wait_histogram[4], wait_histogram[5], wait_histogram[6],
             wait_histogram[7]);
    $display("RESULT again: a lane's next free request came at least %0d cycles after its last was taken (lane %0d, cycle %0d)",
             again_least, again_lane, again_cycle);
    $display("RESULT loss: %0d frames dropped or closed early at the lanes, %0d cycles with evt_axis_tready low",
             rx_losses, ready_low_cycles);
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

  // Watchdog
  initial begin
    #(1.0);
    while (bench == null || $realtime < bench.watchdog_ns) begin
      #(10000.0);
    end
    $display("BENCH FAIL: watchdog expired at %0t", $realtime);
    $finish;
  end

endmodule
