// Bench stimulus

`timescale 1ns/1ps

package fh_tb_stim_pkg;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;

  localparam real RX_PERIOD = 2.56;
  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_MIN = 100.0;
  localparam real RX_RESET_MIN = 40 * 2.56;
  localparam real APB_RESET_MIN = 100.0;
  localparam u64 TIME_BASE = 64'h0000_0001_FFFF_8000;
  localparam int BURST_CLASS = 7;

  class fh_tb_stim;

    virtual fh_tb_if pins;
    fh_ref_model model;
    string test_name;
    int seed;
    u64 random_state;
    real core_period;
    real rx_phase [4];
    bit running;
    u64 cycle;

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

    function new(virtual fh_tb_if pins);
      this.pins = pins;
    endfunction

    // -------------------------------------------------------------------------
    // Utilities

    function int unsigned rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int rand_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return rand32() % limit;
    endfunction

    function void fail(string text);
      model.fail(text);
    endfunction

    // Index of the first core_clk rising edge after time t (edge 1 is at half a period)
    function longint edge_after(real t);
      return longint'($floor(t / core_period - 0.5)) + 2;
    endfunction

    // -------------------------------------------------------------------------
    // Receive drivers: beats change on the falling edge and are taken on the rising one

    function fh_frame pick_frame(int n);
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
        if (lane_queue[n][i].due_j <= j
            && (best_index < 0 || lane_queue[n][i].due_j < lane_queue[n][best_index].due_j)) begin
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

    function void drive_lane(int n);
      fh_frame frame;
      int b;
      int last_beat;
      logic [63:0] data;
      logic [7:0] keep;

      lane_j[n]++;
      lane_on_pins[n] = null;
      pins.rx_tvalid[n] = 0;
      pins.rx_tlast[n] = rand32() % 2;
      pins.rx_tuser[n] = rand32() % 2;
      pins.rx_tkeep[n] = rand32();
      pins.rx_tdata[n] = {rand32(), rand32()};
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
      pins.rx_tdata[n] = data;
      pins.rx_tkeep[n] = keep;
      pins.rx_tvalid[n] = 1;
      pins.rx_tlast[n] = (b == last_beat) && !frame.open_end;
      pins.rx_tuser[n] = (b == last_beat) ? frame.user : rand32() % 2;
      lane_on_pins[n] = frame;
      lane_pin_beat[n] = b;
      lane_beat[n]++;
      if (b == last_beat) begin
        lane_current[n] = null;
        lane_idle[n] = frame.idle_after;
      end
    endfunction

    function bit lane_open(int n);
      return pins.rx_rst_n[n] && pins.core_rst_n && $realtime >= lane_settle[n];
    endfunction

    function void sample_lane(int n);
      fh_frame frame;
      int b;
      frame = lane_on_pins[n];
      if (frame == null) begin
        return;
      end
      b = lane_pin_beat[n];
      if (b == 0) begin
        frame.first_in = pins.time_count;
        frame.t_first = $realtime;
        frame.start_ok = lane_open(n);
        frame.reset_mark = lane_mark[n];
        // The second part of a frame sent in two parts starts no frame
        if (!frame.continued) begin
          lane_frames[n]++;
          if (frame.carried) begin
            lane_carried[n]++;
            frame.copy = model.start_copy(frame.channel, frame.seq, n, frame.good, frame.start_ok, frame.first_in);
          end else begin
            lane_discards[n]++;
          end
        end
      end
      if (b == 6) begin
        frame.t_six = $realtime;
      end
      if (b == frame.beats() - 1) begin
        frame.last_in = pins.time_count;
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

    function bit lanes_idle();
      for (int n = 0; n < 4; n++) begin
        if (lane_queue[n].size() != 0 || lane_current[n] != null || lane_reserved[n] != null
            || lane_on_pins[n] != null) begin
          return 0;
        end
      end
      return 1;
    endfunction

    task wait_rx(int count);
      repeat (count) @(negedge pins.rx_clk[0]);
    endtask

    task wait_core(int count);
      repeat (count) @(negedge pins.core_clk);
    endtask

    // -------------------------------------------------------------------------
    // Traffic

    // Knobs of a plain run, and a fresh sequence number on every channel
    task setup_defaults();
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

    function int payload_length();
      if (rand_below(1000) < gen_long_pm) begin
        return 16 + rand_below(1457);
      end
      return gen_payload_min + rand_below(gen_payload_max - gen_payload_min + 1);
    endfunction

    function fh_packet make_packet(int channel, int length);
      fh_packet target;
      target = model.packet(channel, next_seq[channel], length, 1 + rand_below(40));
      next_seq[channel]++;
      return target;
    endfunction

    // One copy of a packet on its feed's lane
    function fh_frame copy_frame(int feed, fh_packet target, bit bad, bit cut);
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

    function void queue_frame(fh_frame frame, int due_j);
      frame.due_j = due_j;
      lane_queue[frame.lane].push_back(frame);
    endfunction

    function void remember(int lane, fh_packet target);
      lane_recent[lane].push_back(target);
      if (lane_recent[lane].size() > 24) begin
        void'(lane_recent[lane].pop_front());
      end
    endfunction

    // Send both copies of a packet with the knobs' skew, losses and errors
    function void send_packet(fh_packet target, int now_j);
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

    function int lane_backlog(int n);
      int count;
      count = (lane_current[n] != null) ? 1 : 0;
      for (int i = 0; i < lane_queue[n].size(); i++) begin
        if (lane_queue[n][i].due_j <= lane_j[n] + 12) begin
          count++;
        end
      end
      return count;
    endfunction

    function int channel_for_lane(int n);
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
    task run_traffic(int packets);
      int made;
      made = 0;
      traffic_busy = 1;
      while (made < packets) begin
        @(negedge pins.rx_clk[0]);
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

    // -------------------------------------------------------------------------
    // Workload bursts and probes

    // Beat 6 leaves the FIFO a whole number of core edges after beat 0, which depends
    // on how many receive-side flops (m) the beats pass before the write pointer.
    // A frame is usable when every m from 1 to 3 gives the same count.
    function int six_after_zero(real t_zero);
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

    function int idle_channel(int lane, int j);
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
    function fh_packet reserve_fresh(int lane, int j, int tag, output fh_frame frame);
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
    task schedule_burst();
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
        @(negedge pins.rx_clk[0]);
      end
    endtask

    // One header alone, with the other lanes quiet around it
    task schedule_probe();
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
        @(negedge pins.rx_clk[0]);
      end
    endtask

    task run_bursts();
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

    // -------------------------------------------------------------------------
    // Directed sends

    function fh_frame send_copy(int feed, int channel, u64 seq, int length, bit bad, int keep_bytes,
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

    // Good copy with trailer bytes after its UDP datagram and padding, which the lane must not carry
    function fh_frame send_trailer(int feed, int channel, u64 seq, int length, int trailer, bit vlan, int delay_j);
      fh_packet target;
      fh_frame frame;
      target = model.packet(channel, seq, length, 7);
      frame = build_frame(feed_lane(feed, channel), feed, channel, channel, seq, target.length, target.count, vlan,
                          FRAME_GOOD, 0);
      for (int i = 0; i < trailer; i++) begin
        frame.bytes.push_back(8'(8'hA5 ^ i));
      end
      frame.user = 0;
      frame.good = 1;
      frame.idle_after = 2;
      queue_frame(frame, lane_j[0] + delay_j);
      return frame;
    endfunction

    task send_both(int channel, u64 seq, int length);
      void'(send_copy(0, channel, seq, length, 0, 0, 0));
      void'(send_copy(1, channel, seq, length, 0, 0, 2));
    endtask

    task wait_sent();
      while (!lanes_idle()) begin
        wait_rx(4);
      end
      wait_rx(8);
    endtask

    // Beats of a directed frame without the tag
    function int frame_beats(int length);
      return ((42 + length < 60 ? 60 : 42 + length) + 7) / 8;
    endfunction

  endclass

endpackage
