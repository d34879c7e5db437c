// Lane payload steering

module fh_steer #(
  parameter logic [7:0] LANE = 8'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pld_valid,
  output logic         pld_ready,
  input  logic [127:0] pld_data,
  input  logic [4:0]   pld_bytes,
  input  logic         pld_last,
  input  logic         pld_error,

  input  logic         start,
  input  logic         cut,
  input  logic         park,
  input  logic [5:0]   channel,
  input  logic [63:0]  seq,
  input  logic [15:0]  count,
  input  logic [10:0]  length,
  input  logic [63:0]  stamp,
  output logic         done,

  output logic         head_valid,
  output logic         head_park,
  output logic [127:0] head_data,
  output logic [4:0]   head_bytes,
  output logic         head_last,
  output logic         head_error,
  input  logic         head_pop
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_HEADER0 = 3'd1;
  localparam logic [2:0] PHASE_HEADER1 = 3'd2;
  localparam logic [2:0] PHASE_PAYLOAD = 3'd3;
  localparam logic [2:0] PHASE_DROP    = 3'd4;

  logic [2:0]   phase;
  logic [2:0]   phase_next;
  logic         packet_park;
  logic         entry_park;
  logic         first_header;

  logic         tail_valid;
  logic         tail_park;
  logic [127:0] tail_data;
  logic [4:0]   tail_bytes;
  logic         tail_last;
  logic         tail_error;

  logic         taken;
  logic         header_push;
  logic         push;
  logic [127:0] push_data;
  logic [4:0]   push_bytes;
  logic         push_last;
  logic         push_error;
  logic         head_free;
  logic         tail_load;
  logic         tail_valid_next;
  logic         head_clk;
  logic         tail_clk;

  logic [127:0] header_beat0;
  logic [127:0] header_beat1;

  // Event header beats, type 0 for a cut-through and 1 for a packet that will be released
  assign header_beat0 = {seq, 5'd0, length, count, 10'd0, channel, LANE, 7'd0, entry_park};
  assign header_beat1 = {64'd0, stamp};

  // Push header beat 0 in the cycle of the decision, so that it leaves on the next edge
  assign first_header = ((phase == PHASE_IDLE) & start & (cut | park)) | (phase == PHASE_HEADER0);
  assign entry_park   = (phase == PHASE_IDLE) ? park : packet_park;

  // Pick what enters the queue
  assign taken       = pld_valid & pld_ready;
  assign header_push = (first_header | (phase == PHASE_HEADER1)) & ~tail_valid;
  assign push        = header_push | (taken & (phase == PHASE_PAYLOAD));
  assign done        = taken & pld_last;

  always_comb begin
    push_data  = pld_data;
    push_bytes = pld_bytes;
    push_last  = pld_last;
    push_error = pld_error;
    if (first_header) begin
      push_data  = header_beat0;
      push_bytes = 5'd16;
      push_last  = 1'b0;
      push_error = 1'b0;
    end else if (phase == PHASE_HEADER1) begin
      push_data  = header_beat1;
      push_bytes = 5'd16;
      push_last  = 1'b0;
      push_error = 1'b0;
    end
  end

  // Step through the packet
  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (start & (cut | park)) begin
          phase_next = header_push ? PHASE_HEADER1 : PHASE_HEADER0;
        end else if (start) begin
          phase_next = PHASE_DROP;
        end
      end
      PHASE_HEADER0: begin
        if (header_push) begin
          phase_next = PHASE_HEADER1;
        end
      end
      PHASE_HEADER1: begin
        if (header_push) begin
          phase_next = PHASE_PAYLOAD;
        end
      end
      default: begin
        if (taken & pld_last) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  // Hold the head unless it leaves or the queue was empty
  assign head_free       = head_pop | ~head_valid;
  assign tail_valid_next = head_free ? (tail_valid & push) : (tail_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= PHASE_IDLE;
      packet_park <= 1'b0;
      pld_ready   <= 1'b0;
      head_valid  <= 1'b0;
      tail_valid  <= 1'b0;
    end else begin
      phase      <= phase_next;
      pld_ready  <= ((phase_next == PHASE_PAYLOAD) & ~tail_valid_next) | (phase_next == PHASE_DROP);
      tail_valid <= tail_valid_next;
      if (start) begin
        packet_park <= park;
      end
      if (head_free) begin
        head_valid <= tail_valid | push;
      end
    end
  end

  // Queue data
  assign tail_load = push & (tail_valid | ~head_free);

  fh_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fh_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_park  <= tail_park;
      head_data  <= tail_data;
      head_bytes <= tail_bytes;
      head_last  <= tail_last;
      head_error <= tail_error;
    end else begin
      head_park  <= entry_park;
      head_data  <= push_data;
      head_bytes <= push_bytes;
      head_last  <= push_last;
      head_error <= push_error;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_park  <= entry_park;
    tail_data  <= push_data;
    tail_bytes <= push_bytes;
    tail_last  <= push_last;
    tail_error <= push_error;
  end

endmodule
