// Bench runs

`timescale 1ns/1ps

package fh_tb_tests_pkg;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;
  import fh_tb_stim_pkg::*;
  import fh_tb_env_pkg::*;

  class fh_tb_tests extends fh_tb_env;

    localparam int TRUNCATION_ROUNDS = 520;
    localparam int RACE_ROUNDS = 24;
    localparam int RACE_SPAN = 6;

    // Cleared by a function call, because Verilator carried the value set just before the
    // trial loop, which waits on the clock, past the loop
    int standby_worst;
    int standby_count;

    // Packets hidden inside frames that a reset must make the lane ignore
    int ignored_channel [$];
    u64 ignored_seq [$];

    function new(virtual fh_tb_if pins);
      super.new(pins);
    endfunction

    // -------------------------------------------------------------------------
    // Traffic and window runs

    task test_workload();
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

    task test_skew_loss();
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

    task test_bad_frames();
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

      // Trailers past the UDP length on every lane, cut through and parked
      // Trailers of 40 bytes span more than two 16-byte beats past any payload end.
      for (int c = 16; c < 20; c++) begin
        $display("case: trailers past the UDP length on channel %0d, lane %0d", c, feed_lane(0, c));
        sync_channel(c, 300);
        void'(send_trailer(0, c, 301, 16 + 5 * (c - 16), 40, c % 2, 0));
        wait_sent();
        void'(send_trailer(0, c, 303, 40 + 9 * (c - 16), 40, 1 - c % 2, 0));
        void'(send_trailer(1, c, 302, 16 + 8 * (c - 16), 23 + 5 * (c - 16), c % 2, 30));
        wait_sent();
        drain(300, "trailers past the UDP length");
        expect_log(c, " P300 P301 P302 P303");
      end

      run_traffic(1200);
      drain(1500, "bad frames");
      model.check_complete("bad frames");
      check_top_counters(1, "bad frames");
    endtask

    task test_gaps();
      u64 base;
      fh_frame frame;
      int timeout;
      program_channels(16);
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
          fail($sformatf("timer gap declared at %0d, packet above it in at %0d, timeout %0d", stamp, frame.last_in,
                         timeout));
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
          if (model.channels[4].gaps[g].first == 4052
              && model.channels[4].gaps[g].stamp < target.copies[0].last_in + timeout) begin
            fail($sformatf("gap after a flush declared at %0d, packet above it in at %0d, timeout %0d",
                           model.channels[4].gaps[g].stamp, target.copies[0].last_in, timeout));
          end
        end
      end

      // Early packets across a 2^29 and a 2^45 boundary
      // Bits 63:5 of each early packet less one borrow through three or five zero bytes, and the
      // window test must still find offset 1. Feed A of channels 11 and 15 is on lane 3.
      base = (64'd1 << 29) - 64'd2;
      send_both(11, base, 30);
      wait_sent();
      wait_rx(40);
      void'(send_copy(0, 11, base + 2, 30, 0, 0, 0));
      wait_sent();
      void'(send_copy(1, 11, base + 1, 30, 0, 0, 0));
      wait_sent();
      drain(timeout + 400, "early packet across 2^29");
      expect_log(11, $sformatf(" P%0d P%0d P%0d", base, base + 1, base + 2));
      base = (64'd1 << 45) - 64'd2;
      send_both(15, base, 30);
      wait_sent();
      wait_rx(40);
      void'(send_copy(0, 15, base + 2, 30, 0, 0, 0));
      wait_sent();
      drain(timeout + 400, "timer gap across 2^45");
      expect_log(15, $sformatf(" P%0d G%0d+1 P%0d", base, base + 1, base + 2));

      model.check_complete("gap and overrun");
      reg_expect(REG_OVERRUNS, 5, "OVERRUNS");
      reg_expect(REG_GAPS, model.events[TYPE_GAP], "GAPS");
      reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS");

      overruns_in_stall(16, 24, 20000);
      model.check_complete("overruns in a stall");
      reg_expect(REG_GAPS, model.events[TYPE_GAP], "GAPS");

      // Overruns of 2^24 or more on the spill register
      spill_in_stall(0, 64'd1 << 24, 64'h123456, (64'd1 << 24) + 1, 1);
      spill_in_stall(1, (64'd1 << 24) + 1, 64'hFFFFFF, 64'd1 << 24, 0);
      spill_in_stall(2, (64'd1 << 25) - 1, 64'h000001, 64'd1 << 24, 0);
      spill_in_stall(3, 64'd1 << 40, 64'h800000, 64'd1 << 41, 0);
      model.check_complete("overruns on the spill register");
      reg_expect(REG_GAPS, model.events[TYPE_GAP], "GAPS");
    endtask

    // Events of a channel since mark must cover first to last exactly once, in order, with the
    // numbers never sent in gaps and last either delivered good or inside the final gap
    function bit covered_once(int channel, int mark, u64 first, u64 last, u64 sent [$]);
      u64 next;
      next = first;
      for (int i = mark; i < model.channels[channel].log.size(); i++) begin
        fh_logged entry;
        entry = model.channels[channel].log[i];
        if (entry.seq != next || entry.bad) begin
          return 0;
        end
        if (entry.kind != TYPE_GAP) begin
          bit found;
          found = 0;
          foreach (sent[k]) begin
            if (sent[k] == entry.seq) begin
              found = 1;
            end
          end
          if (!found) begin
            return 0;
          end
        end
        next = entry.seq + entry.count;
      end
      return next == last + 1;
    endfunction

    // Many channels overrun during one long output stall and get no later packet. Each gap must
    // still come once the stall ends, stamped when it is issued.
    task overruns_in_stall(int first, int count, int stall);
      u64 base [64];
      u64 target [64];
      int mark [64];
      u64 stall_from;
      u64 stall_end;
      bit [31:0] overruns_before;
      bit [31:0] overruns_after;
      bit [31:0] duplicates_before;
      bit [31:0] duplicates_after;
      int missing;
      $display("case: %0d channels overrun during an output stall of %0d cycles", count, stall);
      for (int c = first; c < first + count; c++) begin
        program_feed(0, c);
        program_feed(1, c);
      end

      // Synchronize every channel with a lone first packet
      for (int c = first; c < first + count; c++) begin
        base[c] = next_seq[c];
        void'(send_copy(c % 2, c, base[c], 20, 0, 0, 0));
      end
      wait_sent();
      drain(300, "channels synchronized for the stall");
      reg_read(REG_OVERRUNS, overruns_before);
      reg_read(REG_DUPLICATES, duplicates_before);

      // Fill the release reader and the stream-4 event register
      ready_low = 1;
      stall_from = cycle;
      for (int c = 12; c < 14; c++) begin
        void'(send_copy(0, c, next_seq[c], 400, 0, 0, 0));
        wait_sent();
        wait_core(100);
      end

      // Overrun each channel once, 32 to 61 past next expected
      for (int c = first; c < first + count; c++) begin
        mark[c] = log_mark(c);
        target[c] = base[c] + 1 + 32 + u64'((7 * c) % 30);
        void'(send_copy((c + 1) % 2, c, target[c], 20, 0, 0, 2 * (c - first)));
      end
      wait_sent();
      if (cycle - stall_from < u64'(stall)) begin
        wait_core(stall - int'(cycle - stall_from));
      end
      ready_low = 0;
      stall_end = cycle;
      $display("stall: output held from cycle %0d to %0d", stall_from, stall_end);
      drain(3000, "overruns after a stall");

      // Every skipped number comes in a gap, once and in order, stamped after the stall
      missing = 0;
      for (int c = first; c < first + count; c++) begin
        u64 sent [$];
        sent.push_back(target[c]);
        if (!covered_once(c, mark[c], base[c] + 1, target[c], sent)) begin
          missing++;
          fail($sformatf("channel %0d events after the stall:%s, expected G%0d+%0d P%0d", c,
                         channel_log(c, mark[c]), base[c] + 1, target[c] - base[c] - 1, target[c]));
        end
        foreach (model.channels[c].gaps[g]) begin
          if (model.channels[c].gaps[g].first == base[c] + 1
              && model.channels[c].gaps[g].stamp <= TIME_BASE + stall_end) begin
            fail($sformatf("channel %0d: gap stamped at count %0d, inside the stall that ended at count %0d", c,
                           model.channels[c].gaps[g].stamp, TIME_BASE + stall_end));
          end
        end
        next_seq[c] = target[c] + 1;
      end
      $display("check: %0d of %0d channels reported every skipped number after the stall", count - missing, count);
      expect_log(12, $sformatf(" P%0d", next_seq[12]));
      expect_log(13, $sformatf(" P%0d", next_seq[13]));
      next_seq[12]++;
      next_seq[13]++;
      reg_read(REG_OVERRUNS, overruns_after);
      reg_read(REG_DUPLICATES, duplicates_after);
      if (overruns_after - overruns_before != count || duplicates_after != duplicates_before) begin
        fail($sformatf("overruns in a stall: OVERRUNS rose by %0d and DUPLICATES by %0d, expected %0d and 0",
                       overruns_after - overruns_before, duplicates_after - duplicates_before, count));
      end
      reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after the stall");
    endtask

    // Next expected well above a channel's own, with chosen bits 43:24 and 23:0
    function u64 far_window(int channel, u64 middle, u64 low);
      return (((next_seq[channel] >> 44) + 2) << 44) | (middle << 24) | low;
    endfunction

    // Move a synchronized channel's next expected to ne by an overrun that is issued at once
    task move_window(int channel, u64 ne);
      u64 seq;
      int mark;
      seq = next_seq[channel];
      mark = log_mark(channel);
      void'(send_copy(0, channel, ne - 1, 20, 0, 0, 0));
      wait_sent();
      drain(40, "window moved");
      expect_log(channel, $sformatf(" G%0d+%0d P%0d", seq, ne - 1 - seq, ne - 1), mark);
      next_seq[channel] = ne;
    endtask

    // An owed gap must have been issued after the stall
    function void expect_owed_stamp(int channel, u64 first, u64 stall_end);
      foreach (model.channels[channel].gaps[g]) begin
        if (model.channels[channel].gaps[g].first == first
            && model.channels[channel].gaps[g].stamp <= TIME_BASE + stall_end) begin
          fail($sformatf("channel %0d: gap from %0d stamped at count %0d, inside the stall that ended at count %0d",
                         channel, first, model.channels[channel].gaps[g].stamp, TIME_BASE + stall_end));
        end
      end
    endfunction

    // Overruns meet on the spill register during an output stall. The first one of 2^24 or more
    // owes its gap there, overruns below 2^24 on other channels owe theirs in the deadline field
    // (one of them with bits 23:0 of its sequence number below those of next expected), and a
    // second one of 2^24 or more on another channel is freed with its window left as it was.
    // With sweep set, one more channel is sent offsets 2^k and 2^k + 2^24 - 1 for k from 24 to
    // 40, which all differ from next expected in one bit of 63:24 and must all be freed.
    task spill_in_stall(int round, u64 spill_offset, u64 spill_low, u64 freed_offset, bit sweep);
      localparam u64 FIELD = 64'd1 << 24;
      u64 owe_offset [4];
      u64 owe_low [4];
      u64 owe_middle [4];
      int channel [10];
      int mark [10];
      u64 ne [10];
      u64 sweep_seq [$];
      u64 sweep_top;
      u64 stall_from;
      u64 stall_end;
      int expected_overruns;
      bit [31:0] overruns_before;
      bit [31:0] overruns_after;
      bit [31:0] duplicates_before;
      bit [31:0] duplicates_after;
      $display("case: spill register round %0d, overrun of %0d owed, a second one of %0d freed%s", round,
               spill_offset, freed_offset, sweep ? string'(", offsets 2^24 to 2^40 freed") : string'(""));

      // Roles: 0 to 2 fillers, 3 spill, 4 to 7 deadline field, 8 freed, 9 sweep
      for (int i = 0; i < 10; i++) begin
        channel[i] = 16 + (6 * round + i) % 24;
      end
      owe_offset = '{FIELD - 1, FIELD - 1, 64'd40, (FIELD >> 1) + 77};
      owe_low = '{64'hABCDEF, 64'h0, 64'hFFFFF0, 64'hC00000};
      owe_middle = '{64'h5, 64'h0, 64'hFFFF, 64'hA5A5};

      // Place every window where its offsets are wanted
      move_window(channel[3], far_window(channel[3], 0, spill_low));
      for (int i = 0; i < 4; i++) begin
        move_window(channel[4 + i], far_window(channel[4 + i], owe_middle[i], owe_low[i]));
      end
      move_window(channel[8], far_window(channel[8], 3, 64'h000100));
      if (sweep) begin
        move_window(channel[9], far_window(channel[9], 0, 64'h00F00D));
      end
      for (int i = 0; i < 10; i++) begin
        ne[i] = next_seq[channel[i]];
        mark[i] = log_mark(channel[i]);
      end
      reg_read(REG_OVERRUNS, overruns_before);
      reg_read(REG_DUPLICATES, duplicates_before);

      // Fill the stream-4 event register with the gaps of short overruns
      ready_low = 1;
      stall_from = cycle;
      for (int i = 0; i < 3; i++) begin
        void'(send_copy(0, channel[i], ne[i] + 40, 400, 0, 0, 0));
        wait_sent();
        wait_core(100);
      end
      expected_overruns = 3;

      // Take the spill register
      void'(send_copy(1, channel[3], ne[3] + spill_offset, 20, 0, 0, 0));
      wait_sent();
      wait_core(50);
      expected_overruns++;

      // Owe in the deadline field, free a second spill, and sweep the high bits
      for (int i = 0; i < 4; i++) begin
        void'(send_copy(1, channel[4 + i], ne[4 + i] + owe_offset[i], 20, 0, 0, 3 * i));
      end
      void'(send_copy(1, channel[8], ne[8] + freed_offset, 20, 0, 0, 0));
      expected_overruns += 5;
      sweep_top = ne[9];
      if (sweep) begin
        for (int k = 24; k <= 40; k++) begin
          if (k > 24) begin
            sweep_seq.push_back(ne[9] + (64'd1 << k));
          end
          sweep_seq.push_back(ne[9] + (64'd1 << k) + FIELD - 1);
        end
        foreach (sweep_seq[i]) begin
          void'(send_copy(0, channel[9], sweep_seq[i], 20, 0, 0, 0));
          sweep_top = (sweep_seq[i] > sweep_top) ? sweep_seq[i] : sweep_top;
        end
        expected_overruns += sweep_seq.size();
      end
      wait_sent();
      if (cycle - stall_from < 2500) begin
        wait_core(2500 - int'(cycle - stall_from));
      end
      ready_low = 0;
      stall_end = cycle;
      $display("stall: output held from cycle %0d to %0d", stall_from, stall_end);
      drain(300, "overruns on the spill register");

      // Owed gaps, exact and issued after the stall
      for (int i = 0; i < 3; i++) begin
        expect_log(channel[i], $sformatf(" G%0d+40 P%0d", ne[i], ne[i] + 40), mark[i]);
        next_seq[channel[i]] = ne[i] + 41;
      end
      expect_log(channel[3], $sformatf(" G%0d+%0d P%0d", ne[3], spill_offset, ne[3] + spill_offset), mark[3]);
      expect_owed_stamp(channel[3], ne[3], stall_end);
      next_seq[channel[3]] = ne[3] + spill_offset + 1;
      for (int i = 0; i < 4; i++) begin
        expect_log(channel[4 + i], $sformatf(" G%0d+%0d P%0d", ne[4 + i], owe_offset[i], ne[4 + i] + owe_offset[i]),
                   mark[4 + i]);
        expect_owed_stamp(channel[4 + i], ne[4 + i], stall_end);
        next_seq[channel[4 + i]] = ne[4 + i] + owe_offset[i] + 1;
      end

      // Freed overruns show nothing while no later packet of their channel comes
      expect_log(channel[8], "", mark[8]);
      if (sweep) begin
        expect_log(channel[9], "", mark[9]);
      end
      reg_read(REG_OVERRUNS, overruns_after);
      reg_read(REG_DUPLICATES, duplicates_after);
      $display("check: OVERRUNS rose by %0d over %0d overruns in the stall", overruns_after - overruns_before,
               expected_overruns);
      if (overruns_after - overruns_before != expected_overruns || duplicates_after != duplicates_before) begin
        fail($sformatf("spill register round %0d: OVERRUNS rose by %0d and DUPLICATES by %0d, expected %0d and 0",
                       round, overruns_after - overruns_before, duplicates_after - duplicates_before,
                       expected_overruns));
      end
      reg_expect(REG_GAPS, model.events[TYPE_GAP], "GAPS after the spill stall");
      reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after the spill stall");

      // A later overrun of a freed channel reports its numbers from the unchanged window. In odd
      // rounds a later packet parks 5 above that window instead, and the timer reports the hole.
      mark[8] = log_mark(channel[8]);
      if (round % 2 == 0) begin
        void'(send_copy(0, channel[8], ne[8] + freed_offset + 1, 20, 0, 0, 0));
      end else begin
        void'(send_copy(0, channel[8], ne[8] + 5, 20, 0, 0, 0));
      end
      if (sweep) begin
        mark[9] = log_mark(channel[9]);
        void'(send_copy(1, channel[9], sweep_top + 1, 20, 0, 0, 0));
      end
      wait_sent();
      drain(model.gap_timeout + 300, "later packets of freed channels");
      if (round % 2 == 0) begin
        expect_log(channel[8], $sformatf(" G%0d+%0d P%0d", ne[8], freed_offset + 1, ne[8] + freed_offset + 1),
                   mark[8]);
        next_seq[channel[8]] = ne[8] + freed_offset + 2;
      end else begin
        expect_log(channel[8], $sformatf(" G%0d+5 P%0d", ne[8], ne[8] + 5), mark[8]);
        next_seq[channel[8]] = ne[8] + 6;
      end
      if (sweep) begin
        expect_log(channel[9], $sformatf(" G%0d+%0d P%0d", ne[9], sweep_top + 1 - ne[9], sweep_top + 1), mark[9]);
        next_seq[channel[9]] = sweep_top + 2;
      end
    endtask

    task test_buffer_full();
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

    // Releases held back by an output stall leave in round-robin order from the last one released.
    // The first packet of an unsynchronized channel parks and is released, so each channel here has
    // exactly one release. The first two channels go first and their packets, longer than the queue
    // ahead of the output, fill the release reader and the stream-4 event register, so no other
    // release is picked before the stall ends. The rest follow in the order given.
    task release_round_robin(int order [$]);
      int by_edge [$];
      fh_packet released [$];
      string expected;
      string seen;

      foreach (order[i]) begin
        program_feed(0, order[i]);
      end

      // Fill the reader and the event register
      ready_low = 1;
      for (int i = 0; i < 2; i++) begin
        void'(send_copy(0, order[i], next_seq[order[i]], 400, 0, 0, 0));
        wait_sent();
        wait_core(100);
      end

      // Make the other channels ready behind them
      for (int i = 2; i < order.size(); i++) begin
        void'(send_copy(0, order[i], next_seq[order[i]], 20, 0, 0, 0));
      end
      wait_sent();
      wait_core(200);
      ready_low = 0;
      drain(500, "releases after a stall");

      // Sort the channels by the edge of their release's first beat
      expected = "";
      foreach (order[i]) begin
        released.push_back(model.find(order[i], next_seq[order[i]]));
        if (released[i].delivered_epoch != model.epoch || released[i].event_type != TYPE_RELEASE) begin
          fail($sformatf("channel %0d packet %0d was not released", order[i], next_seq[order[i]]));
          return;
        end
        expected = {expected, $sformatf(" %0d", order[i])};
        by_edge.push_back(i);
        for (int k = i; k > 0 && released[by_edge[k]].event_edge < released[by_edge[k - 1]].event_edge; k--) begin
          by_edge[k] = by_edge[k - 1];
          by_edge[k - 1] = i;
        end
        next_seq[order[i]]++;
      end
      seen = "";
      foreach (by_edge[i]) begin
        seen = {seen, $sformatf(" %0d", order[by_edge[i]])};
      end
      if (seen != expected) begin
        fail($sformatf("releases after a stall left in channel order%s, expected%s", seen, expected));
      end else begin
        $display("check: releases after a stall in channel order%s", seen);
      end
    endtask

    // A release of channel other holds the reader, a gap of channel filler fills the stream-4 event
    // register, and an overrun of channel owes its gap behind them. The stall ends one cycle later
    // in each trial, so the register frees in either phase of the slot alternation, and a release
    // of channel that is picked just before the register frees must still wait for the gap. The
    // gap's stamp less the stall end shows the phase: where it is one cycle longer, the register
    // freed in a header slot right after a step pick.
    task release_at_owed_gap(int other, int filler, int channel, int trials);
      int phase [$];
      int lowest;
      int highest;
      int hits;
      sync_channel(other, next_seq[other]);
      sync_channel(filler, next_seq[filler]);
      sync_channel(channel, next_seq[channel]);
      for (int c = 0; c < 3; c++) begin
        next_seq[(c == 0) ? other : (c == 1) ? filler : channel]++;
      end
      for (int t = 0; t < trials; t++) begin
        u64 seq;
        u64 stall_from;
        u64 stall_end;
        int mark [3];
        mark[0] = log_mark(other);
        mark[1] = log_mark(filler);
        mark[2] = log_mark(channel);
        $display("case: owed gap of channel %0d against its release, stall end %0d", channel, t);

        // Park the release, fill its hole with a cut-through, and hold the release at the output
        seq = next_seq[other];
        void'(send_copy(0, other, seq + 1, 400, 0, 0, 0));
        wait_sent();
        void'(send_copy(0, other, seq, 20, 0, 0, 0));
        wait_event_start(other, TYPE_RELEASE);
        ready_low = 1;
        stall_from = cycle;

        // Gap of the filler issued at once, then the overrun that must owe its gap
        void'(send_copy(0, filler, next_seq[filler] + 40, 20, 0, 0, 0));
        wait_sent();
        wait_core(60);
        void'(send_copy(0, channel, next_seq[channel] + 40, 20, 0, 0, 0));
        wait_sent();
        wait_core(int'(stall_from + 600 + t - cycle));
        ready_low = 0;
        stall_end = cycle;
        drain(300, "owed gap against a release");
        expect_log(other, $sformatf(" P%0d P%0d", seq, seq + 1), mark[0]);
        expect_log(filler, $sformatf(" G%0d+40 P%0d", next_seq[filler], next_seq[filler] + 40), mark[1]);
        expect_log(channel, $sformatf(" G%0d+40 P%0d", next_seq[channel], next_seq[channel] + 40), mark[2]);
        foreach (model.channels[channel].gaps[g]) begin
          if (model.channels[channel].gaps[g].first == next_seq[channel]) begin
            phase.push_back(int'(model.channels[channel].gaps[g].stamp - (TIME_BASE + stall_end)));
          end
        end
        next_seq[other] = seq + 2;
        next_seq[filler] += 41;
        next_seq[channel] += 41;
      end

      // Both phases must have come up, and the gap must have been owed through the stall
      lowest = 1 << 30;
      highest = -(1 << 30);
      foreach (phase[i]) begin
        lowest = (phase[i] < lowest) ? phase[i] : lowest;
        highest = (phase[i] > highest) ? phase[i] : highest;
      end
      hits = 0;
      foreach (phase[i]) begin
        if (phase[i] == highest) begin
          hits++;
        end
      end
      $display("cover: owed gap issued %0d to %0d cycles after the stall end, %0d of %0d trials in the late phase",
               lowest, highest, hits, phase.size());
      if (phase.size() != trials || lowest <= 0 || highest != lowest + 1 || hits == 0 || hits == trials) begin
        fail($sformatf("owed gap against a release: the register did not free in both slot phases (%0d trials, %0d to %0d cycles)",
                       phase.size(), lowest, highest));
      end
    endtask

    // A cut-through decided while another lane's stalled event holds the output backs up into its
    // lane. The frame is closed only once the staging holds 8 payload beats of 16 bytes, which reach
    // into receive beat (header + 127) / 8, and the 16 FIFO entries behind them are written, the last
    // one closing the frame. Every byte up to the end of those entries must come out.
    task staging_in_stall(int lane);
      fh_frame frame;
      u64 seq;
      u64 other_seq;
      int tested;
      int other;
      int header;
      int least;
      int mark;
      int guard;
      int bytes;
      tested = 12 + lane;
      other = 12 + (lane + 1) % 4;
      seq = next_seq[tested];
      other_seq = next_seq[other];
      header = (lane % 2 == 1) ? 46 : 42;
      least = 8 * ((header + 8 * 16 - 1) / 8 + 1 + 16) - header;
      $display("case: lane %0d cut-through behind lane %0d's stalled event, %0d-byte header", lane,
               feed_lane(0, other), header);
      sync_channel(tested, seq);
      sync_channel(other, other_seq);
      seq++;
      other_seq++;
      mark = log_mark(tested);

      // Stall the output in the other lane's cut-through
      void'(send_copy(0, other, other_seq, 1000, 0, 0, 0));
      wait_event_start(other, TYPE_CUT);
      wait_core(10);
      ready_low = 1;
      wait_core(20);

      // Send the tested frame and hold the stall past its end
      directed_vlan = lane % 2;
      frame = send_copy(0, tested, seq, 400, 0, 0, 0);
      directed_vlan = -1;
      while (!frame.done) begin
        wait_core(8);
      end
      wait_core(100);
      ready_low = 0;
      guard = 0;
      while (log_mark(tested) == mark && guard < 2000) begin
        wait_core(4);
        guard++;
      end
      bytes = model.streams[lane].bytes;
      $display("stall: lane %0d frame closed after %0d of 400 payload bytes, at least %0d expected", lane, bytes,
               least);
      if (guard >= 2000 || !model.channels[tested].log[mark].bad || bytes < least) begin
        fail($sformatf("lane %0d: stalled cut-through closed after %0d payload bytes, expected at least %0d", lane,
                       bytes, least));
      end

      // Fill both numbers from feed B
      void'(send_copy(1, tested, seq, 400, 0, 0, 0));
      void'(send_copy(1, other, other_seq, 1000, 0, 0, 0));
      wait_sent();
      drain(500, "cut-through behind a stalled event");
      expect_log(tested, $sformatf(" P%0d! P%0d", seq, seq), mark);
      next_seq[tested] = seq + 1;
      next_seq[other] = other_seq + 1;
    endtask

    // Headers held in one lane behind a stalled cut-through, sent on feed A alone, so a lost or mixed
    // header has no other copy to stand in for it. The stall holds the first cut-through's commit, and
    // the second header waits in the lane while the frames behind it arrive. With a third frame of 8
    // beats, its header takes the lane's second place and the fourth frame waits in the crossing FIFO.
    // With a third frame of 7 beats, which ends inside its feed header, the parser stops on its beat 6
    // and the good copy of the same number follows it. The fifth frame comes alone, well after.
    task held_headers(int channel, bit short_third, int release_ns, int vlan);
      localparam int FRAMES = 5;
      fh_frame frame [FRAMES];
      fh_seen_event seen [$];
      u64 frame_seq [FRAMES];
      int frame_length [FRAMES];
      bit [31:0] count_start [10];
      bit [31:0] count_end [10];
      bit [31:0] expected [10];
      string names [10];
      int lane;
      int mark;
      int latency [FRAMES];
      int alone;
      int held_wait;
      int second_margin;
      u64 seq;

      lane = feed_lane(0, channel);
      seq = next_seq[channel];
      $display("case: headers held in lane %0d behind a stalled cut-through, %0s third frame, tag %0d, stall end %0d ns",
               lane, short_third ? "7-beat" : "8-beat", vlan, release_ns);
      sync_channel(channel, seq);
      mark = log_mark(channel);

      // Give every frame its own count and length
      for (int i = 0; i < FRAMES; i++) begin
        frame_seq[i] = seq + 1 + i;
        if (short_third && i >= 3) begin
          frame_seq[i] = seq + i;
        end
        frame_length[i] = (short_third && i == 3) ? frame_length[2] : 16 + (i % 3);
        void'(model.packet(channel, frame_seq[i], frame_length[i], 100 + 17 * i + int'(seq % 50)));
      end

      // Read the counters before the frames
      names = '{"HEADERS", "PARSE_DISCARDS", "RX_DROPPED", "RX_TRUNCATED", "CUT_THROUGH", "PARKED", "RELEASED",
                "DUPLICATES", "BAD_ENDS", "GAPS"};
      read_held_counters(lane, count_start);

      // Stall the output, then send four frames back to back and a fifth after a pause
      start_recording();
      ready_low = 1;
      directed_vlan = vlan;
      for (int i = 0; i < 4; i++) begin
        frame[i] = send_copy(0, channel, frame_seq[i], frame_length[i], 0, (short_third && i == 2) ? 56 : 0, 0);
      end
      frame[4] = send_copy(0, channel, frame_seq[4], frame_length[4], 0, 0, 70);
      directed_vlan = -1;
      while (frame[0].t_first == 0.0) begin
        wait_core(1);
      end
      while ($realtime < frame[0].t_first + release_ns) begin
        wait_core(1);
      end
      ready_low = 0;
      wait_sent();
      drain(200, "headers held in a lane");
      record_on = 0;

      // Every header comes out once, in order, with its own fields
      if (short_third) begin
        expect_log(channel, $sformatf(" P%0d P%0d P%0d! P%0d P%0d", seq + 1, seq + 2, seq + 3, seq + 3, seq + 4), mark);
      end else begin
        expect_log(channel, $sformatf(" P%0d P%0d P%0d P%0d P%0d", seq + 1, seq + 2, seq + 3, seq + 4, seq + 5), mark);
      end
      foreach (seen_events[i]) begin
        if (seen_events[i].channel == channel) begin
          seen.push_back(seen_events[i]);
        end
      end
      if (seen.size() != FRAMES) begin
        fail($sformatf("lane %0d: %0d events of channel %0d for %0d frames", lane, seen.size(), channel, FRAMES));
        next_seq[channel] = frame_seq[FRAMES - 1] + 1;
        return;
      end
      for (int i = 0; i < FRAMES; i++) begin
        fh_packet target;
        target = model.find(channel, frame_seq[i]);
        if (seen[i].tid != lane || seen[i].kind != TYPE_CUT || seen[i].seq != frame_seq[i]
            || seen[i].count != target.count || seen[i].length != frame_length[i] || seen[i].bad != !frame[i].good) begin
          fail($sformatf("lane %0d frame %0d: event tid %0d type %0d seq %0d count %0d length %0d bad %0d, sent seq %0d count %0d length %0d bad %0d",
                         lane, i, seen[i].tid, seen[i].kind, seen[i].seq, seen[i].count, seen[i].length, seen[i].bad,
                         frame_seq[i], target.count, frame_length[i], !frame[i].good));
        end
        latency[i] = int'(longint'(seen[i].stamp) - longint'(frame[i].first_in));
      end

      // Stamps: the first three frames and the last reach a parser that reads on, so each is stamped as
      // long after its first beat came in as the first one. The frame behind the held headers waits in
      // the FIFO, and no frame's first beat leaves before every beat of the frame ahead has left.
      foreach (latency[i]) begin
        if ((i <= 2 || i == 4) && (latency[i] < latency[0] - 2 || latency[i] > latency[0] + 2)) begin
          fail($sformatf("lane %0d frame %0d: stamp %0d cycles after its first beat came in, the first frame's %0d",
                         lane, i, latency[i], latency[0]));
        end
        if (i > 0 && longint'(seen[i].stamp - seen[i - 1].stamp) < frame[i - 1].beats()) begin
          fail($sformatf("lane %0d frame %0d: stamp %0d only %0d cycles after the stamp of the %0d-beat frame ahead",
                         lane, i, seen[i].stamp, longint'(seen[i].stamp - seen[i - 1].stamp), frame[i - 1].beats()));
        end
      end

      // Waits beyond the lone fifth frame: the second header's, and the third's behind the second
      alone = int'(seen[4].start - seen[4].stamp);
      held_wait = int'(seen[1].start - seen[1].stamp) - alone;
      second_margin = int'(longint'(seen[1].start) - longint'(seen[2].stamp) - alone);
      $display("check: lane %0d stamps %0d %0d %0d %0d %0d cycles after the first beats, second header waited %0d cycles, the third %0d cycles behind it",
               lane, latency[0], latency[1], latency[2], latency[3], latency[4], held_wait, second_margin);
      if (second_margin <= 0) begin
        fail($sformatf("lane %0d: the third header was not ready while the second waited", lane));
      end

      // Counters move by the frames sent
      read_held_counters(lane, count_end);
      expected = '{FRAMES, 0, 0, 0, FRAMES, 0, 0, 0, short_third, 0};
      foreach (names[i]) begin
        if (count_end[i] - count_start[i] != expected[i]) begin
          fail($sformatf("lane %0d held headers: %s went from %0d to %0d, expected +%0d", lane, names[i], count_start[i],
                         count_end[i], expected[i]));
        end
      end
      next_seq[channel] = frame_seq[FRAMES - 1] + 1;
    endtask

    task read_held_counters(int lane, output bit [31:0] values [10]);
      reg_read(lane_reg(lane, LANE_HEADERS), values[0]);
      reg_read(lane_reg(lane, LANE_PARSE_DISCARDS), values[1]);
      reg_read(lane_reg(lane, LANE_RX_DROPPED), values[2]);
      reg_read(lane_reg(lane, LANE_RX_TRUNCATED), values[3]);
      reg_read(REG_CUT_THROUGH, values[4]);
      reg_read(REG_PARKED, values[5]);
      reg_read(REG_RELEASED, values[6]);
      reg_read(REG_DUPLICATES, values[7]);
      reg_read(REG_BAD_ENDS, values[8]);
      reg_read(REG_GAPS, values[9]);
    endtask

    task test_stalls();
      bit [31:0] truncated;
      bit [31:0] dropped;
      bit [31:0] total_truncated;
      program_channels(16);
      set_timeout(3000);

      // Headers held in a lane, on every lane, before frames may be closed early
      for (int lane = 0; lane < 4; lane++) begin
        held_headers(8 + lane, 0, 76, lane % 2);
        held_headers(8 + lane, 0, 88, 1 - lane % 2);
        held_headers(8 + lane, 1, 80, 1 - lane % 2);
        held_headers(8 + lane, 1, 90, lane % 2);
      end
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

      // Owed gap against a release picked as the stream-4 event register frees
      release_at_owed_gap(6, 7, 8, 8);

      // Releases held back by a stall, two channels and then ten with a wrap of the turn
      release_round_robin('{20, 21, 36, 37});
      release_round_robin('{22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 16, 17});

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

      // Close frames early again and again on lane 0, so RX_TRUNCATED counts past 2^9.
      // Every copy is of the same packet, because a bad end keeps next expected there.
      begin
        bit [31:0] count_before;
        bit [31:0] count_after;
        fh_frame frame;
        u64 seq;
        int mark;
        int closed;
        int guard;
        int c;
        c = 4;
        seq = next_seq[c];
        sync_channel(c, seq);
        seq++;
        reg_read(lane_reg(0, LANE_RX_TRUNCATED), count_before);
        mark = log_mark(c);
        for (int i = 0; i < TRUNCATION_ROUNDS; i++) begin
          ready_low = 1;
          frame = send_copy(0, c, seq, 400, 0, 0, 0);
          while (!frame.done) begin
            wait_core(8);
          end
          ready_low = 0;
          guard = 0;
          while (log_mark(c) < mark + i + 1 && guard < 2000) begin
            wait_core(4);
            guard++;
          end
          if (guard >= 2000) begin
            fail($sformatf("stall round %0d: the frame stalled on channel %0d never closed", i, c));
            break;
          end
          if (i < 2) begin
            $display("stall: frame closed after %0d of 400 payload bytes", model.streams[0].bytes);
          end
        end
        void'(send_copy(0, c, seq, 400, 0, 0, 0));
        wait_sent();
        drain(500, "frames closed early");
        closed = 0;
        foreach (model.channels[c].log[i]) begin
          if (i >= mark && model.channels[c].log[i].bad) begin
            closed++;
          end
        end
        expect_log(c, $sformatf(" P%0d", seq), mark + closed);
        reg_read(lane_reg(0, LANE_RX_TRUNCATED), count_after);
        $display("stall: %0d frames closed early, RX_TRUNCATED %0d to %0d", closed, count_before, count_after);
        if (closed < TRUNCATION_ROUNDS || count_after != ((count_before + closed) & 32'hFFFF)) begin
          fail($sformatf("lane 0: %0d of %0d stalled frames closed early, RX_TRUNCATED went from %0d to %0d", closed,
                         TRUNCATION_ROUNDS, count_before, count_after));
        end
        next_seq[c] = seq + 1;
      end

      // Cut-through held in its lane behind another lane's stalled event
      for (int lane = 0; lane < 4; lane++) begin
        staging_in_stall(lane);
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

    task test_busy_copies();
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

    task test_long_frames();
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

      free_engine_wait(4);
      standby_engine_wait(5);
      model.check_complete("free engine");
      reg_expect(REG_FREE_CELLS, CELLS, "FREE_CELLS after the free engine trials");
    endtask

    // Cycles from a delivered packet's stamp to its header beat 0 at the pins
    function int stamp_to_output(int channel, u64 seq);
      fh_packet target;
      target = model.find(channel, seq);
      if (target == null || target.delivered_epoch != model.epoch) begin
        fail($sformatf("channel %0d packet %0d was not delivered", channel, seq));
        return 0;
      end
      return int'(target.event_edge - target.event_stamp);
    endfunction

    function void clear_standby_figures();
      standby_worst = 0;
      standby_count = 0;
    endfunction

    // Move a queued frame to its lane's reserved start
    function void reserve_start(fh_frame frame, int start_j);
      foreach (lane_queue[frame.lane][i]) begin
        if (lane_queue[frame.lane][i] == frame) begin
          lane_queue[frame.lane].delete(i);
          break;
        end
      end
      frame.start_j = start_j;
      lane_reserved[frame.lane] = frame;
    endfunction

    // Four lane requesters on the free engine at once. Every lane parks a maximum packet that ends
    // bad in the same rx cycle, so each needs 6 cells freed. Two copies of one packet follow on
    // lanes 3 and 0, a beat apart either way, with a probe behind each, and lanes 1 and 2 follow
    // with a first packet of an unsynchronized channel, which must park and so waits for the
    // engine, and is released at once. Each wait is the packet's stamp-to-output time over the
    // same packet's time alone.
    task free_engine_wait(int trials);
      localparam int PARK_LENGTH = 1472;
      int bad_channel [4];
      int fresh [2][$];
      int probe [2];
      int cut;
      int probe_alone [2];
      int park_alone [2];
      int worst;
      $display("case: free engine loaded by four lanes at once, %0d trials", trials);
      for (int c = 16; c < 40; c++) begin
        program_feed(0, c);
        program_feed(1, c);
      end
      for (int n = 0; n < 4; n++) begin
        bad_channel[n] = 16 + n;
      end
      cut = 20;
      probe[0] = 23;
      probe[1] = 24;
      for (int i = 0; i < 5; i++) begin
        fresh[0].push_back(21 + 4 * i);
        fresh[1].push_back(22 + 4 * i);
      end
      for (int n = 0; n < 4; n++) begin
        sync_channel(bad_channel[n], next_seq[bad_channel[n]]);
        next_seq[bad_channel[n]]++;
      end
      sync_channel(cut, next_seq[cut]);
      next_seq[cut]++;

      // Times alone
      for (int k = 0; k < 2; k++) begin
        sync_channel(probe[k], next_seq[probe[k]]);
        next_seq[probe[k]]++;
        void'(send_copy(0, probe[k], next_seq[probe[k]], 20, 0, 0, 0));
        wait_sent();
        drain(100, "probe alone");
        probe_alone[k] = stamp_to_output(probe[k], next_seq[probe[k]]);
        next_seq[probe[k]]++;
      end
      for (int k = 0; k < 2; k++) begin
        int c;
        c = fresh[k].pop_front();
        void'(send_copy(0, c, next_seq[c], 20, 0, 0, 0));
        wait_sent();
        drain(100, "first packet alone");
        park_alone[k] = stamp_to_output(c, next_seq[c]);
        next_seq[c]++;
      end
      $display("check: alone, cut-throughs leave %0d and %0d cycles after their stamps, first packets %0d and %0d",
               probe_alone[0], probe_alone[1], park_alone[0], park_alone[1]);

      worst = 0;
      for (int t = 0; t < trials; t++) begin
        int start_j;
        int end_j;
        int wait_cycles [4];
        int parked [2];
        int mark;
        fh_frame frame;
        fh_frame standby;
        mark = log_mark(cut);

        // Maximum parks ending bad in one rx cycle
        start_j = lane_j[0] + 40;
        for (int n = 0; n < 4; n++) begin
          frame = send_copy(0, bad_channel[n], next_seq[bad_channel[n]] + 1 + u64'(t), PARK_LENGTH, 1, 0, 0);
          frame.idle_after = 0;
          reserve_start(frame, start_j);
        end
        end_j = start_j + frame.beats();

        // Both copies of one packet, the one on lane 0 a beat before to two beats after lane 3's
        frame = send_copy(1, cut, next_seq[cut], 100, 0, 0, 0);
        frame.due_j = start_j + 1;
        frame.idle_after = 0;
        standby = send_copy(0, cut, next_seq[cut], 100, 0, 0, 0);
        standby.idle_after = 0;
        foreach (lane_queue[standby.lane][i]) begin
          if (lane_queue[standby.lane][i] == standby) begin
            lane_queue[standby.lane].delete(i);
            break;
          end
        end

        // Probes behind both copies, first packets behind the other lanes' parks
        for (int k = 0; k < 2; k++) begin
          frame = send_copy(0, probe[k], next_seq[probe[k]], 20, 0, 0, 0);
          frame.due_j = start_j + 2;
          parked[k] = fresh[k].pop_front();
          frame = send_copy(0, parked[k], next_seq[parked[k]], 20, 0, 0, 0);
          frame.due_j = start_j + 1;
        end
        while (lane_reserved[standby.lane] != null) begin
          wait_rx(1);
        end
        standby.start_j = end_j - 1 + t;
        lane_reserved[standby.lane] = standby;
        wait_sent();
        drain(200, "free engine trial");
        expect_log(cut, $sformatf(" P%0d", next_seq[cut]), mark);

        // Waits beyond the time alone
        for (int k = 0; k < 2; k++) begin
          wait_cycles[k] = stamp_to_output(probe[k], next_seq[probe[k]]) - probe_alone[k];
          wait_cycles[k + 2] = stamp_to_output(parked[k], next_seq[parked[k]]) - park_alone[k];
          next_seq[parked[k]]++;
          next_seq[probe[k]]++;
        end
        $display("check: trial %0d: headers wait %0d and %0d cycles on lanes 3 and 0 after the copies, %0d and %0d on lanes 1 and 2",
                 t, wait_cycles[0], wait_cycles[1], wait_cycles[2], wait_cycles[3]);
        foreach (wait_cycles[i]) begin
          worst = (wait_cycles[i] > worst) ? wait_cycles[i] : worst;
        end
        next_seq[cut]++;
      end
      $display("figure: worst header wait %0d cycles beyond the same header alone, limit 60", worst);
      if (worst > 60) begin
        fail($sformatf("free engine: a header waited %0d cycles, more than 60", worst));
      end
      if (worst <= 0) begin
        fail("free engine: no header waited for the engine");
      end
    endtask

    // A standby copy freed by its commit while lanes 1 and 2 free maximum packets. The output is
    // held from the cut-through's start until a chosen rx cycle around the parks' end, so the
    // standby has entered the window and the commit's request meets the lanes' requests. The
    // probe behind the cut-through waits for the commit, and its wait is compared with the same
    // trial whose parks ended long before.
    task standby_engine_wait(int offsets);
      localparam int PARK_LENGTH = 1472;
      int cut;
      int probe;
      int alone [$];
      int start_j;
      int end_j;
      int lead;
      int wait_cycles;
      int mark;
      bit [31:0] parked_before;
      bit [31:0] parked_after;
      fh_frame frame;
      cut = 20;
      probe = 24;
      clear_standby_figures();
      $display("case: standby copy freed at its commit while lanes 1 and 2 free maximum packets, %0d offsets", offsets);
      for (int loaded = 0; loaded < 2; loaded++) begin
        for (int o = 0; o < offsets; o++) begin
          reg_read(REG_PARKED, parked_before);
          mark = log_mark(cut);

          // Parks ending bad on lanes 1 and 2, at the stall's end or long before it
          start_j = lane_j[0] + 40;
          lead = loaded ? 0 : 300;
          for (int n = 1; n < 3; n++) begin
            frame = send_copy(0, 16 + n, next_seq[16 + n] + 10 + u64'(o + offsets * loaded), PARK_LENGTH, 1, 0, 0);
            frame.idle_after = 0;
            reserve_start(frame, start_j);
          end
          end_j = start_j + frame.beats();

          // Cut-through on lane 0 with the probe behind it, the other copy on lane 3 a beat later
          frame = send_copy(0, cut, next_seq[cut], 20, 0, 0, 0);
          reserve_start(frame, end_j + lead - 40);
          frame.idle_after = 0;
          frame = send_copy(1, cut, next_seq[cut], 20, 0, 0, 0);
          reserve_start(frame, end_j + lead - 39);
          frame = send_copy(0, probe, next_seq[probe], 20, 0, 0, 0);
          frame.due_j = end_j + lead - 39;
          ready_low = 1;
          while (lane_j[0] < end_j + lead + 2 * o) begin
            wait_rx(1);
          end
          ready_low = 0;
          wait_sent();
          drain(200, "standby at a commit");
          expect_log(cut, $sformatf(" P%0d", next_seq[cut]), mark);
          reg_read(REG_PARKED, parked_after);
          if (parked_after - parked_before == 1) begin
            standby_count = standby_count + 1;
          end
          wait_cycles = stamp_to_output(probe, next_seq[probe]);
          if (!loaded) begin
            alone.push_back(wait_cycles);
          end else begin
            wait_cycles -= alone[o];
            standby_worst = (wait_cycles > standby_worst) ? wait_cycles : standby_worst;
            $display("check: stall end %0d beats after the parks: the probe behind the commit waits %0d cycles more",
                     2 * o, wait_cycles);
          end
          next_seq[cut]++;
          next_seq[probe]++;
        end
      end
      $display("%s", $sformatf("figure: worst wait behind a standby copy's commit %0d cycles, limit 60", standby_worst));
      $display("%s", $sformatf("cover: %0d of %0d trials had the standby copy in the window at the commit",
                               standby_count, 2 * offsets));
      if (standby_worst > 60) begin
        fail($sformatf("standby at a commit: a header waited %0d cycles, more than 60", standby_worst));
      end
      if (standby_count != 2 * offsets) begin
        fail($sformatf("standby at a commit: only %0d of %0d trials had the standby in the window", standby_count,
                       2 * offsets));
      end
    endtask

    // -------------------------------------------------------------------------
    // Registers

    // Frames of every kind that the lane must not carry
    task send_discards(int channel);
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

    // Tagged frames whose TPID is one bit away from 0x8100, and one with the 802.1ad TPID
    task send_tpid_discards(int channel);
      int lane;
      lane = feed_lane(0, channel);
      for (int flip = 0; flip <= 16; flip++) begin
        fh_frame frame;
        bit [15:0] tpid;
        tpid = (flip < 16) ? 16'h8100 ^ (16'd1 << flip) : 16'h88A8;
        frame = build_frame(lane, 0, channel, channel, 64'hBEEF_0000 + flip, 24, 3, 1, FRAME_TPID, 0);
        frame.bytes[12] = tpid[15:8];
        frame.bytes[13] = tpid[7:0];
        frame.idle_after = 3;
        queue_frame(frame, lane_j[0]);
      end
    endtask

    // Read back every match-table entry of a lane, all ones and then cleared one entry at a time.
    // The cleared entry is read with pwdata all ones, then again, because a read must write nothing.
    // Before it is cleared, each entry holds a value of its own, written from the top entry down and
    // cleared in the same order, so a write that also reaches another entry shows on either side.
    task check_match_table(int lane);
      for (int entry = 0; entry < MATCH_ENTRIES_EXPECTED; entry++) begin
        reg_write(lane_reg(lane, 12'(8 * entry)), 32'hFFFF_FFFF);
        reg_write(lane_reg(lane, 12'(8 * entry + 4)), 32'hFFFF_FFFF);
      end
      for (int entry = 0; entry < MATCH_ENTRIES_EXPECTED; entry++) begin
        reg_expect(lane_reg(lane, 12'(8 * entry)), 32'hFFFF_FFFF, $sformatf("MATCH_GROUP[%0d] all ones", entry));
        reg_expect(lane_reg(lane, 12'(8 * entry + 4)), 32'h803F_FFFF, $sformatf("MATCH_CTRL[%0d] all ones", entry));
      end
      for (int entry = MATCH_ENTRIES_EXPECTED - 1; entry >= 0; entry--) begin
        reg_write(lane_reg(lane, 12'(8 * entry)), 32'h5A00_0000 | 32'(entry));
        reg_write(lane_reg(lane, 12'(8 * entry + 4)), {1'b1, 9'd0, 6'(entry), 16'hA500 | 16'(entry)});
      end
      for (int entry = MATCH_ENTRIES_EXPECTED - 1; entry >= 0; entry--) begin
        reg_expect(lane_reg(lane, 12'(8 * entry)), 32'h5A00_0000 | 32'(entry),
                   $sformatf("MATCH_GROUP[%0d] own value", entry));
        reg_expect(lane_reg(lane, 12'(8 * entry + 4)), {1'b1, 9'd0, 6'(entry), 16'hA500 | 16'(entry)},
                   $sformatf("MATCH_CTRL[%0d] own value", entry));
        reg_write(lane_reg(lane, 12'(8 * entry)), 0);
        reg_write(lane_reg(lane, 12'(8 * entry + 4)), 0);
        reg_expect(lane_reg(lane, 12'(8 * entry)), 0, $sformatf("MATCH_GROUP[%0d] cleared", entry), 32'hFFFF_FFFF);
        reg_expect(lane_reg(lane, 12'(8 * entry + 4)), 0, $sformatf("MATCH_CTRL[%0d] cleared", entry), 32'hFFFF_FFFF);
        reg_expect(lane_reg(lane, 12'(8 * entry + 4)), 0, $sformatf("MATCH_CTRL[%0d] after a read", entry));
      end
      $display("registers: match table of lane %0d read back", lane);
    endtask

    // Frame of a feed whose entry a test writes itself, on a given lane and channel
    function fh_frame entry_frame(int lane, int feed, int address, int channel, u64 seq, bit vlan);
      fh_packet target;
      fh_frame frame;
      target = model.packet(channel, seq, 24, 5);
      frame = build_frame(lane, feed, address, channel, seq, target.length, target.count, vlan, FRAME_GOOD, 0);
      frame.good = 1;
      frame.idle_after = 3;
      return frame;
    endfunction

    task wait_frame_done(fh_frame frame);
      while (!frame.done) begin
        wait_rx(1);
      end
    endtask

    // Lane 0's entry for feed A is rewritten while one of A's frames is parsed, once a round: to another
    // port with channel 50, or to channel 50 with the valid bit clear. Either entry may classify the frame,
    // so it comes out on channel 10 or not at all, and a second copy after the entry is restored fills it.
    // Channel 50 runs on lane 1 throughout, with numbers far below A's, and must come out whole.
    task entry_rewrite_race(int rounds);
      localparam int ENTRY = 5;
      localparam int ADDRESS = 30;
      bit [31:0] restore;
      bit [31:0] rewrite;
      u64 a_seq;
      u64 b_seq;
      bit feeding;
      string expected_a;
      string expected_b;
      restore = {1'b1, 9'd0, 6'd10, feed_port(0, ADDRESS)};
      reg_write(lane_reg(0, 12'(8 * ENTRY)), feed_group(0, ADDRESS));
      reg_write(lane_reg(0, 12'(8 * ENTRY + 4)), restore);
      reg_write(lane_reg(1, 12'(8 * ENTRY)), feed_group(1, 50));
      reg_write(lane_reg(1, 12'(8 * ENTRY + 4)), {1'b1, 9'd0, 6'd50, feed_port(1, 50)});
      a_seq = (64'd1 << 40) - 64'd3;
      b_seq = 64'd1000;
      expected_a = "";
      expected_b = "";
      feeding = 1;
      fork
        while (feeding) begin
          fh_frame frame;
          frame = entry_frame(1, 1, 50, 50, b_seq, b_seq[0]);
          queue_frame(frame, lane_j[0]);
          expected_b = {expected_b, $sformatf(" P%0d", b_seq)};
          b_seq++;
          wait_frame_done(frame);
          wait_rx(20 + rand_below(20));
        end
        begin
          for (int round = 0; round < rounds; round++) begin
            fh_frame frame;
            if (round % 2 == 0) begin
              rewrite = {1'b1, 9'd0, 6'd50, feed_port(0, ADDRESS) + 16'd1};
            end else begin
              rewrite = {1'b0, 9'd0, 6'd50, feed_port(0, ADDRESS)};
            end
            frame = entry_frame(0, 0, ADDRESS, 10, a_seq, round % 4 >= 2);

            // Start the frame 0 to 5 rx cycles after the write's APB edge. The rounds' phase against
            // apb_clk drifts, so the table update falls from after beat 6 to before the port compare.
            @(negedge pins.apb_clk);
            frame.start_j = lane_j[0] + round % RACE_SPAN;
            lane_reserved[0] = frame;
            reg_write(lane_reg(0, 12'(8 * ENTRY + 4)), rewrite);
            wait_frame_done(frame);
            wait_rx(10);
            reg_write(lane_reg(0, 12'(8 * ENTRY + 4)), restore);
            frame = entry_frame(0, 0, ADDRESS, 10, a_seq, 0);
            queue_frame(frame, lane_j[0]);
            wait_frame_done(frame);
            expected_a = {expected_a, $sformatf(" P%0d", a_seq)};
            a_seq++;
          end
          feeding = 0;
        end
      join
      wait_sent();
      drain(1000, "entry rewrites");
      expect_log(10, expected_a);
      expect_log(50, expected_b);
      reg_write(lane_reg(0, 12'(8 * ENTRY + 4)), 0);
      reg_write(lane_reg(1, 12'(8 * ENTRY + 4)), 0);
    endtask

    task test_apb();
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
      for (int n = 0; n < 4; n++) begin
        check_match_table(n);
      end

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
      send_tpid_discards(0);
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
      entry_rewrite_race(RACE_ROUNDS);

      // Accesses during a core reset are refused and write nothing
      fork
        pulse_core_reset(400.0);
        begin
          #(60.0);
          apb_access(0, REG_ID, 0);
          if (!apb_error || apb_data != 0 || apb_cycles > 8) begin
            fail($sformatf("read during core reset: pslverr %0d, data %h, %0d cycles", apb_error, apb_data,
                           apb_cycles));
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

    // -------------------------------------------------------------------------
    // Resets

    // Wait, at most limit rx cycles, until a lane is in the middle of a frame
    task wait_mid_frame(int lane, int beat, int limit);
      int guard;
      guard = 0;
      while (!(lane_current[lane] != null && lane_beat[lane] == beat) && guard < limit) begin
        @(negedge pins.rx_clk[lane]);
        #(0.2);
        guard++;
      end
    endtask

    // Read the receive-side counters while their reset is held
    task check_rx_counters_in_reset(int lane);
      #(40.0);
      reg_expect(lane_reg(lane, LANE_RX_FRAMES), 0, "RX_FRAMES in receive reset");
      reg_expect(lane_reg(lane, LANE_RX_DROPPED), 0, "RX_DROPPED in receive reset");
      reg_expect(lane_reg(lane, LANE_RX_TRUNCATED), 0, "RX_TRUNCATED in receive reset");
      $display("reset: receive counters of lane %0d read 0 in reset", lane);
    endtask

    // Frame on a lane whose beats from nested_beat on hold a whole good copy of a fresh packet.
    // Its own header is not IPv4, so only a writer that starts inside the frame can carry anything.
    function fh_frame nested_frame(int lane, int c, int nested_beat);
      fh_frame frame;
      fh_frame inner;
      fh_packet target;
      target = make_packet(c, 24);
      inner = copy_frame(feed_lane(0, c) == lane ? 0 : 1, target, 0, 0);
      frame = new();
      frame.lane = lane;
      frame.channel = c;
      frame.seq = target.seq;
      frame.carried = 0;
      frame.good = 0;
      frame.user = 0;
      frame.idle_after = inner.idle_after;
      for (int i = 0; i < 8 * nested_beat; i++) begin
        frame.bytes.push_back((i == 12) ? 8'h86 : (i == 13) ? 8'hDD : 8'(8'h5A ^ i));
      end
      foreach (inner.bytes[i]) begin
        frame.bytes.push_back(inner.bytes[i]);
      end
      ignored_channel.push_back(c);
      ignored_seq.push_back(target.seq);
      return frame;
    endfunction

    function bit packet_came_out(int channel, u64 seq);
      foreach (model.channels[channel].log[k]) begin
        if (model.channels[channel].log[k].kind != TYPE_GAP && model.channels[channel].log[k].seq == seq) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Fail on any event of a packet that was hidden in an ignored frame
    function void check_ignored_frames(string where);
      foreach (ignored_channel[i]) begin
        if (packet_came_out(ignored_channel[i], ignored_seq[i])) begin
          fail($sformatf("%s: channel %0d packet %0d came out of a frame that the lane must ignore",
                         where, ignored_channel[i], ignored_seq[i]));
        end else begin
          $display("check: %s, channel %0d packet %0d inside the ignored frame stayed out", where, ignored_channel[i],
                   ignored_seq[i]);
        end
      end
      ignored_channel.delete();
      ignored_seq.delete();
    endfunction

    // Receive reset in traffic, then a frame in the first cycle after it ends
    task rx_reset_then_frame(int lane, real length);
      fh_frame frame;
      int c;
      int nested_beat;
      pins.rx_rst_n[lane] = 0;
      lane_reset_marks(lane);
      lane_quiet_from[lane] = lane_j[lane];
      lane_quiet_to[lane] = 1 << 30;
      fork
        #(length);
        check_rx_counters_in_reset(lane);
      join
      while (lane_current[lane] != null) begin
        @(posedge pins.rx_clk[lane]);
      end
      @(posedge pins.rx_clk[lane]);
      #(0.1);
      pins.rx_rst_n[lane] = 1;
      lane_settle[lane] = $realtime + 60.0;

      // Send a frame in the first cycle after the reset ends, with a good copy nested from beat 2, 3 or 4.
      // The lane has not seen its reset end when the frame starts, so no byte of it may come out, and a
      // writer that opens while the frame runs must wait for the next frame start.
      c = channel_for_lane(lane);
      if (c >= 0) begin
        nested_beat = (lane == 1) ? 2 : (lane == 3) ? 4 : 3;
        frame = nested_frame(lane, c, nested_beat);
        frame.start_j = lane_j[lane] + 1;
        lane_reserved[lane] = frame;
        $display("reset: frame in the first cycle after rx_rst_n%0d, channel %0d packet %0d nested from beat %0d",
                 lane, c, frame.seq, nested_beat);
      end
      lane_quiet_to[lane] = lane_j[lane] - 1;
    endtask

    task wait_lane_rx(int lane, int count);
      repeat (count) @(negedge pins.rx_clk[lane]);
    endtask

    task expect_rx_counts(int lane, int frames, string where);
      bit [31:0] counted;
      bit [31:0] dropped;
      reg_read(lane_reg(lane, LANE_RX_FRAMES), counted);
      reg_read(lane_reg(lane, LANE_RX_DROPPED), dropped);
      if (counted != frames || dropped != 0) begin
        fail($sformatf("lane %0d %s: RX_FRAMES %0d, RX_DROPPED %0d, expected %0d and 0", lane, where, counted, dropped,
                       frames));
      end else begin
        $display("check: lane %0d %s: RX_FRAMES %0d, RX_DROPPED 0", lane, where, counted);
      end
    endtask

    // A maximum frame that starts 20 beats before a receive reset or 10 beats into it and runs past its
    // end, then three frames 50 core cycles after it. Only the three count, and all three come out.
    task reset_across_long_frame(int lane, bit start_in_reset);
      int c;
      u64 seq;
      fh_packet target;
      fh_frame frame;
      c = lane + 4;
      seq = next_seq[c];
      next_seq[c] += 4;
      target = model.packet(c, seq, 1472, 7);
      frame = build_frame(lane, 0, c, c, seq, target.length, target.count, 0, FRAME_GOOD, 0);
      frame.good = 1;
      frame.idle_after = 2;
      if (!start_in_reset) begin
        frame.start_j = lane_j[lane] + 2;
        lane_reserved[lane] = frame;
        wait_mid_frame(lane, 20, 400);
        $display("reset: rx_rst_n%0d 20 beats into a maximum frame of channel %0d packet %0d", lane, c, seq);
        pulse_rx_reset(lane, RX_RESET_MIN);
      end else begin
        fork
          pulse_rx_reset(lane, RX_RESET_MIN);
          begin
            wait_lane_rx(lane, 10);
            frame.start_j = lane_j[lane] + 1;
            lane_reserved[lane] = frame;
            $display("reset: maximum frame of channel %0d packet %0d starts 10 beats into rx_rst_n%0d", c, seq, lane);
          end
        join
      end
      wait_frame_done(frame);
      wait_core(50);
      for (int k = 1; k <= 3; k++) begin
        void'(send_copy(0, c, seq + k, 20, 0, 0, 0));
      end
      wait_sent();
      drain(1200, "frames after a reset across a maximum frame");
      expect_rx_counts(lane, 3, "after a reset across a maximum frame");
      for (int k = 1; k <= 3; k++) begin
        if (!packet_came_out(c, seq + k)) begin
          fail($sformatf("channel %0d packet %0d after the receive reset did not come out", c, seq + k));
        end
      end
    endtask

    // A frame whose first 24 beats are not IPv4 and whose beats from 24 on hold a whole good copy. The port
    // goes idle after beat 23, the receive reset falls 4 cycles later, and the rest follows 40 cycles after
    // it ends. The rest belongs to a frame that started before the reset, so it must not come out or count.
    task reset_inside_frame(int lane);
      fh_frame whole;
      fh_frame head;
      fh_frame tail;
      int c;
      u64 seq;
      c = lane + 4;
      whole = nested_frame(lane, c, 24);
      whole.bytes[12] = 8'h08;
      whole.bytes[13] = 8'h06;
      head = new();
      tail = new();
      foreach (whole.bytes[i]) begin
        if (i < 8 * 24) begin
          head.bytes.push_back(whole.bytes[i]);
        end else begin
          tail.bytes.push_back(whole.bytes[i]);
        end
      end
      head.lane = lane;
      head.open_end = 1;
      tail.lane = lane;
      tail.continued = 1;
      tail.idle_after = 2;
      head.start_j = lane_j[lane] + 2;
      lane_reserved[lane] = head;
      wait_frame_done(head);
      wait_lane_rx(lane, 3);
      $display("reset: rx_rst_n%0d in the idle cycles after beat 23 of a frame holding channel %0d packet %0d",
               lane, c, whole.seq);
      pulse_rx_reset(lane, RX_RESET_MIN);
      wait_lane_rx(lane, 40);
      tail.start_j = lane_j[lane] + 1;
      lane_reserved[lane] = tail;
      wait_frame_done(tail);
      wait_core(50);
      seq = next_seq[c];
      next_seq[c]++;
      void'(send_copy(0, c, seq, 20, 0, 0, 0));
      wait_sent();
      drain(1200, "frame after the rest of a frame cut by a reset");
      expect_rx_counts(lane, 1, "after the rest of a frame cut by a reset");
      if (!packet_came_out(c, seq)) begin
        fail($sformatf("channel %0d packet %0d after the rest of the cut frame did not come out", c, seq));
      end
      check_ignored_frames("rest of a frame after a receive reset");
    endtask

    task test_reset_alone();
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
                  pins.apb_rst_n = 0;
                  #(120.0);
                  @(posedge pins.apb_clk);
                  #(0.1);
                  pins.apb_rst_n = 1;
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
              pins.core_rst_n = 0;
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
              @(posedge pins.apb_clk);
              #(0.1);
              pins.core_rst_n = 1;
              apb_access(0, REG_ID, 0);
              if (apb_error ? apb_data != 0 : apb_data != ID_VALUE) begin
                fail($sformatf("ID read in the first cycle after core_rst_n: pslverr %0d, data %h", apb_error,
                               apb_data));
              end
              wait_core(40);
              reopen_lanes(16, 600);
            end
          end
        join
        run_traffic(60);
        drain(1200, "reset round");
        model.check_complete($sformatf("reset round %0d", round));
        check_ignored_frames($sformatf("reset round %0d", round));
      end

      // Receive resets across frame boundaries on lane 0
      reset_across_long_frame(0, 0);
      reset_across_long_frame(0, 1);
      reset_inside_frame(0);
      model.check_complete("receive resets across frame boundaries");
    endtask

    // No lane carries a frame between a core reset and the next programming of its table.
    // Each reset ends at another core_clk phase against apb_clk, so these reads also sample
    // the counters at cycles that the other runs' reads never see.
    task check_headers_cleared();
      for (int n = 0; n < 4; n++) begin
        reg_expect(lane_reg(n, LANE_HEADERS), 0, "HEADERS after a core reset");
      end
    endtask

    // Minimum-length resets, alone and together, at each cycle of a transfer between clocks
    task test_reset_min();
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
              repeat (step) @(posedge pins.rx_clk[lane]);
              #(0.3);
              $display("reset: rx_rst_n%0d for 40 rx cycles, %0d rx cycles into a frame", lane, step);
              pulse_rx_reset(lane, RX_RESET_MIN);
            end else if (step < 18) begin
              reg_read(lane_reg(lane, LANE_RX_DROPPED), dropped);
              wait_mid_frame(lane, 1, 400);
              repeat (step - 10) @(posedge pins.core_clk);
              #(0.2);
              $display("reset: core_rst_n for 100 ns, %0d core cycles into a frame", step - 10);
              pulse_core_reset(CORE_RESET_MIN);
              wait_core(40);
              check_headers_cleared();
              reopen_lanes(8, 400);
              reg_read(lane_reg(lane, LANE_RX_DROPPED), value);
              if (value == dropped) begin
                fail($sformatf("lane %0d: RX_DROPPED stayed at %0d across a core reset in mid-frame", lane, dropped));
              end
            end else if (step < 22) begin
              fork
                apb_access(0, REG_ID, 0);
                begin
                  repeat (step - 17) @(posedge pins.apb_clk);
                  #(0.7);
                  $display("reset: apb_rst_n for 100 ns, %0d APB cycles into an access", step - 18);
                  pulse_apb_reset(APB_RESET_MIN);
                end
              join
            end else begin
              fork
                apb_access(1, REG_GAP_TIMEOUT, 32'h1234);
                begin
                  repeat (step - 21) @(posedge pins.apb_clk);
                  #(1.1);
                  $display("reset: every reset together at its minimum length, %0d APB cycles into an access",
                           step - 22);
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
              check_headers_cleared();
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

    // -------------------------------------------------------------------------
    // Counterexamples of the protocol and pipeline models

    // Overrun end step and commit of one channel's cut-through, close together. The output is
    // held from the cut-through's first beat and let go one cycle later in each trial, counted
    // from the overrun frame's first beat, so the commit moves across the end step's slot.
    task overrun_at_commit(int channel, int cut_feed, bit bad, int overrun_delay, int first_release, int trials);
      u64 seq;
      $display("case: overrun end step at a %s commit, channel %0d, cut-through on %s, overrun %0d rx cycles later",
               bad ? "bad" : "good", channel, (cut_feed == 0) ? "feed A" : "feed B", overrun_delay);
      sync_channel(channel, next_seq[channel]);
      seq = next_seq[channel] + 1;
      for (int t = 0; t < trials; t++) begin
        fh_frame overrun;
        int mark;
        mark = log_mark(channel);
        void'(send_copy(cut_feed, channel, seq, 100, bad, 0, 0));
        overrun = send_copy(1 - cut_feed, channel, seq + 40, 20, 0, 0, overrun_delay);
        wait_event_start(channel, TYPE_CUT);
        ready_low = 1;
        while (overrun.t_first == 0.0) begin
          wait_core(1);
        end
        wait_core(first_release + t);
        ready_low = 0;
        wait_sent();
        drain(150, "overrun at a commit");
        if (bad) begin
          expect_log(channel, $sformatf(" P%0d! G%0d+40 P%0d", seq, seq, seq + 40), mark);
        end else begin
          expect_log(channel, $sformatf(" P%0d G%0d+39 P%0d", seq, seq + 1, seq + 40), mark);
        end
        seq += 41;
      end
      next_seq[channel] = seq;
    endtask

    // Cycles from a gap's stamp to its header beat 0 at the pins, with the output idle, taken
    // from an overrun gap that is issued at once by its end step
    task gap_issue_delay(int channel, output int delay);
      u64 seq;
      int mark;
      fh_logged entry;
      seq = next_seq[channel];
      sync_channel(channel, seq);
      mark = log_mark(channel);
      void'(send_copy(0, channel, seq + 41, 20, 0, 0, 0));
      wait_sent();
      drain(200, "gap issued at once");
      expect_log(channel, $sformatf(" G%0d+40 P%0d", seq + 1, seq + 41), mark);
      entry = model.channels[channel].log[mark];
      delay = int'(entry.start - model.channels[channel].gaps[model.channels[channel].gaps.size() - 1].stamp);
      $display("check: a gap issued at once leaves %0d cycles after its stamp", delay);
      if (delay < 1 || delay > 8) begin
        fail($sformatf("gap issued at once: stamp %0d cycles before its header beat 0", delay));
      end
      next_seq[channel] = seq + 42;
    endtask

    // Gap of a channel must carry the stamp of its issue: its header beat 0 leaves delay cycles later
    function void expect_gap_stamp(int channel, u64 first, int delay, u64 after, string where);
      foreach (model.channels[channel].gaps[g]) begin
        fh_gap record;
        record = model.channels[channel].gaps[g];
        if (record.first != first) begin
          continue;
        end
        $display("check: %s: gap of channel %0d stamped %0d, header beat 0 at %0d, owed since %0d", where, channel,
                 record.stamp, record.start, after);
        if (record.start - record.stamp != u64'(delay) || record.stamp <= after) begin
          fail($sformatf("%s: channel %0d gap from %0d stamped %0d with header beat 0 at %0d, expected %0d before it and after %0d",
                         where, channel, first, record.stamp, record.start, delay, after));
        end
        return;
      end
      fail($sformatf("%s: channel %0d has no gap from %0d", where, channel, first));
    endfunction

    // Overrun during a cut-through of next expected, with a later good copy of next expected.
    // The gap waits for the commit, so its stamp is the owed-gap step's and not the overrun's.
    task owed_gap_at_cut(int channel, bit bad, int delay, u64 ahead = 40);
      u64 seq;
      int mark;
      fh_frame overrun;
      fh_logged cut;
      bit [31:0] duplicates_before;
      bit [31:0] duplicates_after;
      bit [31:0] overruns_before;
      bit [31:0] overruns_after;
      $display("case: overrun %0d ahead during a %s cut-through of next expected on channel %0d", ahead,
               bad ? string'("bad") : string'("good"), channel);
      seq = next_seq[channel];
      sync_channel(channel, seq);
      seq++;
      reg_read(REG_DUPLICATES, duplicates_before);
      reg_read(REG_OVERRUNS, overruns_before);
      mark = log_mark(channel);
      void'(send_copy(0, channel, seq, 1000, bad, 0, 0));
      overrun = send_copy(1, channel, seq + ahead, 20, 0, 0, 20);
      void'(send_copy(1, channel, seq, 1000, 0, 0, 60));
      wait_sent();
      drain(300, "overrun during a cut-through of next expected");
      if (bad) begin
        expect_log(channel, $sformatf(" P%0d! G%0d+%0d P%0d", seq, seq, ahead, seq + ahead), mark);
      end else begin
        expect_log(channel, $sformatf(" P%0d G%0d+%0d P%0d", seq, seq + 1, ahead - 1, seq + ahead), mark);
      end
      cut = model.channels[channel].log[mark];
      expect_gap_stamp(channel, bad ? seq : seq + 1, delay, cut.finish - 2, "owed gap after a commit");
      if (cut.finish < overrun.last_in + 200) begin
        fail($sformatf("channel %0d: the cut-through ended at %0d, too soon after the overrun at %0d to tell the stamps apart",
                       channel, cut.finish, overrun.last_in));
      end
      reg_read(REG_DUPLICATES, duplicates_after);
      reg_read(REG_OVERRUNS, overruns_after);
      if (duplicates_after - duplicates_before != 1 || overruns_after - overruns_before != 1) begin
        fail($sformatf("channel %0d: DUPLICATES rose by %0d and OVERRUNS by %0d, expected 1 and 1", channel,
                       duplicates_after - duplicates_before, overruns_after - overruns_before));
      end
      next_seq[channel] = seq + ahead + 1;
    endtask

    // Overruns of two channels, each during a cut-through of its next expected, so neither gap can
    // be issued at once. Each gap is owed and comes after its own commit.
    task second_overrun(int first, int second, int delay);
      u64 seq [2];
      int mark [2];
      int channel [2];
      fh_frame overrun [2];
      bit [31:0] overruns_before;
      bit [31:0] overruns_after;
      channel[0] = first;
      channel[1] = second;
      $display("case: overruns of channels %0d and %0d while both cut through", first, second);
      for (int i = 0; i < 2; i++) begin
        seq[i] = next_seq[channel[i]];
        sync_channel(channel[i], seq[i]);
        seq[i]++;
      end
      reg_read(REG_OVERRUNS, overruns_before);
      for (int i = 0; i < 2; i++) begin
        mark[i] = log_mark(channel[i]);
        void'(send_copy(0, channel[i], seq[i], 1000, 0, 0, 0));
        overrun[i] = send_copy(1, channel[i], seq[i] + 40, 20, 0, 0, 20 + 10 * i);
      end
      wait_sent();
      drain(300, "overruns of two channels");
      for (int i = 0; i < 2; i++) begin
        fh_logged cut;
        expect_log(channel[i], $sformatf(" P%0d G%0d+39 P%0d", seq[i], seq[i] + 1, seq[i] + 40), mark[i]);
        cut = model.channels[channel[i]].log[mark[i]];
        expect_gap_stamp(channel[i], seq[i] + 1, delay, cut.finish - 2, "owed gaps of two channels");
      end
      reg_read(REG_OVERRUNS, overruns_after);
      if (overruns_after - overruns_before != 2) begin
        fail($sformatf("overruns of two channels: OVERRUNS rose by %0d, expected 2", overruns_after - overruns_before));
      end

      // The next packet of each channel follows in order
      for (int i = 0; i < 2; i++) begin
        mark[i] = log_mark(channel[i]);
        void'(send_copy(0, channel[i], seq[i] + 41, 20, 0, 0, 0));
      end
      wait_sent();
      drain(300, "after the overruns of two channels");
      for (int i = 0; i < 2; i++) begin
        expect_log(channel[i], $sformatf(" P%0d", seq[i] + 41), mark[i]);
        next_seq[channel[i]] = seq[i] + 42;
      end
    endtask

    task test_model_cases();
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
          fail($sformatf("channel %0d events:%s, expected P%0d G%0d+38 P%0d, or G%0d+39 P%0d", c, seen, seq + 1,
                         seq + 2, seq + 40, seq + 1, seq + 40));
        end else begin
          $display("check: channel %0d events:%s", c, seen);
        end
        next_seq[c] = seq + 41;
      end

      // Overrun 2^19 ahead against a good cut-through, so the owed gap's count borrows through its low 19 bits
      begin
        u64 ahead;
        ahead = 64'd1 << 19;
        c = 34;
        seq = next_seq[c];
        sync_channel(c, seq);
        $display("case: overrun end step of %0d against the cut-through of %0d on channel %0d", seq + 1 + ahead,
                 seq + 1, c);
        mark = log_mark(c);
        void'(send_copy(0, c, seq + 1, 100, 0, 0, 6));
        void'(send_copy(1, c, seq + 1 + ahead, 20, 0, 0, 7));
        wait_sent();
        drain(timeout + 300, "far overrun during a cut-through");
        expect_log(c, $sformatf(" P%0d G%0d+%0d P%0d", seq + 1, seq + 2, ahead - 1, seq + 1 + ahead), mark);
        next_seq[c] = seq + ahead + 2;
      end

      // Overrun that owes its gap, then the commit of the channel's cut-through in the next step (owed-gap bypass)
      begin
        bit [31:0] overruns_before;
        bit [31:0] overruns_after;
        int trials;
        trials = 0;
        reg_read(REG_OVERRUNS, overruns_before);

        // Sweep the commit from ahead of the end step to well after it
        for (int bad = 0; bad < 2; bad++) begin
          for (int cut_feed = 0; cut_feed < 2; cut_feed++) begin
            for (c = 36; c < 38; c++) begin
              overrun_at_commit(c, cut_feed, bad, 13, 13, 24);
              trials += 24;
            end
          end
        end

        // Start the overrun frame earlier, so most commits fall in the step after the end step
        for (int cut_feed = 0; cut_feed < 2; cut_feed++) begin
          for (c = 36; c < 38; c++) begin
            overrun_at_commit(c, cut_feed, 0, 10, 8, 12);
            trials += 12;
          end
        end

        reg_read(REG_OVERRUNS, overruns_after);
        if (overruns_after - overruns_before != trials) begin
          fail($sformatf("OVERRUNS rose by %0d over %0d overruns at a commit", overruns_after - overruns_before,
                         trials));
        end
      end

      // Requests that meet on the owed-gap register, with exact gap stamps
      begin
        int delay;
        gap_issue_delay(12, delay);
        owed_gap_at_cut(8, 0, delay);
        owed_gap_at_cut(9, 1, delay);
        owed_gap_at_cut(8, 1, delay);
        owed_gap_at_cut(9, 0, delay);
        second_overrun(4, 5, delay);

        // Owed gaps across 2^24, in the deadline field and in the spill register
        for (int i = 0; i < 3; i++) begin
          owed_gap_at_cut(8 + i % 2, 0, delay, (64'd1 << 24) - 1 + u64'(i));
          owed_gap_at_cut(9 - i % 2, 1, delay, (64'd1 << 24) - 1 + u64'(i));
        end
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

    // -------------------------------------------------------------------------
    // Timer gap after a stall past the 24-bit deadline compare, outside CI

    // The compare reads a deadline as passed for only 2^23 cycles, and the core's cycle count
    // is cleared only by a core reset, so no shorter way reaches the wrap. The output is held
    // for 2^23 + 4096 cycles, which takes minutes and is far beyond the other runs' budget.
    task test_timer_wrap();
      localparam int STALL = (1 << 23) + 4096;
      u64 seq;
      u64 stall_end;
      int c;
      program_channels(8);
      set_timeout(16);
      watchdog_ns = 2.0e7;
      c = 2;
      seq = 1000;
      sync_channel(c, seq);

      // Fill the release reader and the stream-4 event register, so no gap event can be issued
      ready_low = 1;
      void'(send_copy(0, 4, 10, 400, 0, 0, 0));
      wait_sent();
      wait_core(100);
      void'(send_copy(0, 5, 10, 400, 0, 0, 0));
      wait_sent();
      wait_core(100);

      // Lose 1001 and park 1002, whose deadline passes early in the stall
      void'(send_copy(0, c, seq + 2, 20, 0, 0, 0));
      wait_sent();
      $display("stall: output held for %0d cycles from cycle %0d", STALL, cycle);
      wait_core(STALL);
      ready_low = 0;
      stall_end = cycle;
      drain(2000, "timer gap after a stall past the deadline wrap");
      expect_log(c, $sformatf(" P%0d G%0d+1 P%0d", seq, seq + 1, seq + 2));
      foreach (model.channels[c].gaps[g]) begin
        if (model.channels[c].gaps[g].stamp > TIME_BASE + stall_end + 1000) begin
          fail($sformatf("timer gap issued at count %0d, output freed at count %0d", model.channels[c].gaps[g].stamp,
                         TIME_BASE + stall_end));
        end
      end
      expect_log(4, " P10");
      expect_log(5, " P10");
      model.check_complete("timer wrap");
    endtask

    // -------------------------------------------------------------------------
    // Main

    task run();
      running = 0;
      monitor_on = 0;
      model = new();
      core_period = 1.0;
      void'($value$plusargs("period_ns=%f", core_period));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      random_state = 64'h2545_F491_4F6C_DD1D ^ (u64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      for (int n = 0; n < 4; n++) begin
        rx_phase[n] = 0.11 + 0.42 * n + 0.01 * (n % 2);
      end

      // Every input starts quiet, with every reset asserted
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
      stall_min = 0;
      stall_span = 1;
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
      watchdog_ns = 2.0e6;
      running = 1;
      $display("bench: test %s, seed %0d", test_name, seed);

      // Hold every reset for its minimum length in the reset run, longer elsewhere
      if (test_name == "reset_min") begin
        #(CORE_RESET_MIN);
        pins.core_rst_n = 1;
        #(RX_RESET_MIN - CORE_RESET_MIN);
        pins.rx_rst_n = 4'hF;
        #(0.3);
        pins.apb_rst_n = 1;
      end else begin
        #(200.0);
        pins.core_rst_n = 1;
        #(3.7);
        pins.rx_rst_n = 4'hF;
        #(6.1);
        pins.apb_rst_n = 1;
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
        "timer_wrap": test_timer_wrap();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      if (model.errors == 0) begin
        $display("bench: %s done at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", model.errors, test_name);
      end
      $finish;
    endtask

  endclass

endpackage
