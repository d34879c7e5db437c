// Bench monitor, register access and checks

`timescale 1ns/1ps

package fh_tb_env_pkg;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;
  import fh_tb_stim_pkg::*;

  localparam int MATCH_ENTRIES_EXPECTED = 20;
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

  // Event as it left the block, bad ends included
  class fh_seen_event;
    int tid;
    int kind;
    int channel;
    u64 seq;
    int count;
    int length;
    u64 stamp;
    u64 start;
    bit bad;
  endclass

  class fh_tb_env extends fh_tb_stim;

    bit monitor_on;
    realtime watchdog_ns;

    // Core-side bench state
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

    // Event recorder for directed cases
    bit record_on;
    fh_seen_event seen_events [$];
    fh_seen_event seen_open [8];
    int seen_beat [8];

    // APB master
    bit [31:0] apb_data;
    bit apb_error;
    int apb_cycles;
    bit apb_abandoned;

    function new(virtual fh_tb_if pins);
      super.new(pins);
    endfunction

    // -------------------------------------------------------------------------
    // Core side: time count, ready and the event monitor

    function bit ready_next();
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

    function void core_step();
      bit transfer;

      // Follow the core reset as the synchronizer sees it
      if (!pins.core_rst_n) begin
        core_low++;
        core_high = 0;
      end else begin
        core_high++;
        if (core_high > 3) begin
          core_low = 0;
        end
      end
      if (core_low == 6) begin
        model.core_reset(pins.time_count);
      end
      reset_window = (core_low >= 6);

      pins.evt_tready = ready_next();
      if (!monitor_on) begin
        prev_valid = 0;
        prev_transfer = 0;
        return;
      end

      // No event beat while the core is in reset
      if (reset_window) begin
        if (pins.evt_tvalid) begin
          fail($sformatf("evt_axis_tvalid high during core reset at cycle %0d", cycle));
        end
        prev_valid = 0;
        prev_transfer = 0;
        return;
      end

      // A stalled beat stays as it was
      if (prev_valid && !prev_ready && core_low == 0) begin
        if (!pins.evt_tvalid || pins.evt_tdata != prev_data || pins.evt_tkeep != prev_keep
            || pins.evt_tlast != prev_last || pins.evt_tid != prev_tid || pins.evt_tuser != prev_user) begin
          fail($sformatf("event beat changed or withdrawn while evt_axis_tready was low, cycle %0d", cycle));
        end
      end

      transfer = pins.evt_tvalid && pins.evt_tready;
      if (transfer) begin
        model.beat(pins.evt_tid, pins.evt_tdata, pins.evt_tkeep, pins.evt_tlast, pins.evt_tuser, pins.time_count,
                   !prev_transfer);
        if (record_on) begin
          record_beat(pins.evt_tid, pins.evt_tdata, pins.evt_tlast, pins.evt_tuser, pins.time_count);
        end
      end
      if (pins.evt_tvalid) begin
        last_busy_cycle = cycle;
      end
      prev_valid = pins.evt_tvalid;
      prev_ready = pins.evt_tready;
      prev_transfer = transfer;
      prev_data = pins.evt_tdata;
      prev_keep = pins.evt_tkeep;
      prev_last = pins.evt_tlast;
      prev_tid = pins.evt_tid;
      prev_user = pins.evt_tuser;
    endfunction

    // Keep each event's header fields, its stamp and how it ended
    function void record_beat(int tid, bit [127:0] data, bit last, bit user, u64 now);
      fh_seen_event item;
      if (seen_open[tid] == null) begin
        item = new();
        item.tid = tid;
        item.kind = data[7:0];
        item.channel = data[21:16];
        item.count = data[47:32];
        item.length = data[58:48];
        item.seq = data[127:64];
        item.start = now;
        seen_open[tid] = item;
        seen_beat[tid] = 1;
        return;
      end
      item = seen_open[tid];
      if (seen_beat[tid] == 1) begin
        item.stamp = data[63:0];
      end
      seen_beat[tid]++;
      if (last) begin
        item.bad = user;
        seen_events.push_back(item);
        seen_open[tid] = null;
      end
    endfunction

    function void start_recording();
      seen_events.delete();
      foreach (seen_open[i]) begin
        seen_open[i] = null;
      end
      record_on = 1;
    endfunction

    // Count the cycle and check the event stream at each falling core_clk edge
    function void core_edge();
      cycle = cycle + 1;
      pins.time_count = TIME_BASE + cycle;
      core_step();
    endfunction

    // Wait for every queued frame to go out, then for the output to stay quiet.
    // The quiet time counts from the last beat on the pins as well, because a
    // parked packet's end step and anything it starts follow that beat.
    task drain(int quiet, string where);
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

    // -------------------------------------------------------------------------
    // APB master: drive on the falling edge, sample just before the rising edge

    task apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata);
      apb_abandoned = 0;
      apb_data = 0;
      apb_error = 0;
      @(negedge pins.apb_clk);
      pins.apb_psel = 1;
      pins.apb_penable = 0;
      pins.apb_pwrite = write;
      pins.apb_paddr = address;
      pins.apb_pwdata = wdata;
      @(negedge pins.apb_clk);
      pins.apb_penable = 1;
      apb_cycles = 1;
      forever begin
        #(APB_PERIOD / 2.0 - 0.1);
        apb_cycles++;
        if (!pins.apb_rst_n) begin
          apb_abandoned = 1;
          break;
        end
        if (pins.apb_pready) begin
          apb_data = pins.apb_prdata;
          apb_error = pins.apb_pslverr;
          break;
        end
        if (apb_cycles > 2000) begin
          fail($sformatf("APB access to %h never completed", address));
          break;
        end
        @(negedge pins.apb_clk);
      end
      @(negedge pins.apb_clk);
      pins.apb_psel = 0;
      pins.apb_penable = 0;
      pins.apb_pwrite = 0;
      pins.apb_paddr = rand32();
      pins.apb_pwdata = rand32();
    endtask

    task reg_write(bit [15:0] address, bit [31:0] value);
      apb_access(1, address, value);
      if (apb_error) begin
        fail($sformatf("write of %h to %h refused", value, address));
      end
    endtask

    // The write data of a read is don't-care, so a caller may put any value on the bus
    task reg_read(bit [15:0] address, output bit [31:0] value, input bit [31:0] bus_data = 0);
      apb_access(0, address, bus_data);
      if (apb_error) begin
        fail($sformatf("read of %h refused", address));
      end
      value = apb_data;
    endtask

    task reg_expect(bit [15:0] address, bit [31:0] expected, string name, bit [31:0] bus_data = 0);
      bit [31:0] value;
      reg_read(address, value, bus_data);
      if (value !== expected) begin
        fail($sformatf("register %s (%h) reads %h, expected %h", name, address, value, expected));
      end
    endtask

    function bit [15:0] lane_reg(int lane, bit [11:0] offset);
      return 16'h1000 * (lane + 1) + offset;
    endfunction

    // -------------------------------------------------------------------------
    // Resets

    // The match tables are lost, so lanes count as closed until reopen_lanes
    task pulse_core_reset(real length);
      pins.core_rst_n = 0;
      core_resets++;
      for (int n = 0; n < 4; n++) begin
        lane_mark[n]++;
        lane_settle[n] = 1.0e12;
      end
      #(length);
      pins.core_rst_n = 1;
    endtask

    task reopen_lanes(int channels, int timeout);
      program_channels(channels);
      set_timeout(timeout);
      for (int n = 0; n < 4; n++) begin
        lane_settle[n] = $realtime + 60.0;
        carried_at_reset[n] = lane_carried[n];
      end
    endtask

    // Frames that ended on the pins shortly before a receive reset may still be inside the lane
    function void lane_reset_marks(int n);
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

    task pulse_rx_reset(int n, real length);
      u64 asserted;
      pins.rx_rst_n[n] = 0;
      asserted = pins.time_count;
      lane_reset_marks(n);
      #(length);
      pins.rx_rst_n[n] = 1;
      $display("reset: rx_rst_n%0d low from count %0d to %0d", n, asserted, pins.time_count);
      if (lane_settle[n] < $realtime + 60.0) begin
        lane_settle[n] = $realtime + 60.0;
      end
    endtask

    task pulse_apb_reset(real length);
      pins.apb_rst_n = 0;
      #(length);
      pins.apb_rst_n = 1;
    endtask

    // -------------------------------------------------------------------------
    // Configuration

    task program_feed(int feed, int channel);
      int lane;
      int entry;
      lane = feed_lane(feed, channel);
      entry = feed_entry(feed, channel);
      reg_write(lane_reg(lane, 12'(8 * entry)), feed_group(feed, channel));
      reg_write(lane_reg(lane, 12'(8 * entry + 4)), {1'b1, 9'd0, 6'(channel), feed_port(feed, channel)});
    endtask

    task program_channels(int count);
      for (int c = 0; c < count; c++) begin
        program_feed(0, c);
        program_feed(1, c);
      end
      $display("config: %0d channels on both feeds", count);
    endtask

    task set_timeout(int value);
      reg_write(REG_GAP_TIMEOUT, value);
      model.gap_timeout = (value < 16) ? 16 : value;
    endtask

    // -------------------------------------------------------------------------
    // Workload figures

    // Decision cadence: for each burst the visible header's decision edge is its first
    // event beat's edge less 3 (output register, event header register), taken only when
    // the output was idle in the cycle before, so the arbiter did not hold it. All bursts
    // start at one phase of the receive clocks against core_clk, so their crossings take
    // the same edges and the decision edges are comparable across bursts. The spread from
    // the earliest to the latest decision over the four queue positions, divided by the
    // three decisions it spans, is the cycles per decision while headers wait.
    task report_figures();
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

    // -------------------------------------------------------------------------
    // Counter and event checks

    task check_top_counters(bit exact_headers, string where);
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
      if (cut != model.events[TYPE_CUT] || released != model.events[TYPE_RELEASE]
          || gaps != model.events[TYPE_GAP]) begin
        fail($sformatf("%s: counters cut %0d released %0d gaps %0d, stream carried %0d, %0d and %0d", where, cut,
                       released, gaps, model.events[TYPE_CUT], model.events[TYPE_RELEASE], model.events[TYPE_GAP]));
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

    function string channel_log(int channel, int start = 0);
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

    function int log_mark(int channel);
      return model.channels[channel].log.size();
    endfunction

    task expect_log(int channel, string expected, int start = 0);
      string seen;
      seen = channel_log(channel, start);
      if (seen != expected) begin
        fail($sformatf("channel %0d events:%s, expected:%s", channel, seen, expected));
      end else begin
        $display("check: channel %0d events:%s", channel, seen);
      end
    endtask

    // -------------------------------------------------------------------------
    // Directed steps shared by several runs

    // Wait until channel's event of the given type is on the output
    task wait_event_start(int channel, int kind);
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

    // Synchronize a channel with a lone copy on feed A and wait until it is released
    task sync_channel(int channel, u64 seq);
      void'(send_copy(0, channel, seq, 20, 0, 0, 0));
      wait_sent();
      drain(100, $sformatf("channel %0d synchronized", channel));
    endtask

    // Feed whose lane has the higher stream number
    function int high_feed(int channel);
      return (feed_lane(1, channel) > feed_lane(0, channel)) ? 1 : 0;
    endfunction

    // A second copy reaches its decision around the commit of the first (busy cleared too early)
    task cut_busy_sweep(int channel, int trials);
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

  endclass

endpackage
