// Hiunchuli-FH top-level testbench

`timescale 1ns/1ps

module fh_top_tb;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;

  localparam real RX_PERIOD = 2.56;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_MIN = 100.0;
  localparam real RX_RESET_MIN = 40 * 2.56;
  localparam real APB_RESET_MIN = 100.0;
  localparam u64 TIME_BASE = 64'h0000_0001_FFFF_8000;
  localparam int MATCH_ENTRIES_EXPECTED = 20;
  localparam int BURST_CLASS = 7;
  localparam bit [31:0] ID_VALUE = 32'h4648_0001;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_GAP_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_FREE_CELLS = 16'h0008;
  localparam bit [15:0] REG_CUT_THROUGH = 16'h0010;
  localparam bit [15:0] REG_PARKED = 16'h0014;
  localparam bit [15:0] REG_RELEASED = 16'h0018;
  localparam bit [15:0] REG_GAPS = 16'h001C;
  localparam bit [15:0] REG_DUPLICATES = 16'h0020;
  localparam bit [15:0] REG_OVERRUNS = 16'h0024;
  localparam bit [15:0] REG_PARK_DROPS = 16'h0028;
  localparam bit [15:0] REG_BAD_ENDS = 16'h002C;
  localparam bit [11:0] LANE_RX_FRAMES = 12'h800;
  localparam bit [11:0] LANE_RX_DROPPED = 12'h804;
  localparam bit [11:0] LANE_RX_TRUNCATED = 12'h808;
  localparam bit [11:0] LANE_PARSE_DISCARDS = 12'h80C;
  localparam bit [11:0] LANE_HEADERS = 12'h810;
  localparam bit [11:0] LANE_MATCH_ENTRIES = 12'h814;

  // Clocks and resets
  logic core_clk;
  logic apb_clk;
  logic [3:0] rx_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic [3:0] rx_rst_n;

  // Receive streams
  logic [63:0] rx_tdata [4];
  logic [7:0] rx_tkeep [4];
  logic [3:0] rx_tvalid;
  logic [3:0] rx_tlast;
  logic [3:0] rx_tuser;

  // Event stream and time
  logic [127:0] evt_tdata;
  logic [15:0] evt_tkeep;
  logic evt_tlast;
  logic [2:0] evt_tid;
  logic evt_tuser;
  logic evt_tvalid;
  logic evt_tready;
  logic [63:0] time_count;

  // APB and scan
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  fh_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_rst_n3       (rx_rst_n[3]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .rx0_axis_tdata  (rx_tdata[0]),
    .rx0_axis_tkeep  (rx_tkeep[0]),
    .rx0_axis_tvalid (rx_tvalid[0]),
    .rx0_axis_tlast  (rx_tlast[0]),
    .rx0_axis_tuser  (rx_tuser[0]),
    .rx1_axis_tdata  (rx_tdata[1]),
    .rx1_axis_tkeep  (rx_tkeep[1]),
    .rx1_axis_tvalid (rx_tvalid[1]),
    .rx1_axis_tlast  (rx_tlast[1]),
    .rx1_axis_tuser  (rx_tuser[1]),
    .rx2_axis_tdata  (rx_tdata[2]),
    .rx2_axis_tkeep  (rx_tkeep[2]),
    .rx2_axis_tvalid (rx_tvalid[2]),
    .rx2_axis_tlast  (rx_tlast[2]),
    .rx2_axis_tuser  (rx_tuser[2]),
    .rx3_axis_tdata  (rx_tdata[3]),
    .rx3_axis_tkeep  (rx_tkeep[3]),
    .rx3_axis_tvalid (rx_tvalid[3]),
    .rx3_axis_tlast  (rx_tlast[3]),
    .rx3_axis_tuser  (rx_tuser[3]),
    .evt_axis_tdata  (evt_tdata),
    .evt_axis_tkeep  (evt_tkeep),
    .evt_axis_tlast  (evt_tlast),
    .evt_axis_tid    (evt_tid),
    .evt_axis_tuser  (evt_tuser),
    .evt_axis_tvalid (evt_tvalid),
    .evt_axis_tready (evt_tready),
    .time_count      (time_count),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  fh_ref_model model;
  string test_name;
  int seed;
  u64 random_state;
  real core_period;
  real rx_phase [4];
  bit running;
  bit monitor_on;
  realtime watchdog_ns;

  // Core-side bench state
  u64 cycle;
  int core_low;
  int core_high;
  bit reset_window;
  int core_resets;
  bit prev_valid;
  bit prev_ready;
  bit prev_transfer;
  logic [127:0] prev_data;
  logic [15:0] prev_keep;
  logic prev_last;
  logic [2:0] prev_tid;
  logic prev_user;
  u64 last_busy_cycle;
  bit ready_low;
  int stall_left;
  int stall_rate;
  int stall_min;
  int stall_span;
  int stall_cycles;

  // Lane drivers
  fh_frame lane_queue [4][$];
  fh_frame lane_reserved [4];
  fh_frame lane_current [4];
  fh_frame lane_on_pins [4];
  fh_frame lane_recent_frames [4][$];
  int lane_pin_beat [4];
  int lane_beat [4];
  int lane_idle [4];
  int lane_j [4];
  int lane_quiet_from [4];
  int lane_quiet_to [4];
  int lane_frames [4];
  int lane_carried [4];
  int lane_discards [4];
  int lane_mark [4];
  int carried_at_reset [4];
  realtime lane_settle [4];

  // Traffic knobs
  int gen_channels;
  int gen_payload_min;
  int gen_payload_max;
  int gen_long_pm;
  int gen_vlan_pm;
  int gen_skew;
  int gen_reorder_pm;
  int gen_lose_one_pm;
  int gen_lose_both_pm;
  int gen_late_pm;
  int gen_late_j;
  int gen_bad_pm;
  int gen_short_pm;
  int gen_idle_min;
  int gen_idle_max;
  int directed_vlan;
  bit traffic_busy;
  u64 next_seq [64];
  int channel_last_j [64];
  int channel_hold_j [64];
  fh_packet lane_recent [4][$];

  // Workload figures
  fh_packet burst_packet [$];
  int burst_j [$];
  fh_packet probe_packet [$];
  fh_frame probe_frame [$];

  // APB master
  bit [31:0] apb_data;
  bit apb_error;
  int apb_cycles;
  bit apb_abandoned;

  // ---------------------------------------------------------------------------
  // Utilities

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return rand32() % limit;
  endfunction

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Index of the first core_clk rising edge after time t (edge 1 is at half a period)
  function automatic longint edge_after(real t);
    return longint'($floor(t / core_period - 0.5)) + 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("bench: core_clk period %0.3f ns", core_period);
    end
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 0;
    #0.3;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Give each receive clock its own phase, none on a multiple of 40 ps from a core or APB edge
  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      rx_clk[n] = 0;
      #(0.11 + 0.42 * n + 0.01 * (n % 2));
      forever begin
        rx_clk[n] = 1;
        #(RX_PERIOD / 2.0);
        rx_clk[n] = 0;
        #(RX_PERIOD / 2.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: time count, ready and the event monitor

  function automatic bit ready_next();
    if (ready_low) begin
      stall_cycles++;
      return 0;
    end
    if (stall_left > 0) begin
      stall_left--;
      stall_cycles++;
      return 0;
    end
    if (stall_rate > 0 && rand_below(10000) < stall_rate) begin
      stall_left = stall_min + rand_below(stall_span);
      stall_cycles++;
      return 0;
    end
    return 1;
  endfunction

  function automatic void core_step();
    bit transfer;

    // Follow the core reset as the synchronizer sees it
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      core_high++;
      if (core_high > 3) begin
        core_low = 0;
      end
    end
    if (core_low == 6) begin
      model.core_reset(time_count);
    end
    reset_window = (core_low >= 6);

    evt_tready = ready_next();
    if (!monitor_on) begin
      prev_valid = 0;
      prev_transfer = 0;
      return;
    end

    // No event beat while the core is in reset
    if (reset_window) begin
      if (evt_tvalid) begin
        fail($sformatf("evt_axis_tvalid high during core reset at cycle %0d", cycle));
      end
      prev_valid = 0;
      prev_transfer = 0;
      return;
    end

    // A stalled beat stays as it was
    if (prev_valid && !prev_ready && core_low == 0) begin
      if (!evt_tvalid || evt_tdata != prev_data || evt_tkeep != prev_keep || evt_tlast != prev_last
          || evt_tid != prev_tid || evt_tuser != prev_user) begin
        fail($sformatf("event beat changed or withdrawn while evt_axis_tready was low, cycle %0d", cycle));
      end
    end

    transfer = evt_tvalid && evt_tready;
    if (transfer) begin
      model.beat(evt_tid, evt_tdata, evt_tkeep, evt_tlast, evt_tuser, time_count, !prev_transfer);
    end
    if (evt_tvalid) begin
      last_busy_cycle = cycle;
    end
    prev_valid = evt_tvalid;
    prev_ready = evt_tready;
    prev_transfer = transfer;
    prev_data = evt_tdata;
    prev_keep = evt_tkeep;
    prev_last = evt_tlast;
    prev_tid = evt_tid;
    prev_user = evt_tuser;
  endfunction

  always @(negedge core_clk) begin
    if (running && $realtime > 0.0) begin
      cycle = cycle + 1;
      time_count = TIME_BASE + cycle;
      core_step();
    end
  end

  // ---------------------------------------------------------------------------
  // Receive drivers: beats change on the falling edge and are taken on the rising one

  function automatic fh_frame pick_frame(int n);
    fh_frame best;
    int best_index;
    int j;
    int finish;
    j = lane_j[n];
    if (lane_reserved[n] != null && lane_reserved[n].start_j <= j) begin
      best = lane_reserved[n];
      lane_reserved[n] = null;
      if (best.start_j < j) begin
        best.tag = -1;
      end
      return best;
    end
    best_index = -1;
    for (int i = 0; i < lane_queue[n].size(); i++) begin
      if (lane_queue[n][i].due_j <= j && (best_index < 0 || lane_queue[n][i].due_j < lane_queue[n][best_index].due_j)) begin
        best_index = i;
      end
    end
    if (best_index < 0) begin
      return null;
    end
    best = lane_queue[n][best_index];
    finish = j + best.beats() + best.idle_after;
    if (lane_reserved[n] != null && finish > lane_reserved[n].start_j) begin
      return null;
    end
    if (j <= lane_quiet_to[n] && finish >= lane_quiet_from[n]) begin
      return null;
    end
    lane_queue[n].delete(best_index);
    return best;
  endfunction

  function automatic void drive_lane(int n);
    fh_frame frame;
    int b;
    int last_beat;
    logic [63:0] data;
    logic [7:0] keep;

    lane_j[n]++;
    lane_on_pins[n] = null;
    rx_tvalid[n] = 0;
    rx_tlast[n] = rand32() % 2;
    rx_tuser[n] = rand32() % 2;
    rx_tkeep[n] = rand32();
    rx_tdata[n] = {rand32(), rand32()};
    if (lane_current[n] == null) begin
      if (lane_idle[n] > 0) begin
        lane_idle[n]--;
        return;
      end
      lane_current[n] = pick_frame(n);
      if (lane_current[n] == null) begin
        return;
      end
      lane_beat[n] = 0;
    end

    frame = lane_current[n];
    b = lane_beat[n];
    last_beat = frame.beats() - 1;
    data = {rand32(), rand32()};
    keep = 0;
    for (int i = 0; i < 8; i++) begin
      if (8 * b + i < frame.bytes.size()) begin
        data[8 * i +: 8] = frame.bytes[8 * b + i];
        keep[i] = 1;
      end
    end
    rx_tdata[n] = data;
    rx_tkeep[n] = keep;
    rx_tvalid[n] = 1;
    rx_tlast[n] = (b == last_beat);
    rx_tuser[n] = (b == last_beat) ? frame.user : rand32() % 2;
    lane_on_pins[n] = frame;
    lane_pin_beat[n] = b;
    lane_beat[n]++;
    if (b == last_beat) begin
      lane_current[n] = null;
      lane_idle[n] = frame.idle_after;
    end
  endfunction

  function automatic bit lane_open(int n);
    return rx_rst_n[n] && core_rst_n && $realtime >= lane_settle[n];
  endfunction

  function automatic void sample_lane(int n);
    fh_frame frame;
    int b;
    frame = lane_on_pins[n];
    if (frame == null) begin
      return;
    end
    b = lane_pin_beat[n];
    if (b == 0) begin
      frame.first_in = time_count;
      frame.t_first = $realtime;
      frame.start_ok = lane_open(n);
      frame.reset_mark = lane_mark[n];
      lane_frames[n]++;
      if (frame.carried) begin
        lane_carried[n]++;
        frame.copy = model.start_copy(frame.channel, frame.seq, n, frame.good, frame.start_ok, frame.first_in);
      end else begin
        lane_discards[n]++;
      end
    end
    if (b == 6) begin
      frame.t_six = $realtime;
    end
    if (b == frame.beats() - 1) begin
      frame.last_in = time_count;
      frame.eligible = frame.start_ok && frame.reset_mark == lane_mark[n] && lane_open(n);
      frame.done = 1;
      lane_recent_frames[n].push_back(frame);
      if (lane_recent_frames[n].size() > 8) begin
        lane_recent_frames[n].delete(0);
      end
      if (frame.carried) begin
        model.finish_copy(frame.copy, frame.channel, frame.seq, frame.eligible, frame.last_in);
      end
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_rx_driver
    always @(negedge rx_clk[n]) begin
      if (running && $realtime > 0.0) begin
        drive_lane(n);
      end
    end

    always @(posedge rx_clk[n]) begin
      if (running && $realtime > 0.0) begin
        sample_lane(n);
      end
    end
  end

  function automatic bit lanes_idle();
    for (int n = 0; n < 4; n++) begin
      if (lane_queue[n].size() != 0 || lane_current[n] != null || lane_reserved[n] != null || lane_on_pins[n] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_rx(int count);
    repeat (count) @(negedge rx_clk[0]);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for every queued frame to go out, then for the output to stay quiet.
  // The quiet time counts from the last beat on the pins as well, because a
  // parked packet's end step and anything it starts follow that beat.
  task automatic drain(int quiet, string where);
    u64 limit;
    u64 idle_from;
    limit = cycle + 400000;
    while (!lanes_idle() && cycle < limit) begin
      wait_core(16);
    end
    idle_from = cycle;
    while ((cycle - last_busy_cycle < u64'(quiet) || cycle - idle_from < u64'(quiet)) && cycle < limit) begin
      wait_core(16);
    end
    if (cycle >= limit) begin
      fail($sformatf("%s: the block did not go quiet", where));
    end
    $display("drain: %s quiet at cycle %0d", where, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // APB master: drive on the falling edge, sample just before the rising edge

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata);
    apb_abandoned = 0;
    apb_data = 0;
    apb_error = 0;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    apb_cycles = 1;
    forever begin
      #(APB_PERIOD / 2.0 - 0.1);
      apb_cycles++;
      if (!apb_rst_n) begin
        apb_abandoned = 1;
        break;
      end
      if (apb_pready) begin
        apb_data = apb_prdata;
        apb_error = apb_pslverr;
        break;
      end
      if (apb_cycles > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = rand32();
    apb_pwdata = rand32();
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    apb_access(1, address, value);
    if (apb_error) begin
      fail($sformatf("write of %h to %h refused", value, address));
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    apb_access(0, address, 0);
    if (apb_error) begin
      fail($sformatf("read of %h refused", address));
    end
    value = apb_data;
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  function automatic bit [15:0] lane_reg(int lane, bit [11:0] offset);
    return 16'h1000 * (lane + 1) + offset;
  endfunction

  // Read data is 0 outside a completing access
  initial begin
    forever begin
      @(negedge apb_clk);
      #(APB_PERIOD / 2.0 - 0.1);
      if (monitor_on && apb_rst_n && !(apb_psel && apb_penable && apb_pready) && apb_prdata != 0) begin
        fail($sformatf("apb_prdata %h outside a completing access", apb_prdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  // The match tables are lost, so lanes count as closed until reopen_lanes
  task automatic pulse_core_reset(real length);
    core_rst_n = 0;
    core_resets++;
    for (int n = 0; n < 4; n++) begin
      lane_mark[n]++;
      lane_settle[n] = 1.0e12;
    end
    #(length);
    core_rst_n = 1;
  endtask

  task automatic reopen_lanes(int channels, int timeout);
    program_channels(channels);
    set_timeout(timeout);
    for (int n = 0; n < 4; n++) begin
      lane_settle[n] = $realtime + 60.0;
      carried_at_reset[n] = lane_carried[n];
    end
  endtask

  // Frames that ended on the pins shortly before a receive reset may still be inside the lane
  function automatic void lane_reset_marks(int n);
    lane_mark[n]++;
    if (lane_on_pins[n] != null && lane_on_pins[n].copy != null) begin
      lane_on_pins[n].copy.eligible = 0;
    end
    if (lane_current[n] != null && lane_current[n].copy != null) begin
      lane_current[n].copy.eligible = 0;
    end
    foreach (lane_recent_frames[n][i]) begin
      if (lane_recent_frames[n][i].copy != null && $realtime - lane_recent_frames[n][i].t_first < 2000.0) begin
        lane_recent_frames[n][i].copy.eligible = 0;
      end
    end
  endfunction

  task automatic pulse_rx_reset(int n, real length);
    u64 asserted;
    rx_rst_n[n] = 0;
    asserted = time_count;
    lane_reset_marks(n);
    #(length);
    rx_rst_n[n] = 1;
    $display("reset: rx_rst_n%0d low from count %0d to %0d", n, asserted, time_count);
    if (lane_settle[n] < $realtime + 60.0) begin
      lane_settle[n] = $realtime + 60.0;
    end
  endtask

  task automatic pulse_apb_reset(real length);
    apb_rst_n = 0;
    #(length);
    apb_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  task automatic program_feed(int feed, int channel);
    int lane;
    int entry;
    lane = feed_lane(feed, channel);
    entry = feed_entry(feed, channel);
    reg_write(lane_reg(lane, 12'(8 * entry)), feed_group(feed, channel));
    reg_write(lane_reg(lane, 12'(8 * entry + 4)), {1'b1, 9'd0, 6'(channel), feed_port(feed, channel)});
  endtask

  task automatic program_channels(int count);
    for (int c = 0; c < count; c++) begin
      program_feed(0, c);
      program_feed(1, c);
    end
    $display("config: %0d channels on both feeds", count);
  endtask

  task automatic set_timeout(int value);
    reg_write(REG_GAP_TIMEOUT, value);
    model.gap_timeout = (value < 16) ? 16 : value;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  function automatic int payload_length();
    if (rand_below(1000) < gen_long_pm) begin
      return 16 + rand_below(1457);
    end
    return gen_payload_min + rand_below(gen_payload_max - gen_payload_min + 1);
  endfunction

  function automatic fh_packet make_packet(int channel, int length);
    fh_packet target;
    target = model.packet(channel, next_seq[channel], length, 1 + rand_below(40));
    next_seq[channel]++;
    return target;
  endfunction

  // One copy of a packet on its feed's lane
  function automatic fh_frame copy_frame(int feed, fh_packet target, bit bad, bit cut);
    fh_frame frame;
    int lane;
    int header;
    int keep_bytes;
    bit vlan;
    lane = feed_lane(feed, target.channel);
    vlan = rand_below(1000) < gen_vlan_pm;
    header = vlan ? 46 : 42;
    keep_bytes = 0;
    if (cut && header + target.length > 57) begin
      keep_bytes = 56 + rand_below(header + target.length - 57);
    end else begin
      cut = 0;
    end
    frame = build_frame(lane, feed, target.channel, target.channel, target.seq, target.length, target.count, vlan,
                        FRAME_GOOD, keep_bytes);
    frame.user = bad;
    frame.good = !bad && !cut;
    frame.idle_after = gen_idle_min + rand_below(gen_idle_max - gen_idle_min + 1);
    return frame;
  endfunction

  function automatic void queue_frame(fh_frame frame, int due_j);
    frame.due_j = due_j;
    lane_queue[frame.lane].push_back(frame);
  endfunction

  function automatic void remember(int lane, fh_packet target);
    lane_recent[lane].push_back(target);
    if (lane_recent[lane].size() > 24) begin
      void'(lane_recent[lane].pop_front());
    end
  endfunction

  // Send both copies of a packet with the knobs' skew, losses and errors
  function automatic void send_packet(fh_packet target, int now_j);
    int roll;
    bit lose [2];
    int due [2];
    int lead;
    int late_feed;
    roll = rand_below(1000);
    lose[0] = 0;
    lose[1] = 0;
    late_feed = -1;
    lead = rand_below(2);
    if (roll < gen_lose_both_pm) begin
      lose[0] = 1;
      lose[1] = 1;
    end else if (roll < gen_lose_both_pm + gen_lose_one_pm) begin
      lose[rand_below(2)] = 1;
    end else if (roll < gen_lose_both_pm + gen_lose_one_pm + gen_late_pm) begin
      late_feed = rand_below(2);
      lose[1 - late_feed] = 1;
    end
    due[lead] = now_j;
    if (rand_below(1000) < gen_reorder_pm) begin
      due[lead] += 20 + rand_below(60);
    end
    due[1 - lead] = due[lead] + rand_below(gen_skew + 1);
    if (late_feed >= 0) begin
      due[late_feed] = now_j + gen_late_j;
    end
    for (int feed = 0; feed < 2; feed++) begin
      if (!lose[feed]) begin
        fh_frame frame;
        frame = copy_frame(feed, target, rand_below(1000) < gen_bad_pm, rand_below(1000) < gen_short_pm);
        queue_frame(frame, due[feed]);
        remember(frame.lane, target);
        if (due[feed] > channel_last_j[target.channel]) begin
          channel_last_j[target.channel] = due[feed];
        end
      end
    end
  endfunction

  function automatic int lane_backlog(int n);
    int count;
    count = (lane_current[n] != null) ? 1 : 0;
    for (int i = 0; i < lane_queue[n].size(); i++) begin
      if (lane_queue[n][i].due_j <= lane_j[n] + 12) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int channel_for_lane(int n);
    for (int tries = 0; tries < 64; tries++) begin
      int c;
      c = rand_below(gen_channels);
      if ((feed_lane(0, c) == n || feed_lane(1, c) == n) && channel_hold_j[c] < lane_j[0]) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Keep every lane busy until the packets are made
  task automatic run_traffic(int packets);
    int made;
    made = 0;
    traffic_busy = 1;
    while (made < packets) begin
      @(negedge rx_clk[0]);
      for (int n = 0; n < 4; n++) begin
        if (made < packets && lane_backlog(n) < 2) begin
          int c;
          c = channel_for_lane(n);
          if (c >= 0) begin
            send_packet(make_packet(c, payload_length()), lane_j[0]);
            made++;
          end
        end
      end
      if (made % 500 == 0 && made > 0) begin
        $display("traffic: %0d packets made at cycle %0d", made, cycle);
      end
    end
    traffic_busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Workload figures

  // Beat 6 leaves the FIFO a whole number of core edges after beat 0, which depends
  // on how many receive-side flops (m) the beats pass before the write pointer.
  // A frame is usable when every m from 1 to 3 gives the same count.
  function automatic int six_after_zero(real t_zero);
    int result;
    result = -1;
    for (int m = 1; m <= 3; m++) begin
      int count;
      count = int'(edge_after(t_zero + 6.0 * RX_PERIOD + m * RX_PERIOD) - edge_after(t_zero + m * RX_PERIOD));
      if (result >= 0 && count != result) begin
        return -1;
      end
      result = count;
    end
    return result;
  endfunction

  function automatic int idle_channel(int lane, int j);
    int best;
    best = -1;
    for (int c = 0; c < gen_channels; c++) begin
      if ((feed_lane(0, c) == lane || feed_lane(1, c) == lane) && channel_hold_j[c] < j - 300
          && channel_last_j[c] < j - 200 && (best < 0 || channel_last_j[c] < channel_last_j[best])) begin
        best = c;
      end
    end
    return best;
  endfunction

  // Fresh in-order packet on an idle channel, reserved on lane at rx cycle j
  function automatic fh_packet reserve_fresh(int lane, int j, int tag, output fh_frame frame);
    int c;
    int feed;
    fh_packet target;
    fh_frame other;
    frame = null;
    c = idle_channel(lane, j);
    if (c < 0) begin
      return null;
    end
    target = make_packet(c, gen_payload_min);
    feed = (feed_lane(0, c) == lane) ? 0 : 1;
    frame = copy_frame(feed, target, 0, 0);
    frame.start_j = j;
    frame.tag = tag;
    frame.idle_after = 2;
    lane_reserved[lane] = frame;
    other = copy_frame(1 - feed, target, 0, 0);
    queue_frame(other, j + 40);
    channel_hold_j[c] = j + 60;
    channel_last_j[c] = j + 40;
    return target;
  endfunction

  // Four headers together: one fresh packet, three copies of old ones
  task automatic schedule_burst();
    int j;
    int visible;
    fh_packet target;
    fh_frame frame;
    j = lane_j[0] + 40;
    while (j % 25 != BURST_CLASS) begin
      j++;
    end
    visible = burst_packet.size() % 4;
    target = reserve_fresh(visible, j, burst_packet.size(), frame);
    if (target == null) begin
      return;
    end
    for (int n = 0; n < 4; n++) begin
      if (n != visible) begin
        fh_packet old;
        fh_frame copy;
        int feed;
        if (lane_recent[n].size() == 0) begin
          continue;
        end
        old = lane_recent[n][0];
        feed = (feed_lane(0, old.channel) == n) ? 0 : 1;
        copy = copy_frame(feed, old, 0, 0);
        copy.start_j = j;
        copy.idle_after = 2;
        lane_reserved[n] = copy;
      end
    end
    burst_packet.push_back(target);
    burst_j.push_back(j);
    while (lane_j[0] < j + 20) begin
      @(negedge rx_clk[0]);
    end
  endtask

  // One header alone, with the other lanes quiet around it
  task automatic schedule_probe();
    int j;
    int lane;
    fh_packet target;
    fh_frame frame;
    lane = probe_packet.size() % 4;
    j = lane_j[0] + 40;
    while (six_after_zero(rx_phase[lane] + j * RX_PERIOD) < 0) begin
      j++;
    end
    target = reserve_fresh(lane, j, 1000 + probe_packet.size(), frame);
    if (target == null) begin
      return;
    end
    for (int n = 0; n < 4; n++) begin
      if (n != lane) begin
        lane_quiet_from[n] = j - 12;
        lane_quiet_to[n] = j + 10;
      end
    end
    probe_packet.push_back(target);
    probe_frame.push_back(frame);
    while (lane_j[0] < j + 20) begin
      @(negedge rx_clk[0]);
    end
  endtask

  task automatic run_bursts();
    while (traffic_busy) begin
      wait_rx(60 + rand_below(60));
      if (!traffic_busy) begin
        break;
      end
      if (burst_packet.size() <= probe_packet.size()) begin
        schedule_burst();
      end else begin
        schedule_probe();
      end
    end
  endtask

  // Decision cadence: for each burst the visible header's decision edge is its first
  // event beat's edge less 3 (output register, event header register), taken only when
  // the output was idle in the cycle before, so the arbiter did not hold it. All bursts
  // start at one phase of the receive clocks against core_clk, so their crossings take
  // the same edges and the decision edges are comparable across bursts. The spread from
  // the earliest to the latest decision over the four queue positions, divided by the
  // three decisions it spans, is the cycles per decision while headers wait.
  task automatic report_figures();
    longint relative [$];
    longint lowest;
    longint highest;
    int usable;
    int latency_max;
    int pin_max;
    int latency_count;
    usable = 0;
    lowest = 0;
    highest = 0;
    foreach (burst_packet[b]) begin
      fh_packet target;
      longint reference;
      longint decision;
      target = burst_packet[b];
      if (target.delivered_epoch != model.epoch || target.event_type != TYPE_CUT || !target.event_after_idle) begin
        continue;
      end
      reference = edge_after(rx_phase[0] + burst_j[b] * RX_PERIOD);
      decision = longint'(target.event_edge - TIME_BASE) - 3;
      relative.push_back(decision - reference);
      if (usable == 0 || decision - reference < lowest) begin
        lowest = decision - reference;
      end
      if (usable == 0 || decision - reference > highest) begin
        highest = decision - reference;
      end
      usable++;
    end
    $display("figure: %0d of %0d bursts usable, decision edges %0d to %0d after the burst's first beat", usable,
             burst_packet.size(), lowest, highest);
    if (usable < 8) begin
      fail($sformatf("workload: only %0d bursts gave a decision time", usable));
    end
    $display("FIGURE decision_cycles %0.2f", real'(highest - lowest) / 3.0);

    // Latency: the stamp is time_count two register stages before beat 0 leaves the FIFO
    // (stamp = base + E0 - 2), beat 6 leaves six_after_zero edges later, and the first event
    // beat was loaded into the output register one edge before the bench took it.
    latency_max = -1;
    pin_max = -1;
    latency_count = 0;
    foreach (probe_packet[i]) begin
      fh_packet target;
      fh_frame frame;
      longint zero_edge;
      longint six_edge;
      longint output_edge;
      int six;
      target = probe_packet[i];
      frame = probe_frame[i];
      if (target.delivered_epoch != model.epoch || target.event_type != TYPE_CUT || !target.event_after_idle
          || frame.tag < 0) begin
        continue;
      end
      six = six_after_zero(frame.t_first);
      if (six < 0) begin
        continue;
      end
      zero_edge = longint'(target.event_stamp - TIME_BASE) + 2;
      six_edge = zero_edge + six;
      output_edge = longint'(target.event_edge - TIME_BASE) - 1;
      if (int'(output_edge - six_edge) > latency_max) begin
        latency_max = int'(output_edge - six_edge);
      end
      if (int'(output_edge + 1 - edge_after(frame.t_six)) > pin_max) begin
        pin_max = int'(output_edge + 1 - edge_after(frame.t_six));
      end
      latency_count++;
    end
    $display("figure: %0d of %0d probes usable, beat 6 at the rx pins to the first event beat taken: %0d cycles at most",
             latency_count, probe_packet.size(), pin_max);
    if (latency_count < 8) begin
      fail($sformatf("workload: only %0d probes gave a latency", latency_count));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Counter checks

  task automatic check_top_counters(bit exact_headers, string where);
    bit [31:0] cut;
    bit [31:0] parked;
    bit [31:0] released;
    bit [31:0] gaps;
    bit [31:0] duplicates;
    bit [31:0] overruns;
    bit [31:0] drops;
    bit [31:0] bad;
    bit [31:0] headers;
    bit [31:0] value;
    int bad_cut;
    reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS");
    reg_read(REG_CUT_THROUGH, cut);
    reg_read(REG_PARKED, parked);
    reg_read(REG_RELEASED, released);
    reg_read(REG_GAPS, gaps);
    reg_read(REG_DUPLICATES, duplicates);
    reg_read(REG_OVERRUNS, overruns);
    reg_read(REG_PARK_DROPS, drops);
    reg_read(REG_BAD_ENDS, bad);
    $display("counters: %s: cut %0d parked %0d released %0d gaps %0d duplicates %0d overruns %0d park drops %0d bad ends %0d",
             where, cut, parked, released, gaps, duplicates, overruns, drops, bad);
    if (cut != model.events[TYPE_CUT] || released != model.events[TYPE_RELEASE] || gaps != model.events[TYPE_GAP]) begin
      fail($sformatf("%s: counters cut %0d released %0d gaps %0d, stream carried %0d, %0d and %0d", where, cut, released,
                     gaps, model.events[TYPE_CUT], model.events[TYPE_RELEASE], model.events[TYPE_GAP]));
    end
    if (parked < released) begin
      fail($sformatf("%s: %0d packets entered the window but %0d were released", where, parked, released));
    end
    if (bad < model.bad_events) begin
      fail($sformatf("%s: BAD_ENDS %0d below the %0d bad events seen", where, bad, model.bad_events));
    end
    if (!exact_headers) begin
      return;
    end

    // Every header was cut through, parked, dropped as a duplicate, refused or ended bad
    headers = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(lane_reg(n, LANE_HEADERS), value);
      if (value != lane_carried[n]) begin
        fail($sformatf("%s: lane %0d HEADERS %0d, bench sent %0d carried frames", where, n, value, lane_carried[n]));
      end
      headers += value;
      reg_expect(lane_reg(n, LANE_PARSE_DISCARDS), lane_discards[n], "PARSE_DISCARDS");
      reg_expect(lane_reg(n, LANE_RX_FRAMES), lane_frames[n] % 65536, "RX_FRAMES");
      reg_expect(lane_reg(n, LANE_RX_DROPPED), 0, "RX_DROPPED");
      reg_expect(lane_reg(n, LANE_RX_TRUNCATED), 0, "RX_TRUNCATED");
    end
    bad_cut = model.bad_events;
    // A standby copy that entered the window and was freed at a commit counts as a duplicate
    if (overruns == 0 && headers != cut + released + duplicates + drops + bad - bad_cut) begin
      fail($sformatf("%s: %0d headers, but cut %0d + released %0d + duplicates %0d + drops %0d + parked bad %0d",
                     where, headers, cut, released, duplicates, drops, bad - bad_cut));
    end
  endtask

  function automatic string channel_log(int channel, int start = 0);
    string text;
    text = "";
    foreach (model.channels[channel].log[i]) begin
      fh_logged entry;
      if (i < start) begin
        continue;
      end
      entry = model.channels[channel].log[i];
      if (entry.kind == TYPE_GAP) begin
        text = {text, $sformatf(" G%0d+%0d", entry.seq, entry.count)};
      end else begin
        text = {text, $sformatf(" P%0d", entry.seq)};
        if (entry.bad) begin
          text = {text, "!"};
        end
      end
    end
    return text;
  endfunction

  function automatic int log_mark(int channel);
    return model.channels[channel].log.size();
  endfunction

  task automatic expect_log(int channel, string expected, int start = 0);
    string seen;
    seen = channel_log(channel, start);
    if (seen != expected) begin
      fail($sformatf("channel %0d events:%s, expected:%s", channel, seen, expected));
    end else begin
      $display("check: channel %0d events:%s", channel, seen);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed sends

  function automatic fh_frame send_copy(int feed, int channel, u64 seq, int length, bit bad, int keep_bytes,
                                        int delay_j);
    fh_packet target;
    fh_frame frame;
    target = model.packet(channel, seq, length, 7);
    frame = build_frame(feed_lane(feed, channel), feed, channel, channel, seq, target.length, target.count,
                        (directed_vlan < 0) ? rand_below(2) : directed_vlan, FRAME_GOOD, keep_bytes);
    frame.user = bad;
    frame.good = !bad && keep_bytes == 0;
    frame.idle_after = 2;
    queue_frame(frame, lane_j[0] + delay_j);
    return frame;
  endfunction

  task automatic send_both(int channel, u64 seq, int length);
    void'(send_copy(0, channel, seq, length, 0, 0, 0));
    void'(send_copy(1, channel, seq, length, 0, 0, 2));
  endtask

  task automatic wait_sent();
    while (!lanes_idle()) begin
      wait_rx(4);
    end
    wait_rx(8);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic setup_defaults();
    gen_channels = 64;
    gen_payload_min = 18;
    gen_payload_max = 18;
    gen_long_pm = 0;
    gen_vlan_pm = 0;
    gen_skew = 8;
    gen_reorder_pm = 0;
    gen_lose_one_pm = 0;
    gen_lose_both_pm = 0;
    gen_late_pm = 0;
    gen_late_j = 0;
    gen_bad_pm = 0;
    gen_short_pm = 0;
    gen_idle_min = 2;
    gen_idle_max = 3;
    directed_vlan = -1;
    for (int c = 0; c < 64; c++) begin
      next_seq[c] = {rand32(), rand32()} >> (c % 3 == 0 ? 1 : 40);
      channel_last_j[c] = -1000;
      channel_hold_j[c] = -1000;
    end
  endtask

  task automatic test_workload();
    program_channels(40);
    gen_channels = 40;
    set_timeout(2000);
    gen_skew = 6;
    gen_reorder_pm = 30;
    fork
      run_traffic(2400);
      run_bursts();
    join
    drain(3000, "workload");
    model.check_complete("workload");
    check_top_counters(1, "workload");
    report_figures();
  endtask

  task automatic test_skew_loss();
    program_channels(24);
    set_timeout(1500);
    gen_channels = 24;
    gen_payload_min = 16;
    gen_payload_max = 200;
    gen_long_pm = 40;
    gen_vlan_pm = 500;
    gen_skew = 300;
    gen_reorder_pm = 80;
    gen_lose_one_pm = 80;
    gen_lose_both_pm = 25;
    gen_late_pm = 15;
    gen_late_j = 1200;
    gen_idle_min = 0;
    gen_idle_max = 12;

    // Long early packet still being written when a short copy fills the hole below it
    for (int c = 20; c < 24; c++) begin
      u64 seq;
      seq = next_seq[c];
      sync_channel(c, seq);
      void'(send_copy(0, c, seq + 2, 1472, 0, 0, 0));
      void'(send_copy(1, c, seq + 1, 16, 0, 0, 10 + 4 * (c - 20)));
      wait_sent();
      drain(300, "hole filled under a long park");
      expect_log(c, $sformatf(" P%0d P%0d P%0d", seq, seq + 1, seq + 2));
      next_seq[c] = seq + 3;
    end
    run_traffic(1600);
    drain(2500, "skew and loss");
    model.check_complete("skew and loss");
    check_top_counters(1, "skew and loss");
  endtask

  task automatic test_bad_frames();
    program_channels(24);
    set_timeout(800);
    model.margin = 150;
    gen_channels = 16;
    gen_payload_min = 16;
    gen_payload_max = 400;
    gen_vlan_pm = 300;
    gen_skew = 80;
    gen_reorder_pm = 100;
    gen_lose_one_pm = 100;
    gen_bad_pm = 120;
    gen_short_pm = 60;
    gen_idle_min = 1;
    gen_idle_max = 6;

    // Bad first copy of an unsynchronized channel, good second one
    void'(send_copy(0, 20, 64'd5000, 40, 1, 0, 0));
    void'(send_copy(1, 20, 64'd5000, 40, 0, 0, 30));
    void'(send_copy(0, 20, 64'd5001, 40, 0, 0, 60));
    wait_sent();

    // Bad cut-through with the good copy parked behind it as a standby
    sync_channel(21, 99);
    void'(send_copy(0, 21, 100, 200, 1, 0, 0));
    void'(send_copy(1, 21, 100, 200, 0, 0, 10));
    wait_sent();
    drain(300, "standby behind a bad cut-through");
    expect_log(21, " P99 P100! P100");

    // Early copy parked and ending bad while the good copy parks too
    sync_channel(22, 99);
    void'(send_copy(0, 22, 101, 600, 1, 0, 0));
    void'(send_copy(1, 22, 101, 600, 0, 0, 10));
    wait_sent();
    void'(send_copy(0, 22, 100, 20, 0, 0, 0));
    wait_sent();
    drain(300, "bad early copy");
    expect_log(22, " P99 P100 P101");

    // Bad frame far ahead of the window raises no overrun
    sync_channel(23, 99);
    void'(send_copy(0, 23, 5000, 40, 1, 0, 0));
    void'(send_copy(1, 23, 64'hFFFF_0000, 40, 1, 0, 0));
    wait_sent();
    wait_core(300);
    reg_expect(REG_OVERRUNS, 0, "OVERRUNS after bad frames far ahead");
    void'(send_copy(0, 23, 100, 40, 0, 0, 0));
    void'(send_copy(1, 23, 101, 40, 0, 0, 20));
    wait_sent();
    drain(900, "bad frames far ahead");
    expect_log(23, " P99 P100 P101");
    run_traffic(1200);
    drain(1500, "bad frames");
    model.check_complete("bad frames");
    check_top_counters(1, "bad frames");
  endtask

  task automatic test_gaps();
    u64 base;
    fh_frame frame;
    int timeout;
    program_channels(9);
    timeout = 400;
    set_timeout(timeout);

    // Timer gap: lose 1002 on both feeds
    base = 64'd1000;
    for (int i = 0; i < 2; i++) begin
      send_both(0, base + i, 30);
      wait_rx(40);
    end
    wait_sent();
    wait_rx(40);
    frame = send_copy(0, 0, base + 3, 30, 0, 0, 0);
    wait_sent();
    drain(timeout + 400, "timer gap");
    expect_log(0, " P1000 P1001 G1002+1 P1003");
    foreach (model.channels[0].gaps[g]) begin
      u64 stamp;
      stamp = model.channels[0].gaps[g].stamp;
      if (stamp < frame.last_in + timeout || stamp > frame.last_in + timeout + 300) begin
        fail($sformatf("timer gap declared at %0d, packet above it in at %0d, timeout %0d", stamp, frame.last_in, timeout));
      end
    end

    // Overrun with nothing parked: a gap for the skipped range, then the packet
    base = 64'd2000;
    send_both(1, base, 30);
    wait_sent();
    wait_rx(40);
    void'(send_copy(0, 1, base + 41, 30, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "overrun without parked packets");
    expect_log(1, " P2000 G2001+40 P2041");

    // Offset 31 parks, offset 32 overruns
    base = 64'd3000;
    send_both(2, base, 30);
    wait_sent();
    wait_rx(40);
    void'(send_copy(0, 2, base + 32, 30, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "offset 31");
    expect_log(2, " P3000 G3001+31 P3032");
    base = 64'd3100;
    send_both(3, base, 30);
    wait_sent();
    wait_rx(40);
    frame = send_copy(0, 3, base + 33, 30, 0, 0, 0);
    wait_sent();
    drain(timeout + 400, "offset 32");
    expect_log(3, " P3100 G3101+32 P3133");
    foreach (model.channels[3].gaps[g]) begin
      if (model.channels[3].gaps[g].stamp >= frame.last_in + timeout) begin
        fail("the overrun gap at offset 32 waited for the timeout");
      end
    end

    // Overrun with parked packets: the window is flushed and the packet dropped
    base = 64'd4000;
    send_both(4, base, 30);
    wait_sent();
    wait_rx(40);
    void'(send_copy(0, 4, base + 2, 30, 0, 0, 0));
    void'(send_copy(0, 4, base + 3, 30, 0, 0, 20));
    wait_sent();
    wait_rx(20);
    void'(send_copy(0, 4, base + 50, 30, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "overrun with parked packets");
    void'(send_copy(0, 4, base + 51, 30, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "after the flush");
    expect_log(4, " P4000 G4001+1 P4002 P4003 G4004+47 P4051");

    // Sequence numbers wrap through zero
    base = 64'hFFFF_FFFF_FFFF_FFFE;
    for (int i = 0; i < 4; i++) begin
      send_both(5, base + i, 20);
      wait_rx(30);
    end
    void'(send_copy(1, 5, base + 5, 20, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "wrap");
    expect_log(5, " P18446744073709551614 P18446744073709551615 P0 P1 G2+1 P3");

    // The timer leaves a hole alone while its packet is still being parked
    send_both(6, 7000, 30);
    void'(send_copy(0, 6, 7002, 30, 0, 0, 40));
    void'(send_copy(1, 6, 7001, 1472, 0, 0, 140));
    send_both(7, 7100, 30);
    void'(send_copy(0, 7, 7103, 30, 0, 0, 40));
    void'(send_copy(1, 7, 7102, 1472, 0, 0, 140));
    wait_sent();
    drain(timeout + 400, "holes still being parked");
    expect_log(6, " P7000 P7001 P7002");
    expect_log(7, " P7100 G7101+1 P7102 P7103");

    // An overrun with a lower packet of the channel still being parked is freed
    sync_channel(8, 8000);
    void'(send_copy(1, 8, 8002, 1472, 0, 0, 0));
    void'(send_copy(0, 8, 8041, 30, 0, 0, 20));
    wait_sent();
    drain(timeout + 400, "overrun below a packet being parked");
    expect_log(8, " P8000 G8001+1 P8002");

    // After a flush, a new hole waits for the whole timeout
    void'(send_copy(0, 4, 4054, 30, 0, 0, 0));
    wait_sent();
    drain(timeout + 400, "hole after a flush");
    expect_log(4, " G4052+2 P4054", 6);
    begin
      fh_packet target;
      target = model.find(4, 4054);
      foreach (model.channels[4].gaps[g]) begin
        if (model.channels[4].gaps[g].first == 4052 && model.channels[4].gaps[g].stamp < target.copies[0].last_in + timeout) begin
          fail($sformatf("gap after a flush declared at %0d, packet above it in at %0d, timeout %0d",
                         model.channels[4].gaps[g].stamp, target.copies[0].last_in, timeout));
        end
      end
    end

    model.check_complete("gap and overrun");
    reg_expect(REG_OVERRUNS, 5, "OVERRUNS");
    reg_expect(REG_GAPS, model.events[TYPE_GAP], "GAPS");
    reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS");
  endtask

  task automatic test_buffer_full();
    bit [31:0] free;
    bit [31:0] drops;
    fh_packet probe;
    program_channels(20);
    set_timeout(30000);

    // Synchronize every channel, lose 101 on both feeds and park long packets above it on feed A
    for (int c = 0; c < 20; c++) begin
      send_both(c, 100, 20);
    end
    wait_sent();
    wait_rx(100);
    for (int round = 2; round <= 4; round++) begin
      for (int c = 0; c < 16; c++) begin
        void'(send_copy(0, c, 100 + round, 1200, 0, 0, 0));
      end
    end
    wait_sent();
    wait_core(300);
    reg_read(REG_FREE_CELLS, free);
    reg_read(REG_PARK_DROPS, drops);
    $display("buffer: %0d cells free, %0d parks refused", free, drops);
    if (free >= 5 || drops == 0) begin
      fail($sformatf("buffer full: %0d cells free and %0d parks refused after 48 parks of 5 cells", free, drops));
    end

    // In-order packets are cut through without a cell
    for (int c = 16; c < 20; c++) begin
      void'(send_copy(0, c, 101, 100, 0, 0, 4 * (c - 16)));
    end
    wait_sent();
    wait_core(300);
    for (int c = 16; c < 20; c++) begin
      probe = model.find(c, 101);
      if (probe.delivered_epoch != model.epoch || probe.event_type != TYPE_CUT) begin
        fail($sformatf("channel %0d packet 101 was not cut through while the buffer was full", c));
      end
    end

    // Fill half the holes, then send feed B's copies of every parked or refused packet
    for (int c = 0; c < 8; c++) begin
      void'(send_copy(1, c, 101, 20, 0, 0, 0));
    end
    wait_sent();
    wait_core(1500);
    for (int c = 0; c < 16; c++) begin
      for (int round = 2; round <= 4; round++) begin
        void'(send_copy(1, c, 100 + round, 1200, 0, 0, 0));
      end
    end
    wait_sent();
    wait_core(500);
    for (int c = 8; c < 16; c++) begin
      void'(send_copy(1, c, 101, 20, 0, 0, 0));
    end
    wait_sent();
    drain(1500, "buffer full");
    model.check_complete("buffer full");
    check_top_counters(1, "buffer full");
    for (int c = 0; c < 16; c++) begin
      expect_log(c, " P100 P101 P102 P103 P104");
    end
  endtask

  // Wait until channel's event of the given type is on the output
  task automatic wait_event_start(int channel, int kind);
    int guard;
    guard = 0;
    while (!(model.streams[4].active && model.streams[4].channel == channel && model.streams[4].kind == kind)
           && !(kind == TYPE_CUT && model.channels[channel].open) && guard < 20000) begin
      wait_core(1);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("channel %0d: no event of type %0d started", channel, kind));
    end
  endtask

  task automatic test_stalls();
    bit [31:0] truncated;
    bit [31:0] dropped;
    bit [31:0] total_truncated;
    program_channels(16);
    set_timeout(3000);
    model.truncation_allowed = 1;

    // A long stall during a cut-through closes the frame early; feed B's copy follows
    send_both(0, 500, 20);
    wait_sent();
    wait_rx(40);
    void'(send_copy(0, 0, 501, 1472, 0, 0, 0));
    void'(send_copy(1, 0, 501, 1472, 0, 0, 300));
    wait_event_start(0, TYPE_CUT);
    wait_core(20);
    ready_low = 1;
    wait_core(600);
    ready_low = 0;
    wait_sent();
    drain(1000, "stall during a cut-through");
    expect_log(0, " P500 P501! P501");

    // A stall during a release keeps the channel busy, so both copies of the next packet park behind it
    send_both(1, 600, 20);
    wait_sent();
    wait_rx(40);
    void'(send_copy(0, 1, 602, 1400, 0, 0, 0));
    wait_sent();
    void'(send_copy(1, 1, 601, 16, 0, 0, 0));
    wait_event_start(1, TYPE_RELEASE);
    ready_low = 1;
    void'(send_copy(0, 1, 603, 40, 0, 0, 0));
    void'(send_copy(1, 1, 603, 40, 0, 0, 0));
    void'(send_copy(0, 1, 604, 40, 0, 0, 30));
    wait_sent();
    wait_core(200);
    ready_low = 0;
    drain(1000, "stall during a release");
    expect_log(1, " P600 P601 P602 P603 P604");

    // An overrun during a stalled release follows the release with its gap event
    void'(send_copy(0, 3, 700, 200, 0, 0, 0));
    wait_event_start(3, TYPE_RELEASE);
    ready_low = 1;
    void'(send_copy(1, 3, 740, 20, 0, 0, 0));
    wait_sent();
    wait_core(300);
    ready_low = 0;
    drain(1000, "overrun behind a stalled release");
    expect_log(3, " P700 G701+39 P740");

    // Stamps stay exact through a stall longer than 2^16 cycles
    begin
      fh_frame frame;
      fh_packet target;
      sync_channel(5, 900);
      ready_low = 1;
      frame = send_copy(0, 5, 901, 40, 0, 0, 0);
      wait_sent();
      $display("stall: output held for 70000 cycles from cycle %0d", cycle);
      wait_core(70000);
      ready_low = 0;
      drain(1000, "stall over 2^16 cycles");
      target = model.find(5, 901);
      if (target.delivered_epoch != model.epoch || target.event_stamp < frame.first_in
          || target.event_stamp > frame.first_in + 40) begin
        fail($sformatf("packet 901 after a long stall: stamp %0d, first beat in at %0d", target.event_stamp,
                       frame.first_in));
      end
      void'(send_copy(1, 5, 902, 40, 0, 0, 0));
      wait_sent();
      drain(1000, "after the long stall");
      expect_log(5, " P900 P901 P902");
    end

    // Random long stalls under load
    model.loss_allowed = 1;
    gen_channels = 16;
    gen_payload_min = 16;
    gen_payload_max = 600;
    gen_long_pm = 150;
    gen_skew = 40;
    gen_reorder_pm = 150;
    gen_lose_one_pm = 50;
    gen_idle_min = 0;
    gen_idle_max = 4;
    stall_rate = 40;
    stall_min = 50;
    stall_span = 250;
    run_traffic(700);
    stall_rate = 0;
    drain(3600, "stalls");
    model.check_complete("stalls");
    check_top_counters(0, "stalls");
    total_truncated = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(lane_reg(n, LANE_RX_TRUNCATED), truncated);
      reg_read(lane_reg(n, LANE_RX_DROPPED), dropped);
      total_truncated += truncated;
      $display("lane %0d: %0d frames truncated, %0d dropped", n, truncated, dropped);
    end
    $display("stalls: %0d stalled cycles, %0d bad ends", stall_cycles, model.bad_events);
    if (total_truncated == 0) begin
      fail("stalls: no frame was closed early by a full crossing FIFO");
    end
  endtask

  task automatic test_busy_copies();
    program_channels(16);
    set_timeout(1500);

    // Both copies of the next packet arrive while a stalled release holds the channel
    for (int c = 0; c < 4; c++) begin
      send_both(c, 100, 30);
      wait_sent();
      wait_rx(40);
      void'(send_copy(0, c, 102, 600, 0, 0, 0));
      wait_sent();
      void'(send_copy(1, c, 101, 16, 0, 0, 0));
      wait_event_start(c, TYPE_RELEASE);
      ready_low = 1;
      void'(send_copy(0, c, 103, 40, 0, 0, 0));
      void'(send_copy(1, c, 103, 40, 0, 0, c));
      wait_sent();
      wait_core(100);
      ready_low = 0;
      drain(600, "copies while busy");
      expect_log(c, " P100 P101 P102 P103");
    end

    // Both copies at offset 0 of an idle channel in one cycle, the first bad or good
    for (int c = 8; c < 16; c++) begin
      send_both(c, 200, 30);
    end
    wait_sent();
    wait_rx(60);
    for (int c = 8; c < 16; c++) begin
      fh_frame first;
      fh_frame second;
      first = send_copy(0, c, 201, 300, c % 2, 0, 0);
      second = send_copy(1, c, 201, 300, 0, 0, 0);
      void'(lane_queue[first.lane].pop_back());
      void'(lane_queue[second.lane].pop_back());
      first.start_j = lane_j[0] + 30;
      second.start_j = first.start_j;
      lane_reserved[first.lane] = first;
      lane_reserved[second.lane] = second;
      wait_sent();
      wait_rx(100);
    end
    drain(2000, "copies together");
    for (int c = 8; c < 16; c++) begin
      string seen;
      seen = channel_log(c);
      if (seen != " P200 P201" && seen != " P200 P201! P201") begin
        fail($sformatf("channel %0d events:%s, expected P200 P201 with at most one bad copy ahead", c, seen));
      end else begin
        $display("check: channel %0d events:%s", c, seen);
      end
    end

    // Standby copy still being written when the cut-through commits
    for (int t = 0; t < 3; t++) begin
      u64 seq;
      seq = next_seq[4];
      sync_channel(4, seq);
      void'(send_copy(0, 4, seq + 1, 1000, 0, 0, 0));
      void'(send_copy(1, 4, seq + 1, 1000, 0, 0, 20 + 20 * t));
      wait_sent();
      drain(300, "standby still written at the commit");
      expect_log(4, $sformatf(" P%0d P%0d", seq, seq + 1), log_mark(4) - 2);
      reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after a standby");
      next_seq[4] = seq + 2;
    end

    // Second copy decided around the first copy's commit
    cut_busy_sweep(6, 10);
    cut_busy_sweep(7, 10);

    // Random traffic with both copies close together on few channels
    gen_channels = 6;
    gen_payload_min = 16;
    gen_payload_max = 800;
    gen_skew = 3;
    gen_idle_min = 0;
    gen_idle_max = 3;
    run_traffic(500);
    drain(2000, "busy copies");
    model.check_complete("busy copies");
    check_top_counters(1, "busy copies");
  endtask

  task automatic test_long_frames();
    program_channels(16);
    set_timeout(2000);

    // Long early packet parked on feed A while feed B fills the hole below it with a short one
    for (int c = 0; c < 8; c++) begin
      send_both(c, 300, 20);
    end
    wait_sent();
    wait_rx(40);
    for (int c = 0; c < 8; c++) begin
      void'(send_copy(0, c, 302, 1472, c >= 4, 0, 0));
      void'(send_copy(1, c, 301, 16, 0, 0, 12));
      void'(send_copy(0, c, 303, 100, 0, 0, 40));
      void'(send_copy(1, c, 302, 1472, 0, 0, 250));
      wait_sent();
    end
    drain(2500, "long parked packets");
    for (int c = 0; c < 8; c++) begin
      expect_log(c, " P300 P301 P302 P303");
    end

    // Maximum frames on every lane, with and without the tag
    gen_channels = 16;
    gen_payload_min = 1400;
    gen_payload_max = 1472;
    gen_vlan_pm = 500;
    gen_skew = 200;
    gen_reorder_pm = 200;
    gen_lose_one_pm = 100;
    gen_idle_min = 0;
    gen_idle_max = 2;
    run_traffic(160);
    drain(2500, "long frames");
    model.check_complete("long frames");
    check_top_counters(1, "long frames");
  endtask

  // Frames of every kind that the lane must not carry
  task automatic send_discards(int channel);
    frame_kind_e kinds [10];
    kinds = '{FRAME_ETHERTYPE, FRAME_IHL, FRAME_FRAGMENT, FRAME_OFFSET, FRAME_PROTOCOL, FRAME_UDP_SHORT,
              FRAME_UDP_LONG, FRAME_RUNT, FRAME_TPID, FRAME_UNMATCHED};
    foreach (kinds[k]) begin
      for (int feed = 0; feed < 2; feed++) begin
        fh_frame frame;
        frame = build_frame(feed_lane(feed, channel), feed, channel, channel, 64'hDEAD_0000 + k, 24, 3, k % 2,
                            kinds[k], 0);
        frame.idle_after = 3;
        queue_frame(frame, lane_j[0]);
      end
    end
  endtask

  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] top_reads [12];
    top_reads = '{ID_VALUE, 32'h2000, CELLS, 0, 0, 0, 0, 0, 0, 0, 0, 0};

    // Reset values
    for (int i = 0; i < 12; i++) begin
      if (i != 3) begin
        reg_expect(16'(4 * i), top_reads[i], $sformatf("top register %0d", i));
      end
    end
    for (int n = 0; n < 4; n++) begin
      reg_expect(lane_reg(n, LANE_MATCH_ENTRIES), MATCH_ENTRIES_EXPECTED, "MATCH_ENTRIES");
      reg_expect(lane_reg(n, 12'h000), 0, "MATCH_GROUP[0]");
      reg_expect(lane_reg(n, 12'h0FC), 0, "MATCH_CTRL[31]");
      for (int k = 0; k < 5; k++) begin
        reg_expect(lane_reg(n, LANE_RX_FRAMES + 4 * k), 0, "lane counter");
      end
    end
    $display("registers: reset values read");

    // Read-write fields and their limits
    reg_write(REG_GAP_TIMEOUT, 32'h0001_2345);
    reg_expect(REG_GAP_TIMEOUT, 32'h0001_2345, "GAP_TIMEOUT");
    reg_write(REG_GAP_TIMEOUT, 5);
    reg_expect(REG_GAP_TIMEOUT, 16, "GAP_TIMEOUT below 16");
    reg_write(REG_GAP_TIMEOUT, 0);
    reg_expect(REG_GAP_TIMEOUT, 16, "GAP_TIMEOUT zero");
    reg_write(REG_GAP_TIMEOUT, 17);
    reg_expect(REG_GAP_TIMEOUT, 17, "GAP_TIMEOUT 17");
    reg_write(REG_GAP_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_GAP_TIMEOUT, 32'h007F_FFFF, "GAP_TIMEOUT all ones");
    reg_write(lane_reg(2, 12'h028), 32'hDEAD_BEEF);
    reg_expect(lane_reg(2, 12'h028), 32'hDEAD_BEEF, "MATCH_GROUP[5]");
    reg_write(lane_reg(2, 12'h02C), 32'hFFFF_FFFF);
    reg_expect(lane_reg(2, 12'h02C), 32'h803F_FFFF, "MATCH_CTRL[5]");
    reg_write(lane_reg(2, 12'h02C), 0);
    reg_write(lane_reg(2, 12'h028), 0);
    reg_expect(lane_reg(2, 12'h02C), 0, "MATCH_CTRL[5] cleared");
    $display("registers: read-write fields checked");

    // Read-only registers, entries past the table and unused offsets ignore writes
    reg_write(REG_ID, 0);
    reg_write(REG_FREE_CELLS, 0);
    reg_write(REG_CUT_THROUGH, 5);
    reg_write(REG_BAD_ENDS, 5);
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after write");
    reg_expect(REG_CUT_THROUGH, 0, "CUT_THROUGH after write");
    reg_expect(REG_BAD_ENDS, 0, "BAD_ENDS after write");
    reg_write(lane_reg(1, 12'(8 * MATCH_ENTRIES_EXPECTED)), 32'hFFFF_FFFF);
    reg_write(lane_reg(1, 12'(8 * MATCH_ENTRIES_EXPECTED + 4)), 32'hFFFF_FFFF);
    reg_expect(lane_reg(1, 12'(8 * MATCH_ENTRIES_EXPECTED)), 0, "MATCH_GROUP past the table");
    reg_expect(lane_reg(1, 12'(8 * MATCH_ENTRIES_EXPECTED + 4)), 0, "MATCH_CTRL past the table");
    reg_write(lane_reg(1, LANE_RX_FRAMES), 32'h55);
    reg_write(lane_reg(1, LANE_MATCH_ENTRIES), 32'h55);
    reg_write(lane_reg(3, 12'h818), 32'h55);
    reg_expect(lane_reg(1, LANE_RX_FRAMES), 0, "RX_FRAMES after write");
    reg_expect(lane_reg(1, LANE_MATCH_ENTRIES), MATCH_ENTRIES_EXPECTED, "MATCH_ENTRIES after write");
    reg_expect(lane_reg(3, 12'h818), 0, "unused lane offset");
    reg_expect(lane_reg(3, 12'hFFC), 0, "last lane offset");
    reg_expect(16'h0002, ID_VALUE, "ID through byte address 2");

    // Addresses outside the map
    begin
      bit [15:0] outside [6];
      outside = '{16'h000C, 16'h0030, 16'h0FFC, 16'h5000, 16'h8004, 16'hFFFC};
      foreach (outside[i]) begin
        apb_access(0, outside[i], 0);
        if (!apb_error || apb_data != 0) begin
          fail($sformatf("read of unmapped %h: pslverr %0d, data %h", outside[i], apb_error, apb_data));
        end
        apb_access(1, outside[i], 32'hFFFF_FFFF);
        if (!apb_error) begin
          fail($sformatf("write to unmapped %h completed without pslverr", outside[i]));
        end
      end
    end
    $display("registers: read-only, unused and unmapped addresses checked");

    // Traffic, discards and counters
    program_channels(8);
    set_timeout(600);
    gen_channels = 8;
    gen_payload_min = 16;
    gen_payload_max = 100;
    gen_vlan_pm = 500;
    gen_idle_min = 1;
    gen_idle_max = 5;
    send_discards(1);
    fork
      run_traffic(300);
      for (int i = 0; i < 12; i++) begin
        reg_expect(lane_reg(i % 4, LANE_MATCH_ENTRIES), MATCH_ENTRIES_EXPECTED, "MATCH_ENTRIES in traffic");
        reg_expect(lane_reg(i % 4, 12'h028 + 12'(4 * (i % 2))), 0, "unused entry in traffic");
      end
    join
    send_discards(2);
    drain(1000, "register traffic");
    model.check_complete("register traffic");
    check_top_counters(1, "register traffic");

    // The lowest matching entry wins, and a cleared valid bit hides an entry
    reg_write(lane_reg(0, 12'(8 * 13)), feed_group(0, 4));
    reg_write(lane_reg(0, 12'(8 * 13 + 4)), {1'b1, 9'd0, 6'd44, feed_port(0, 4)});
    for (int i = 0; i < 3; i++) begin
      void'(send_copy(0, 4, next_seq[4], 20, 0, 0, 0));
      next_seq[4]++;
      wait_rx(30);
    end
    reg_write(lane_reg(0, 12'h00C), {1'b0, 9'd0, 6'd4, feed_port(0, 4)});
    for (int i = 0; i < 3; i++) begin
      fh_packet target;
      fh_frame frame;
      target = model.packet(44, 64'd900 + i, 20, 9);
      frame = build_frame(0, 0, 4, 44, target.seq, 20, 9, 0, FRAME_GOOD, 0);
      frame.good = 1;
      frame.idle_after = 3;
      queue_frame(frame, lane_j[0]);
      wait_rx(30);
    end
    wait_sent();
    drain(1000, "match priority");
    expect_log(44, " P900 P901 P902");

    // Accesses during a core reset are refused and write nothing
    fork
      pulse_core_reset(400.0);
      begin
        #(60.0);
        apb_access(0, REG_ID, 0);
        if (!apb_error || apb_data != 0 || apb_cycles > 8) begin
          fail($sformatf("read during core reset: pslverr %0d, data %h, %0d cycles", apb_error, apb_data, apb_cycles));
        end
        apb_access(1, REG_GAP_TIMEOUT, 32'h777);
        if (!apb_error || apb_cycles > 8) begin
          fail($sformatf("write during core reset: pslverr %0d, %0d cycles", apb_error, apb_cycles));
        end
        apb_access(1, lane_reg(1, 12'h000), 32'h1234_5678);
        if (!apb_error) begin
          fail("lane write during core reset completed without pslverr");
        end
      end
    join
    wait_core(200);
    reg_expect(REG_GAP_TIMEOUT, 32'h2000, "GAP_TIMEOUT after a write during reset");
    reg_expect(lane_reg(1, 12'h000), 0, "MATCH_GROUP[0] after a write during reset");
    for (int n = 0; n < 4; n++) begin
      reg_expect(lane_reg(n, LANE_HEADERS), 0, "HEADERS after core reset");
    end
    reopen_lanes(8, 600);
    run_traffic(150);
    drain(1000, "after core reset");
    model.check_complete("after core reset");
    for (int n = 0; n < 4; n++) begin
      reg_expect(lane_reg(n, LANE_HEADERS), lane_carried[n] - carried_at_reset[n], "HEADERS after core reset");
    end
  endtask

  // Wait, at most limit rx cycles, until a lane is in the middle of a frame
  task automatic wait_mid_frame(int lane, int beat, int limit);
    int guard;
    guard = 0;
    while (!(lane_current[lane] != null && lane_beat[lane] == beat) && guard < limit) begin
      @(negedge rx_clk[lane]);
      #(0.2);
      guard++;
    end
  endtask

  // Receive reset in traffic, then a frame in the first cycle after it ends
  task automatic rx_reset_then_frame(int lane, real length);
    fh_frame frame;
    int c;
    rx_rst_n[lane] = 0;
    lane_reset_marks(lane);
    lane_quiet_from[lane] = lane_j[lane];
    lane_quiet_to[lane] = 1 << 30;
    #(length);
    while (lane_current[lane] != null) begin
      @(posedge rx_clk[lane]);
    end
    @(posedge rx_clk[lane]);
    #(0.1);
    rx_rst_n[lane] = 1;
    lane_settle[lane] = $realtime + 60.0;
    c = channel_for_lane(lane);
    if (c >= 0) begin
      frame = copy_frame(feed_lane(0, c) == lane ? 0 : 1, make_packet(c, 24), 0, 0);
      frame.start_j = lane_j[lane] + 1;
      lane_reserved[lane] = frame;
    end
    lane_quiet_to[lane] = lane_j[lane] - 1;
  endtask

  task automatic test_reset_alone();
    program_channels(16);
    set_timeout(600);
    gen_channels = 16;
    gen_payload_min = 16;
    gen_payload_max = 300;
    gen_vlan_pm = 300;
    gen_skew = 20;
    gen_idle_min = 0;
    gen_idle_max = 6;
    for (int round = 0; round < 6; round++) begin
      fork
        run_traffic(200);
        begin
          wait_rx(100 + rand_below(100));
          if (round < 4) begin
            wait_mid_frame(round, 3, 400);
            $display("reset: rx_rst_n%0d alone in mid-frame, a frame in the first cycle after", round);
            rx_reset_then_frame(round, 150.0 + rand_below(100));
          end else if (round == 4) begin
            $display("reset: apb_rst_n alone during a write, an access in the first cycle after");
            fork
              apb_access(1, REG_GAP_TIMEOUT, 32'h999);
              begin
                #(17.0);
                apb_rst_n = 0;
                #(120.0);
                @(posedge apb_clk);
                #(0.1);
                apb_rst_n = 1;
              end
            join
            if (!apb_abandoned) begin
              fail("the write was not in progress when apb_rst_n fell");
            end
            apb_access(0, REG_GAP_TIMEOUT, 0);
            if (apb_error || (apb_data != 600 && apb_data != 32'h999)) begin
              fail($sformatf("access in the first cycle after apb_rst_n: pslverr %0d, GAP_TIMEOUT %h, %0d cycles",
                             apb_error, apb_data, apb_cycles));
            end
            set_timeout(600);
          end else begin
            $display("reset: core_rst_n alone in traffic, an APB access in the first cycle after");
            core_rst_n = 0;
            core_resets++;
            for (int n = 0; n < 4; n++) begin
              lane_mark[n]++;
              lane_settle[n] = 1.0e12;
            end
            #(150.0);
            apb_access(0, REG_ID, 0);
            if (!apb_error || apb_data != 0 || apb_cycles > 8) begin
              fail($sformatf("read during core reset: pslverr %0d, data %h, %0d cycles", apb_error, apb_data,
                             apb_cycles));
            end
            @(posedge apb_clk);
            #(0.1);
            core_rst_n = 1;
                    apb_access(0, REG_ID, 0);
            if (apb_error ? apb_data != 0 : apb_data != ID_VALUE) begin
              fail($sformatf("ID read in the first cycle after core_rst_n: pslverr %0d, data %h", apb_error, apb_data));
            end
            wait_core(40);
            reopen_lanes(16, 600);
          end
        end
      join
      run_traffic(60);
      drain(1200, "reset round");
      model.check_complete($sformatf("reset round %0d", round));
    end
  endtask

  // Minimum-length resets, alone and together, at each cycle of a transfer between clocks
  task automatic test_reset_min();
    bit [31:0] dropped;
    bit [31:0] value;
    program_channels(8);
    set_timeout(400);
    gen_channels = 8;
    gen_payload_min = 16;
    gen_payload_max = 120;
    gen_skew = 10;
    gen_idle_min = 0;
    gen_idle_max = 4;
    for (int step = 0; step < 24; step++) begin
      int lane;
      lane = step % 4;
      fork
        run_traffic(50);
        begin
          wait_rx(30);
          if (step < 10) begin
            wait_mid_frame(lane, 1, 400);
            repeat (step) @(posedge rx_clk[lane]);
            #(0.3);
            $display("reset: rx_rst_n%0d for 40 rx cycles, %0d rx cycles into a frame", lane, step);
            pulse_rx_reset(lane, RX_RESET_MIN);
          end else if (step < 18) begin
            reg_read(lane_reg(lane, LANE_RX_DROPPED), dropped);
            wait_mid_frame(lane, 1, 400);
            repeat (step - 10) @(posedge core_clk);
            #(0.2);
            $display("reset: core_rst_n for 100 ns, %0d core cycles into a frame", step - 10);
            pulse_core_reset(CORE_RESET_MIN);
            wait_core(40);
            reopen_lanes(8, 400);
            reg_read(lane_reg(lane, LANE_RX_DROPPED), value);
            if (value == dropped) begin
              fail($sformatf("lane %0d: RX_DROPPED stayed at %0d across a core reset in mid-frame", lane, dropped));
            end
          end else if (step < 22) begin
            fork
              apb_access(0, REG_ID, 0);
              begin
                repeat (step - 17) @(posedge apb_clk);
                #(0.7);
                $display("reset: apb_rst_n for 100 ns, %0d APB cycles into an access", step - 18);
                pulse_apb_reset(APB_RESET_MIN);
              end
            join
          end else begin
            fork
              apb_access(1, REG_GAP_TIMEOUT, 32'h1234);
              begin
                repeat (step - 21) @(posedge apb_clk);
                #(1.1);
                $display("reset: every reset together at its minimum length, %0d APB cycles into an access", step - 22);
                fork
                  pulse_core_reset(CORE_RESET_MIN);
                  pulse_apb_reset(APB_RESET_MIN);
                  pulse_rx_reset(0, RX_RESET_MIN);
                  pulse_rx_reset(1, RX_RESET_MIN);
                  pulse_rx_reset(2, RX_RESET_MIN);
                  pulse_rx_reset(3, RX_RESET_MIN);
                join
              end
            join
            wait_core(40);
            reopen_lanes(8, 400);
          end
          reg_expect(REG_ID, ID_VALUE, "ID after a reset");
        end
      join
      run_traffic(40);
      drain(900, "minimum reset");
      model.check_complete($sformatf("minimum reset step %0d", step));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counterexamples of the protocol and pipeline models

  // Beats of a directed frame without the tag
  function automatic int frame_beats(int length);
    return ((42 + length < 60 ? 60 : 42 + length) + 7) / 8;
  endfunction

  // Synchronize a channel with a lone copy on feed A and wait until it is released
  task automatic sync_channel(int channel, u64 seq);
    void'(send_copy(0, channel, seq, 20, 0, 0, 0));
    wait_sent();
    drain(100, $sformatf("channel %0d synchronized", channel));
  endtask

  // Feed whose lane has the higher stream number
  function automatic int high_feed(int channel);
    return (feed_lane(1, channel) > feed_lane(0, channel)) ? 1 : 0;
  endfunction

  // A second copy reaches its decision around the commit of the first (busy cleared too early)
  task automatic cut_busy_sweep(int channel, int trials);
    u64 seq;
    int mark;
    int length;
    seq = next_seq[channel];
    sync_channel(channel, seq);
    length = 60;
    for (int t = 0; t < trials; t++) begin
      seq++;
      mark = log_mark(channel);
      void'(send_copy(0, channel, seq, length, 0, 0, 0));
      void'(send_copy(1, channel, seq, length, 0, 0, frame_beats(length) - 6 + t));
      wait_sent();
      drain(60, "second copy at the commit");
      expect_log(channel, $sformatf(" P%0d", seq), mark);
    end
    next_seq[channel] = seq + 1;
  endtask

  task automatic test_model_cases();
    u64 seq;
    int mark;
    int c;
    int timeout;
    program_channels(40);
    timeout = 300;
    set_timeout(timeout);
    directed_vlan = 0;

    // Timer armed by a packet above bit 0 of an emptied window (no timer arm)
    $display("case: packet enters an empty window above bit 0");
    void'(send_copy(1, 0, 1, 20, 0, 0, 0));
    void'(send_copy(0, 0, 0, 400, 0, 0, 0));
    wait_sent();
    void'(send_copy(1, 0, 4, 20, 0, 0, 0));
    wait_sent();
    drain(timeout + 300, "empty window above bit 0");
    expect_log(0, " P1 G2+2 P4");

    // Parked packet that ends bad leaves no bit behind (park at decision)
    $display("case: parked packet ends bad before the window moves");
    void'(send_copy(0, 1, 0, 20, 0, 0, 0));
    void'(send_copy(1, 1, 1, 600, 1, 0, 2));
    wait_sent();
    drain(200, "parked packet ends bad");
    reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after a bad park");
    void'(send_copy(0, 1, 1, 600, 0, 0, 0));
    wait_sent();
    drain(200, "good copy after a bad park");
    expect_log(1, " P0 P1");

    // Release held at the output while the next packet arrives (busy cleared at the reader)
    for (int t = 0; t < 3; t++) begin
      c = 2 + 4 * t;
      $display("case: next packet while the first release of channel %0d is stalled", c);
      void'(send_copy(0, c, 0, 20 + 16 * t, 0, 0, 0));
      wait_event_start(c, TYPE_RELEASE);
      wait_core(t);
      ready_low = 1;
      void'(send_copy(0, c, 1, 20, 0, 0, 0));
      wait_sent();
      wait_core(100);
      ready_low = 0;
      drain(200, "stalled release");
      expect_log(c, " P0 P1");
    end

    // Both copies of a first packet parked and ending together (descriptor write and read)
    for (int t = 0; t < 4; t++) begin
      c = 3 + 4 * t;
      $display("case: both copies of channel %0d's first packet end %0d rx cycles apart", c, t);
      void'(send_copy(0, c, 16, 40, 0, 0, 0));
      void'(send_copy(1, c, 16, 40, 0, 0, t));
      wait_sent();
      drain(100, "copies parked together");
      mark = log_mark(c);

      // Two slots of one descriptor word written by end steps in a row
      void'(send_copy(0, c, 19, 40, 0, 0, 0));
      void'(send_copy(1, c, 18, 40, 0, 0, t));
      wait_sent();
      wait_core(50);
      void'(send_copy(0, c, 17, 40, 0, 0, 0));
      wait_sent();
      drain(100, "one descriptor word");
      expect_log(c, " P16 P17 P18 P19", 0);
    end

    // Second copy decided around the first copy's commit
    $display("case: second copy around the commit of the first");
    cut_busy_sweep(20, 12);
    cut_busy_sweep(21, 12);

    // Bad cut-through, output stalled at its last beat, good copy on a lower stream (commit at lane end)
    for (int t = 0; t < 8; t++) begin
      int bad;
      fh_frame frame;
      c = 24 + t % 4;
      bad = high_feed(c);
      seq = next_seq[c];
      if (t < 4) begin
        sync_channel(c, seq);
        seq++;
      end
      $display("case: bad cut-through of %0d on channel %0d with the output stalled at its end", seq, c);
      mark = log_mark(c);
      frame = send_copy(bad, c, seq, 100, 1, 0, 0);
      void'(send_copy(1 - bad, c, seq, 100, 0, 0, frame_beats(100) - 7 + t % 3));
      fork
        begin
          while (!frame.done) begin
            wait_core(1);
          end
          wait_core(3 + t);
          ready_low = 1;
          wait_core(8);
          ready_low = 0;
        end
      join_none
      wait_sent();
      drain(200, "bad end under a stall");
      expect_log(c, $sformatf(" P%0d! P%0d", seq, seq), mark);
      next_seq[c] = seq + 1;
    end

    // Timer deadline passes while the hole's packet is cut through (timer sees last beat)
    for (int t = 0; t < 8; t++) begin
      c = 28 + t % 4;
      set_timeout(200 + 9 * t);
      seq = next_seq[c];
      $display("case: timer deadline passes during the cut-through of %0d on channel %0d, %s end", seq + 1, c,
               (t < 4) ? "good" : "bad");
      sync_channel(c, seq);
      mark = log_mark(c);
      void'(send_copy(1, c, seq + 2, 20, 0, 0, 0));
      void'(send_copy(0, c, seq + 1, 1000, t >= 4, 0, 12));
      wait_sent();
      drain(timeout + 300, "deadline during a cut-through");
      if (t < 4) begin
        expect_log(c, $sformatf(" P%0d P%0d P%0d", seq, seq + 1, seq + 2), mark - 1);
      end else begin
        expect_log(c, $sformatf(" P%0d P%0d! G%0d+1 P%0d", seq, seq + 1, seq + 1, seq + 2), mark - 1);
      end
      next_seq[c] = seq + 3;
    end
    set_timeout(timeout);

    // Standby copy waiting behind a bad cut-through with the deadline passed
    c = 32;
    seq = 500;
    $display("case: standby copy behind a bad cut-through, deadline passed");
    sync_channel(c, seq);
    void'(send_copy(1, c, seq + 2, 20, 0, 0, 0));
    void'(send_copy(0, c, seq + 1, 1000, 1, 0, 12));
    void'(send_copy(1, c, seq + 1, 1000, 0, 0, 40));
    wait_sent();
    drain(timeout + 300, "standby behind a bad cut-through");
    expect_log(c, $sformatf(" P%0d P%0d! P%0d P%0d", seq, seq + 1, seq + 1, seq + 2));

    // Bad cut-through keeps next expected, so the next packet parks behind a gap (bad commit advances)
    c = 33;
    seq = 600;
    $display("case: packet after a bad cut-through");
    sync_channel(c, seq);
    void'(send_copy(0, c, seq + 1, 100, 1, 0, 0));
    void'(send_copy(0, c, seq + 2, 20, 0, 0, frame_beats(100) + 2));
    wait_sent();
    drain(timeout + 300, "after a bad cut-through");
    expect_log(c, $sformatf(" P%0d P%0d! G%0d+1 P%0d", seq, seq + 1, seq + 1, seq + 2));

    // Overrun end step while the channel is cut through, swept over the pick cycle (end during cut-through)
    for (int t = 0; t < 10; t++) begin
      string seen;
      c = 34 + t % 6;
      seq = next_seq[c];
      if (t < 6) begin
        sync_channel(c, seq);
      end else begin
        seq--;
      end
      $display("case: overrun end step of %0d against the cut-through of %0d on channel %0d", seq + 40, seq + 1, c);
      mark = log_mark(c);
      void'(send_copy(0, c, seq + 1, (t == 0) ? 1200 : 100, 0, 0, 6));
      void'(send_copy(1, c, seq + 40, 20, 0, 0, (t == 0) ? 26 : t + 1));
      wait_sent();
      drain(timeout + 300, "overrun during a cut-through");
      seen = channel_log(c, mark);
      if (seen != $sformatf(" P%0d G%0d+38 P%0d", seq + 1, seq + 2, seq + 40)
          && (t == 0 || seen != $sformatf(" G%0d+39 P%0d", seq + 1, seq + 40))) begin
        fail($sformatf("channel %0d events:%s, expected P%0d G%0d+38 P%0d, or G%0d+39 P%0d", c, seen, seq + 1, seq + 2,
                       seq + 40, seq + 1, seq + 40));
      end else begin
        $display("check: channel %0d events:%s", c, seen);
      end
      next_seq[c] = seq + 41;
    end

    // Releases back to back on one channel while the timer scan passes others (forwarding by channel)
    c = 20;
    seq = next_seq[c];
    $display("case: releases back to back on channel %0d, timer gap on channel 22", c);
    set_timeout(1000);
    sync_channel(22, 800);
    mark = log_mark(c);
    void'(send_copy(1, 22, 802, 20, 0, 0, 0));
    for (int i = 1; i < 9; i++) begin
      void'(send_copy(i % 2, c, seq + i, 20, 0, 0, 0));
    end
    wait_sent();
    void'(send_copy(0, c, seq, 20, 0, 0, 0));
    wait_sent();
    drain(1300, "releases back to back");
    expect_log(c, $sformatf(" P%0d P%0d P%0d P%0d P%0d P%0d P%0d P%0d P%0d", seq, seq + 1, seq + 2, seq + 3,
                            seq + 4, seq + 5, seq + 6, seq + 7, seq + 8), mark);
    expect_log(22, " P800 G801+1 P802");
    next_seq[c] = seq + 9;
    set_timeout(timeout);

    model.check_complete("model cases");
    check_top_counters(0, "model cases");
    for (int n = 0; n < 4; n++) begin
      reg_expect(lane_reg(n, LANE_HEADERS), lane_carried[n], "HEADERS");
      reg_expect(lane_reg(n, LANE_RX_DROPPED), 0, "RX_DROPPED");
      reg_expect(lane_reg(n, LANE_RX_TRUNCATED), 0, "RX_TRUNCATED");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    running = 0;
    monitor_on = 0;
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (u64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int n = 0; n < 4; n++) begin
      rx_phase[n] = 0.11 + 0.42 * n + 0.01 * (n % 2);
    end

    // Every input starts quiet, with every reset asserted
    core_rst_n = 0;
    apb_rst_n = 0;
    rx_rst_n = 0;
    rx_tvalid = 0;
    rx_tlast = 0;
    rx_tuser = 0;
    for (int n = 0; n < 4; n++) begin
      rx_tdata[n] = 0;
      rx_tkeep[n] = 0;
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
    evt_tready = 1;
    time_count = TIME_BASE + 1;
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
    stall_min = 0;
    stall_span = 1;
    stall_cycles = 0;
    traffic_busy = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;
    setup_defaults();
    watchdog_ns = 2.0e6;
    running = 1;
    $display("bench: test %s, seed %0d", test_name, seed);

    // Hold every reset for its minimum length in the reset run, longer elsewhere
    if (test_name == "reset_min") begin
      #(CORE_RESET_MIN);
      core_rst_n = 1;
      #(RX_RESET_MIN - CORE_RESET_MIN);
      rx_rst_n = 4'hF;
      #(0.3);
      apb_rst_n = 1;
    end else begin
      #(200.0);
      core_rst_n = 1;
      #(3.7);
      rx_rst_n = 4'hF;
      #(6.1);
      apb_rst_n = 1;
    end
    monitor_on = 1;
    for (int n = 0; n < 4; n++) begin
      lane_settle[n] = $realtime + 60.0;
    end
    wait_core(100);
    $display("bench: resets released at %0t", $realtime);

    case (test_name)
      "workload": test_workload();
      "skew_loss": test_skew_loss();
      "gaps": test_gaps();
      "buffer_full": test_buffer_full();
      "bad_frames": test_bad_frames();
      "stalls": test_stalls();
      "busy_copies": test_busy_copies();
      "long_frames": test_long_frames();
      "apb": test_apb();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "model_cases": test_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.errors == 0) begin
      $display("bench: %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns) begin
      #(10000.0);
    end
    $display("BENCH FAIL: watchdog expired at %0t in %s", $realtime, test_name);
    $finish;
  end

endmodule
