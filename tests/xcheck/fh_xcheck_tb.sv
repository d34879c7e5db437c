// Four-state reset check
`timescale 1ps/1ps

module fh_xcheck_tb;

  localparam int RESET_PS = 100_000;
  localparam int SETTLE_PS = 100_000;
  localparam int APB_TIMEOUT_CYCLES = 40;
  localparam logic [31:0] BLOCK_ID = 32'h4648_0001;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic [3:0]   rx_clk = 4'b0000;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [3:0]   rx_rst_n;

  logic [127:0] evt_axis_tdata;
  logic [15:0]  evt_axis_tkeep;
  logic         evt_axis_tlast;
  logic [2:0]   evt_axis_tid;
  logic         evt_axis_tuser;
  logic         evt_axis_tvalid;
  logic [63:0]  time_count = 64'd0;
  logic [15:0]  apb_paddr = 16'd0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [11:0]  scan_out;

  string        omit_reset;
  logic         checking = 1'b0;
  int           unknown_count = 0;
  int           error_count = 0;

  // Clocks, with the receive clocks out of phase with each other
  always #500 core_clk = ~core_clk;
  always #5000 apb_clk = ~apb_clk;

  initial begin
    #170;
    forever #1280 rx_clk[0] = ~rx_clk[0];
  end

  initial begin
    #610;
    forever #1280 rx_clk[1] = ~rx_clk[1];
  end

  initial begin
    #1030;
    forever #1280 rx_clk[2] = ~rx_clk[2];
  end

  initial begin
    #2290;
    forever #1280 rx_clk[3] = ~rx_clk[3];
  end

  always @(posedge core_clk) begin
    time_count <= time_count + 64'd1;
  end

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
    .rx0_axis_tdata  (64'd0),
    .rx0_axis_tkeep  (8'd0),
    .rx0_axis_tvalid (1'b0),
    .rx0_axis_tlast  (1'b0),
    .rx0_axis_tuser  (1'b0),
    .rx1_axis_tdata  (64'd0),
    .rx1_axis_tkeep  (8'd0),
    .rx1_axis_tvalid (1'b0),
    .rx1_axis_tlast  (1'b0),
    .rx1_axis_tuser  (1'b0),
    .rx2_axis_tdata  (64'd0),
    .rx2_axis_tkeep  (8'd0),
    .rx2_axis_tvalid (1'b0),
    .rx2_axis_tlast  (1'b0),
    .rx2_axis_tuser  (1'b0),
    .rx3_axis_tdata  (64'd0),
    .rx3_axis_tkeep  (8'd0),
    .rx3_axis_tvalid (1'b0),
    .rx3_axis_tlast  (1'b0),
    .rx3_axis_tuser  (1'b0),
    .evt_axis_tdata  (evt_axis_tdata),
    .evt_axis_tkeep  (evt_axis_tkeep),
    .evt_axis_tlast  (evt_axis_tlast),
    .evt_axis_tid    (evt_axis_tid),
    .evt_axis_tuser  (evt_axis_tuser),
    .evt_axis_tvalid (evt_axis_tvalid),
    .evt_axis_tready (1'b1),
    .time_count      (time_count),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // Icarus 13 gets $isunknown wrong on concatenations wider than 32 bits,
  // so test the reduction XOR instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count unknown samples of each control output, and report the first
  localparam int SIGNALS = 7;
  string       signal_name [SIGNALS] = '{"evt_axis_tvalid", "evt_axis_tlast", "evt_axis_tuser",
                                         "evt_axis_tid", "scan_out", "apb_pready", "apb_pslverr"};
  int          signal_unknown [SIGNALS];
  longint      signal_first [SIGNALS];

  task automatic check_known(input int index, input logic [11:0] value);
    if (unknown({52'd0, value})) begin
      if (signal_unknown[index] == 0) begin
        signal_first[index] = $time;
        $display("xcheck: %0t ps: %s is %b", $time, signal_name[index], value);
      end
      signal_unknown[index] = signal_unknown[index] + 1;
      unknown_count = unknown_count + 1;
    end
  endtask

  // Sample the core-clock outputs just before each rising edge
  always @(negedge core_clk) begin
    if (checking) begin
      check_known(0, {11'd0, evt_axis_tvalid});
      check_known(1, {11'd0, evt_axis_tlast});
      check_known(2, {11'd0, evt_axis_tuser});
      check_known(3, {9'd0, evt_axis_tid});
      check_known(4, scan_out);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_known(5, {11'd0, apb_pready});
      check_known(6, {11'd0, apb_pslverr});
    end
  end

  // Read one register and check the response for unknowns
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    int cycles;
    @(posedge apb_clk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT_CYCLES) begin
      cycles = cycles + 1;
      @(posedge apb_clk);
    end
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("xcheck: read of 0x%04h got no apb_pready in %0d cycles", address, APB_TIMEOUT_CYCLES);
      error_count = error_count + 1;
    end else if (unknown({31'd0, apb_pslverr, apb_prdata})) begin
      $display("xcheck: read of 0x%04h returned unknown data %h or error %b", address, apb_prdata, apb_pslverr);
      error_count = error_count + 1;
    end else begin
      $display("xcheck: read of 0x%04h returned 0x%08h, pslverr %b, after %0d wait cycles", address, apb_prdata, apb_pslverr, cycles);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;

    if (!$value$plusargs("omit_reset=%s", omit_reset)) begin
      omit_reset = "none";
    end

    // Assert every reset from time zero, except one left out on request
    core_rst_n = (omit_reset == "core") ? 1'b1 : 1'b0;
    apb_rst_n = (omit_reset == "apb") ? 1'b1 : 1'b0;
    for (int n = 0; n < 4; n++) begin
      rx_rst_n[n] = (omit_reset == $sformatf("rx%0d", n)) ? 1'b1 : 1'b0;
    end
    $display("xcheck: resets asserted for %0d ns, reset left out: %s", RESET_PS / 1000, omit_reset);

    #RESET_PS;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    checking = 1'b1;
    $display("xcheck: resets released at %0d ns, checking control outputs", $time / 1000);

    #SETTLE_PS;
    $display("xcheck: %0d ns after reset, %0d unknown samples so far", SETTLE_PS / 1000, unknown_count);

    // Read the block ID and one lane register through the bridge
    apb_read(16'h0000, data);
    if (data !== BLOCK_ID) begin
      $display("xcheck: ID read 0x%08h, expected 0x%08h", data, BLOCK_ID);
      error_count = error_count + 1;
    end
    apb_read(16'h1814, data);

    #SETTLE_PS;
    checking = 1'b0;
    $display("xcheck: stopped at %0d ns, %0d unknown samples, %0d errors", $time / 1000, unknown_count, error_count);
    for (int i = 0; i < SIGNALS; i++) begin
      if (signal_unknown[i] != 0) begin
        $display("xcheck: %s unknown in %0d samples from %0d ps", signal_name[i], signal_unknown[i], signal_first[i]);
      end
    end
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
