// Random stress with refused parks, with a probe into the sequencer

`timescale 1ns/1ps

package fh_stress_pkg;

  import fh_ref_model_pkg::*;
  import fh_tb_pkg::*;
  import fh_tb_stim_pkg::*;
  import fh_tb_env_pkg::*;
  import fh_tb_tests_pkg::*;

  class fh_stress extends fh_tb_tests;

    int packets;
    int timeout;
    int strict;

    function new(virtual fh_tb_if pins);
      super.new(pins);
    endfunction

    // Print every copy the bench sent and every event the model logged
    function void dump();
      foreach (model.channels[c]) begin
        foreach (model.channels[c].packets[seq]) begin
          fh_packet target;
          target = model.channels[c].packets[seq];
          foreach (target.copies[i]) begin
            $display("COPY ch=%0d seq=%0d lane=%0d good=%0d eligible=%0d first=%0d last=%0d len=%0d", c, seq,
                     target.copies[i].lane, target.copies[i].good, target.copies[i].eligible,
                     longint'(target.copies[i].first_in - TIME_BASE), longint'(target.copies[i].last_in - TIME_BASE),
                     target.length);
          end
        end
        foreach (model.channels[c].log[i]) begin
          fh_logged entry;
          entry = model.channels[c].log[i];
          $display("LOG ch=%0d kind=%0d seq=%0d count=%0d bad=%0d start=%0d finish=%0d", c, entry.kind, entry.seq,
                   entry.count, entry.bad, longint'(entry.start - TIME_BASE), longint'(entry.finish - TIME_BASE));
        end
        foreach (model.channels[c].gaps[g]) begin
          $display("GAPSTAMP ch=%0d first=%0d count=%0d stamp=%0d", c, model.channels[c].gaps[g].first,
                   model.channels[c].gaps[g].count, longint'(model.channels[c].gaps[g].stamp - TIME_BASE));
        end
      end
    endfunction

    task test_stress();
      bit [31:0] value;
      program_channels(16);
      set_timeout(timeout);
      model.truncation_allowed = 1;
      model.loss_allowed = (strict == 0);

      // Long and bad frames on both feeds, with losses and reordering
      gen_channels = 16;
      gen_payload_min = 16;
      gen_payload_max = 600;
      gen_long_pm = 300;
      gen_vlan_pm = 300;
      gen_skew = 60;
      gen_reorder_pm = 100;
      gen_lose_one_pm = (strict == 0) ? 40 : 0;
      gen_lose_both_pm = (strict == 0) ? 10 : 0;
      gen_bad_pm = 100;
      gen_short_pm = 50;
      gen_idle_min = 0;
      gen_idle_max = 4;
      $display("stress: %0d packets, timeout %0d, stall rate %0d per 10000, stalls %0d to %0d cycles, strict %0d",
               packets, timeout, stall_rate, stall_min, stall_min + stall_span - 1, strict);
      run_traffic(packets);
      stall_rate = 0;
      drain(6000, "stress");
      model.check_complete("stress");
      check_top_counters(0, "stress");
      reg_read(REG_PARK_DROPS, value);
      $display("stress: PARK_DROPS %0d", value);
      reg_read(REG_DUPLICATES, value);
      $display("stress: DUPLICATES %0d", value);
      reg_read(REG_OVERRUNS, value);
      $display("stress: OVERRUNS %0d", value);
      for (int n = 0; n < 4; n++) begin
        bit [31:0] truncated;
        bit [31:0] dropped;
        reg_read(lane_reg(n, LANE_RX_TRUNCATED), truncated);
        reg_read(lane_reg(n, LANE_RX_DROPPED), dropped);
        $display("stress: lane %0d RX_TRUNCATED %0d RX_DROPPED %0d", n, truncated, dropped);
      end
      $display("stress: %0d stalled cycles", stall_cycles);
      dump();
    endtask

    // Same start as the bench's own runs
    task run();
      running = 0;
      monitor_on = 0;
      watchdog_ns = 2.0e7;
      model = new();
      core_period = 1.0;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      packets = 600;
      void'($value$plusargs("packets=%d", packets));
      timeout = 1500;
      void'($value$plusargs("timeout=%d", timeout));
      strict = 0;
      void'($value$plusargs("strict=%d", strict));
      test_name = "stress";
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
      stall_rate = 40;
      void'($value$plusargs("stall_rate=%d", stall_rate));
      stall_min = 200;
      void'($value$plusargs("stall_min=%d", stall_min));
      stall_span = 2000;
      void'($value$plusargs("stall_span=%d", stall_span));
      stall_cycles = 0;
      traffic_busy = 0;
      pins.apb_psel = 0;
      pins.apb_penable = 0;
      pins.apb_pwrite = 0;
      pins.apb_paddr = 0;
      pins.apb_pwdata = 0;
      pins.scan_en = 0;
      pins.scan_in = 0;
      begin
        int keep_rate;
        keep_rate = stall_rate;
        setup_defaults();
        stall_rate = 0;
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
        $display("bench: test stress, seed %0d", seed);
        stall_rate = keep_rate;
      end
      test_stress();
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in stress", model.errors);
      end
      $finish;
    endtask

  endclass

endpackage

module fh_stress_tb;

  import fh_tb_stim_pkg::*;
  import fh_stress_pkg::*;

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

  fh_stress bench;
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

  // Log every decision of the sequencer that concerns a sequence number
  logic [3:0] offered;

  always @(posedge pins.core_clk) begin
    if (bench != null && bench.running && dut.u_core.u_seq.rst == 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.u_core.u_seq.hdr_valid[lane] && !offered[lane]) begin
          $display("OFFER cyc=%0d lane=%0d ch=%0d seq=%0d", bench.cycle, lane, dut.u_core.u_seq.hdr_channel[lane],
                   dut.u_core.u_seq.hdr_seq[lane]);
        end
        if (dut.u_core.u_seq.capture_load[lane]) begin
          $display("CAPTURE cyc=%0d lane=%0d ch=%0d seq=%0d", bench.cycle, lane, dut.u_core.u_seq.hdr_channel[lane],
                   dut.u_core.u_seq.hdr_seq[lane]);
        end
        offered[lane] = dut.u_core.u_seq.hdr_valid[lane] && !dut.u_core.u_seq.capture_load[lane];
      end
      if (dut.u_core.u_seq.is_header && !dut.u_core.u_seq.header_retry) begin
        $display("HDR cyc=%0d lane=%0d ch=%0d seq=%0d what=%s ne=%0d", bench.cycle, dut.u_core.u_seq.op_lane,
                 dut.u_core.u_seq.op_channel, dut.u_core.u_seq.op_seq,
                 dut.u_core.u_seq.header_cut ? "cut" : dut.u_core.u_seq.header_park ? "park"
                 : dut.u_core.u_seq.header_duplicate ? "dup" : dut.u_core.u_seq.header_no_room ? "noroom" : "other",
                 dut.u_core.u_seq.next_expected);
      end
      if (dut.u_core.u_seq.is_end) begin
        $display("END cyc=%0d lane=%0d ch=%0d seq=%0d what=%s ne=%0d", bench.cycle, dut.u_core.u_seq.op_lane,
                 dut.u_core.u_seq.op_channel, dut.u_core.u_seq.op_seq,
                 dut.u_core.u_seq.end_bad ? "bad" : dut.u_core.u_seq.end_sync ? "sync"
                 : dut.u_core.u_seq.end_duplicate ? "dup" : dut.u_core.u_seq.end_enter ? "enter"
                 : dut.u_core.u_seq.end_flush ? "flush" : dut.u_core.u_seq.end_overrun_free ? "overrun_free"
                 : dut.u_core.u_seq.end_overrun_gap ? "overrun_gap" : dut.u_core.u_seq.end_overrun_owe ? "overrun_owe"
                 : dut.u_core.u_seq.end_overrun_spill ? "overrun_spill" : dut.u_core.u_seq.end_overrun_full
                 ? "overrun_full" : "other", dut.u_core.u_seq.next_expected);
      end
      if (dut.u_core.u_seq.commit_valid) begin
        $display("COMMIT cyc=%0d lane=%0d ch=%0d good=%0d owed=%0d ne=%0d", bench.cycle, dut.u_core.u_seq.op_lane,
                 dut.u_core.u_seq.op_channel, dut.u_core.u_seq.commit_good, dut.u_core.u_seq.op_owed,
                 dut.u_core.u_seq.next_expected);
      end
      if (dut.u_core.u_seq.release_go) begin
        $display("RELEASE cyc=%0d ch=%0d seq=%0d", bench.cycle, dut.u_core.u_seq.op_channel,
                 dut.u_core.u_seq.next_expected);
      end
      if (dut.u_core.u_seq.timer_gap) begin
        $display("GAPDEC cyc=%0d ch=%0d kind=timer first=%0d count=%0d inflight=%h flushing=%0d", bench.cycle,
                 dut.u_core.u_seq.op_channel, dut.u_core.u_seq.next_expected, dut.u_core.u_seq.first_set,
                 dut.u_core.u_seq.inflight_bits, dut.u_core.u_seq.flushing);
      end
      if (dut.u_core.u_seq.end_overrun_gap) begin
        $display("GAPDEC cyc=%0d ch=%0d kind=overrun first=%0d count=%0d", bench.cycle, dut.u_core.u_seq.op_channel,
                 dut.u_core.u_seq.next_expected, dut.u_core.u_seq.offset);
      end
      if (dut.u_core.u_seq.owed_go) begin
        $display("GAPDEC cyc=%0d ch=%0d kind=owed first=%0d count=%0d", bench.cycle, dut.u_core.u_seq.op_channel,
                 dut.u_core.u_seq.owed_window_first, dut.u_core.u_seq.deadline);
      end
    end else begin
      offered = '0;
    end
  end

  // Log frames that a lane drops whole or closes early at its crossing FIFO
  `define STRESS_RX_PROBE(n) \
    always @(posedge pins.rx_clk[n]) begin \
      if (bench != null && bench.running) begin \
        if (dut.u_lane``n``.u_rx.count_drop) begin \
          $display("RXDROP cyc=%0d lane=%0d kind=drop", bench.cycle, n); \
        end \
        if (dut.u_lane``n``.u_rx.count_truncate) begin \
          $display("RXDROP cyc=%0d lane=%0d kind=truncate", bench.cycle, n); \
        end \
      end \
    end

  `STRESS_RX_PROBE(0)
  `STRESS_RX_PROBE(1)
  `STRESS_RX_PROBE(2)
  `STRESS_RX_PROBE(3)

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
