// Sequencer

module fh_seq (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [3:0]        hdr_valid,
  output logic [3:0]        hdr_ready,
  input  logic [3:0][5:0]   hdr_channel,
  input  logic [3:0][63:0]  hdr_seq,
  input  logic [3:0][15:0]  hdr_count,
  input  logic [3:0][10:0]  hdr_length,
  input  logic [3:0][63:0]  hdr_stamp,

  output logic [3:0][5:0]   header_channel,
  output logic [3:0][63:0]  header_seq,
  output logic [3:0][15:0]  header_count,
  output logic [3:0][10:0]  header_length,
  output logic [3:0][63:0]  header_stamp,

  output logic [3:0]        steer_start,
  output logic              steer_cut,
  output logic              steer_park,
  input  logic [3:0]        steer_done,

  input  logic [3:0]        cut_end,
  input  logic              cut_end_error,

  input  logic [3:0]        park_end,
  input  logic              park_end_error,
  input  logic [3:0][6:0]   park_first_cell,
  input  logic [3:0][2:0]   park_cells,

  output logic [3:0]        free_pending,
  input  logic [3:0]        free_taken,
  output logic              standby_free,
  output logic [6:0]        standby_first_cell,
  output logic [2:0]        standby_cells,
  input  logic              standby_taken,

  input  logic [7:0]        free_cells,
  output logic              reserve_valid,
  output logic [2:0]        reserve_cells,
  output logic              return_valid,
  output logic [2:0]        return_cells,

  output logic              window_read,
  output logic [5:0]        window_read_address,
  input  logic [63:0]       window_seq_read_data,
  // Bits 63:59 of the state word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       window_state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              window_write,
  output logic [5:0]        window_write_address,
  output logic [63:0]       window_seq_write_data,
  output logic [63:0]       window_state_write_data,

  output logic              desc_end_read,
  output logic [7:0]        desc_end_address,
  output logic [2:0]        desc_end_slot,
  output logic [10:0]       desc_end_entry,
  output logic              desc_end_enter,
  output logic              desc_lookup_read,
  output logic [7:0]        desc_lookup_address,
  output logic [2:0]        desc_lookup_slot,
  input  logic [6:0]        desc_lookup_cell,
  input  logic [2:0]        desc_lookup_cells,

  output logic              event_valid,
  output logic              event_gap,
  output logic              event_ready,
  output logic [5:0]        event_channel,
  output logic [63:0]       event_seq,
  output logic [63:0]       event_count,
  output logic [63:0]       event_stamp,
  output logic [6:0]        event_cell,
  input  logic              event_taken,

  input  logic              event_end,
  input  logic [5:0]        event_end_channel,

  input  logic [63:0]       time_count,
  input  logic [22:0]       gap_timeout,
  output logic [7:0]        count_event
);

  localparam logic [2:0] KIND_NONE    = 3'd0;
  localparam logic [2:0] KIND_HEADER  = 3'd1;
  localparam logic [2:0] KIND_COMMIT  = 3'd2;
  localparam logic [2:0] KIND_END     = 3'd3;
  localparam logic [2:0] KIND_RELEASE = 3'd4;
  localparam logic [2:0] KIND_TIMER   = 3'd5;
  localparam logic [2:0] KIND_OWED    = 3'd6;

  localparam logic [2:0] PARK_IDLE    = 3'd0;
  localparam logic [2:0] PARK_WRITING = 3'd1;
  localparam logic [2:0] PARK_GOOD    = 3'd2;
  localparam logic [2:0] PARK_BAD     = 3'd3;
  localparam logic [2:0] PARK_FREEING = 3'd4;

  // Parallel-prefix arithmetic for the window, since the default adder
  // mapping leaves a carry chain too long for the decision cycle

  // Subtract with a Kogge-Stone carry tree
  function automatic logic [63:0] difference(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] propagate_bits;
    logic [63:0] group_generate;
    logic [63:0] group_propagate;
    propagate_bits     = a ^ ~b;
    group_generate     = a & ~b;
    group_propagate    = propagate_bits;
    group_generate[0]  = group_generate[0] | propagate_bits[0];
    for (int span = 1; span < 64; span = span * 2) begin
      for (int position = 63; position >= span; position--) begin
        group_generate[position]  = group_generate[position]
                                  | (group_propagate[position] & group_generate[position - span]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - span];
      end
    end
    return propagate_bits ^ {group_generate[62:0], 1'b1};
  endfunction

  // Add one, or take one away, with a prefix tree over the low bits
  function automatic logic [63:0] increment(input logic [63:0] a);
    logic [63:0] ones;
    ones = a;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int position = 63; position >= span; position--) begin
        ones[position] = ones[position] & ones[position - span];
      end
    end
    return a ^ {ones[62:0], 1'b1};
  endfunction

  function automatic logic [63:0] decrement(input logic [63:0] a);
    logic [63:0] zeros;
    zeros = ~a;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int position = 63; position >= span; position--) begin
        zeros[position] = zeros[position] & zeros[position - span];
      end
    end
    return a ^ {zeros[62:0], 1'b1};
  endfunction

  // Compare with a binary tree, for the sign of a difference
  function automatic logic less_than(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] lower;
    logic [63:0] equal;
    lower = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int node = 0; node + span < 64; node = node + 2 * span) begin
        lower[node] = lower[node + span] | (equal[node + span] & lower[node]);
        equal[node] = equal[node + span] & equal[node];
      end
    end
    return lower[0];
  endfunction

  // Combine per-byte compares into a less-than, as a tree over the bytes
  function automatic logic byte_tree_lower(input logic [7:0] lower, input logic [7:0] equal);
    logic [3:0] pair_lower;
    logic [3:0] pair_equal;
    logic [1:0] quad_lower;
    logic       upper_equal;
    for (int pair = 0; pair < 4; pair++) begin
      pair_lower[pair] = lower[2 * pair + 1] | (equal[2 * pair + 1] & lower[2 * pair]);
      pair_equal[pair] = equal[2 * pair + 1] & equal[2 * pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_lower[quad] = pair_lower[2 * quad + 1] | (pair_equal[2 * quad + 1] & pair_lower[2 * quad]);
    end
    upper_equal = pair_equal[3] & pair_equal[2];
    return quad_lower[1] | (upper_equal & quad_lower[0]);
  endfunction

  // Apply a step's outcome to the window it read
  function automatic logic [122:0] window_apply(
    input logic        update,
    input logic        advance,
    input logic        jump,
    input logic        jump_armed,
    input logic        enter,
    input logic        shorten,
    input logic        flush,
    input logic        clear,
    input logic        expire,
    input logic        timer,
    input logic [63:0] ne,
    input logic [58:0] ne_high_plus,
    input logic        carry,
    input logic [4:0]  shift,
    input logic [4:0]  slot,
    input logic [63:0] seq,
    input logic [58:0] old_state,
    input logic [23:0] restart
  );
    logic [31:0] old_bitmap;
    logic        old_empty;
    logic        shifted_empty;
    logic        result_empty;
    logic [4:0]  low;
    logic [63:0] ne_out;
    logic [31:0] bitmap_out;
    logic [23:0] deadline_out;
    logic        armed_out;
    logic        flushing_out;
    logic        expired_out;

    old_bitmap    = old_state[31:0];
    old_empty     = (old_bitmap == 32'd0);
    low           = ne[4:0] + shift;
    ne_out        = ne;
    bitmap_out    = old_bitmap;
    deadline_out  = old_state[55:32];
    armed_out     = old_state[56];
    flushing_out  = old_state[57];
    expired_out   = old_state[58];

    // A timer gap stops at or below the lowest set bit, so its shifted
    // bitmap is never empty, and a jump or an entered packet leaves a bit set
    shifted_empty = ~timer & (old_bitmap[31:1] == 31'd0);
    result_empty  = advance ? shifted_empty : (old_empty & ~jump & ~enter);

    if (expire) begin
      expired_out = 1'b1;
    end
    if (advance) begin
      ne_out       = {carry ? ne_high_plus : ne[63:5], low};
      bitmap_out   = timer ? (old_bitmap >> shift) : {1'b0, old_bitmap[31:1]};
      deadline_out = restart;
      armed_out    = ~shifted_empty;
      expired_out  = 1'b0;
    end
    if (jump) begin
      ne_out       = seq;
      bitmap_out   = 32'd1;
      deadline_out = restart;
      armed_out    = jump_armed;
      flushing_out = 1'b0;
      expired_out  = 1'b0;
    end
    if (enter) begin
      bitmap_out = old_bitmap | (32'd1 << slot);
      if (old_empty & (slot != 5'd0)) begin
        deadline_out = restart;
        armed_out    = 1'b1;
        expired_out  = 1'b0;
      end
    end
    if (shorten) begin
      deadline_out = restart;
    end
    if (flush) begin
      flushing_out = 1'b1;
    end
    if (clear) begin
      armed_out   = 1'b0;
      expired_out = 1'b0;
    end

    // Clear flushing whenever the write-back leaves the bitmap empty
    if (update & result_empty) begin
      flushing_out = 1'b0;
    end
    return {ne_out, expired_out, flushing_out, armed_out, deadline_out, bitmap_out};
  endfunction

  // Header capture
  logic [3:0]       capture_valid;
  logic [3:0]       capture_decided;
  logic [3:0]       capture_cut;
  logic [3:0]       capture_load;
  logic [3:0]       capture_free;
  logic [3:0]       capture_valid_next;
  logic [3:0]       header_resolved;
  logic [3:0]       commit_done;

  // In-flight parks
  logic [3:0][2:0]  park_state;
  logic [3:0][5:0]  park_channel;
  logic [3:0][63:0] park_seq;
  logic [3:0][58:0] park_seq_below;
  logic [3:0][2:0]  park_reserved;

  // Cut-through ends waiting for their commit
  logic [3:0]       commit_pending;
  logic [3:0]       commit_error;

  // Channel flags
  logic [63:0]      synchronized;
  logic [63:0]      busy;
  logic [63:0]      head;
  logic [63:0]      busy_held;
  logic [63:0]      head_held;

  // Flag update of the last decision, applied one cycle late. Each write
  // flag is split by channel group to keep its fanout to 16 bits.
  logic [63:0]      flag_mask;
  logic             flag_busy_clear;
  logic             flag_busy_set;
  logic [3:0]       busy_clear_group;
  logic [3:0]       busy_set_group;
  logic [3:0]       head_write_group;
  logic [3:0]       op_group;
  logic [63:0]      busy_clear_mask;
  logic [63:0]      busy_set_mask;
  logic [63:0]      head_write_mask;

  // Owed gaps. A channel's flag marks the gap, whose count waits in the
  // window's deadline field. A count too wide for that field waits in the
  // one spill register instead.
  logic [63:0]      owed;
  logic [63:0]      owed_held;
  logic [3:0]       owed_set_group;
  logic [3:0]       owed_clear_group;
  logic [63:0]      owed_set_mask;
  logic [63:0]      owed_clear_mask;
  logic [63:0]      owed_ready;
  logic             owed_ready_found;
  logic [5:0]       owed_ready_index;
  logic             owed_candidate_valid;
  logic [5:0]       owed_candidate_channel;
  logic             op_owed;
  logic             spill_valid;
  logic [5:0]       spill_channel;
  logic [63:0]      spill_first;
  logic [63:0]      spill_count;
  logic             op_spill_here;
  logic             spill_load;

  // Slot picks
  logic             step_edge;
  logic [3:0]       header_waiting;
  logic             header_pick_valid;
  logic [1:0]       header_pick_lane;
  logic [1:0]       header_turn;

  logic [3:0]       commit_request;
  logic [3:0]       end_request;
  logic             owed_request;
  logic             release_request;
  logic [2:0]       pick_kind;
  logic [1:0]       pick_lane;
  logic [5:0]       pick_channel;
  logic [4:0]       pick_slot;
  logic [5:0]       scan_channel;

  logic [63:0]      release_ready;
  logic [63:0]      release_above;
  logic             release_above_found;
  logic [5:0]       release_above_index;
  logic             release_any_found;
  logic [5:0]       release_any_index;
  logic             release_candidate_valid;
  logic [5:0]       release_candidate_channel;
  logic [5:0]       release_turn;

  logic [2:0]       step_kind;
  logic [1:0]       step_lane;
  logic [5:0]       step_channel;

  // Operation in its decision cycle
  logic [2:0]       op_kind;
  logic [1:0]       op_lane;
  logic [5:0]       op_channel;
  logic [63:0]      op_seq;
  logic [58:0]      op_seq_below;
  logic [39:0]      op_seq_far_below;
  logic [2:0]       op_cells;
  logic [3:0]       op_lane_mask;
  logic [63:0]      op_channel_mask;

  // Latest step's window, forwarded until the SRAM holds it. The step's
  // outcome is registered and applied in the next cycle.
  logic             result_load;
  logic             window_last_valid;
  logic [5:0]       window_last_channel;
  logic [63:0]      window_last_ne;
  logic [58:0]      window_last_state;
  logic             result_update;
  logic             result_advance;
  logic             result_jump;
  logic             result_jump_armed;
  logic             result_enter;
  logic             result_shorten;
  logic             result_flush;
  logic             result_clear;
  logic             result_expire;
  logic             result_timer;
  logic [63:0]      result_ne;
  logic [58:0]      result_ne_high_plus;
  logic             result_carry;
  logic [4:0]       result_shift;
  logic [4:0]       result_slot;
  logic [63:0]      result_seq;
  logic [58:0]      result_state;
  logic [23:0]      result_restart;
  logic [4:0]       result_low;
  logic             result_take_step;
  logic             result_take_old;
  logic             result_take_one;
  // The bitmap and NE of the generic result are replaced by one-hot selects
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      result_applied_ne;
  logic [31:0]      result_applied_bitmap;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lookups of the operation's channel, made at its pick
  logic [5:0]       load_channel;
  logic [63:0]      load_seq;
  logic [63:0]      step_seq;
  logic             load_same;
  logic             op_same;
  logic             op_forward;
  logic             op_synchronized;
  logic             op_busy_held;
  logic [3:0][2:0]  header_cells;
  logic [3:0][58:0] header_seq_below;
  logic [3:0]       header_same;
  logic [3:0]       header_synchronized;
  logic [3:0]       header_busy;
  logic [3:0]       header_ended;
  logic             step_same;
  logic             step_synchronized;
  logic             step_busy;
  logic             step_ended;
  logic             load_synchronized;
  logic             load_busy;
  logic             load_ended;

  // Timer
  logic [23:0]      now;
  logic [23:0]      now_ahead;
  logic [23:0]      restart_deadline;
  logic [23:0]      restart_value;
  logic [23:0]      owed_shorter;
  logic [63:0]      owed_window_first;

  // Window as this operation sees it
  logic             forward;
  logic [63:0]      next_expected;
  logic [58:0]      state;
  logic [31:0]      bitmap;
  logic [23:0]      deadline;
  logic             armed;
  logic             flushing;
  logic             expired;
  logic             bitmap_empty;

  logic [63:0]      offset;
  logic [1:0][63:0] view_ne;
  logic [1:0][31:0] view_bitmap;
  logic [1:0]       view_borrow;
  logic [1:0]       view_low_equal;
  logic [1:0]       view_in_window;
  logic [1:0]       view_negative;
  logic [1:0]       view_slot_set;
  logic [1:0]       view_empty;
  logic [1:0]       view_fits;
  logic             offset_negative;
  logic             offset_in_window;
  logic             offset_zero;
  logic             offset_beyond;
  logic             overrun_fits;
  logic             slot_set;
  logic             channel_synchronized;
  logic             channel_busy;
  logic             event_free;
  logic             deadline_passed;
  // The search is never empty when the timer acts
  /* verilator lint_off UNUSEDSIGNAL */
  logic             first_set_found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]       first_set;

  // Parks of this channel in flight
  logic [3:0]       inflight_live;
  logic [3:0]       inflight_near;
  logic [3:0]       inflight_below;
  logic [63:0]      inflight_seq;
  logic [58:0]      next_high_plus;
  logic             inflight_wraps;
  logic [4:0]       inflight_slot;
  logic             inflight_lower;
  logic [31:0]      inflight_bits;
  logic             inflight_at_next;
  logic             inflight_below_any;
  logic [31:0]      timer_search;

  // Outcomes
  logic             is_header;
  logic             is_commit;
  logic             is_end;
  logic             is_release;
  logic             is_timer;
  logic             is_owed;

  logic             header_duplicate;
  logic             header_cut;
  logic             header_park_wanted;
  logic             header_retry;
  logic             header_no_room;
  logic             header_park;
  logic             header_drop;

  logic             commit_valid;
  logic             commit_good;
  logic             commit_advance;
  logic             commit_shorten;
  logic             commit_spill;
  logic             standby_go;
  logic             standby_read;
  logic             standby_fill;
  logic             standby_busy;

  logic             end_bad;
  logic             end_good;
  logic             end_sync;
  logic             end_duplicate;
  logic             end_enter;
  logic             end_flush;
  logic             end_overrun;
  logic             end_overrun_free;
  logic             gap_go;
  logic             end_overrun_gap;
  logic             end_overrun_owe;
  logic             end_overrun_spill;
  logic             end_overrun_full;
  logic             end_overrun_move;
  logic             end_free;

  logic             release_go;
  logic             owed_go;

  logic             timer_visit;
  logic             timer_clear;
  logic             timer_expire;
  logic             timer_due;
  logic             timer_gap;

  logic             advance;
  logic             jump;
  logic             window_update;
  logic             set_busy;
  logic             gap_now;
  logic [4:0]       shift_amount;
  logic             advanced_carry;
  logic [31:0]      timer_carry_mask;
  // The decision's own result is only a record, since the window takes the
  // registered copy
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      new_ne;
  logic [31:0]      new_bitmap;
  logic [23:0]      new_deadline;
  logic             new_armed;
  logic             new_flushing;
  logic             new_expired;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             release_read_pending;
  logic             release_fill_pending;
  logic [7:0]       lookup_address;
  logic [2:0]       lookup_slot;

  // Capture each header as it arrives, held until its packet is done
  assign capture_load       = hdr_valid & hdr_ready;
  assign capture_free       = (steer_done & ~capture_cut) | commit_done;
  assign capture_valid_next = (capture_valid & ~capture_free) | capture_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid   <= '0;
      capture_decided <= '0;
      capture_cut     <= '0;
      hdr_ready       <= '0;
    end else begin
      capture_valid   <= capture_valid_next;
      capture_decided <= (capture_decided | header_resolved) & ~capture_load;
      capture_cut     <= (capture_cut | (header_resolved & {4{header_cut}})) & ~capture_load;
      hdr_ready       <= ~capture_valid_next;
    end
  end

  // Load the capture register on every edge while it is empty, so its gate
  // enable is the ready flop rather than the handshake
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic capture_clk;

    fh_clock_gate u_gate (
      .clk         (clk),
      .enable      (hdr_ready[lane]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      header_channel[lane] <= hdr_channel[lane];
      header_seq[lane]     <= hdr_seq[lane];
      header_count[lane]   <= hdr_count[lane];
      header_length[lane]  <= hdr_length[lane];
      header_stamp[lane]   <= hdr_stamp[lane];
    end
  end

  // Pick a waiting header, round-robin from the lane after the last one
  assign header_waiting = capture_valid & ~capture_decided;

  always_comb begin
    header_pick_valid = 1'b0;
    header_pick_lane  = header_turn;
    for (int distance = 3; distance >= 0; distance--) begin
      if (header_waiting[2'(header_turn + 2'(distance))]) begin
        header_pick_valid = 1'b1;
        header_pick_lane  = 2'(header_turn + 2'(distance));
      end
    end
  end

  // Pick the next step, leaving out the request now being decided. Commits
  // are held back while a standby's cells are still being handed over.
  assign commit_request  = commit_pending & ~(op_lane_mask & {4{op_kind == KIND_COMMIT}}) & ~{4{standby_busy}};
  assign release_request = release_candidate_valid & ~event_valid
                         & ~((op_kind == KIND_RELEASE) & (op_channel == release_candidate_channel));
  assign owed_request    = owed_candidate_valid & ~event_valid
                         & ~((op_kind == KIND_OWED) & (op_channel == owed_candidate_channel));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      end_request[lane] = ((park_state[lane] == PARK_BAD) | (park_state[lane] == PARK_GOOD))
                        & ~((op_kind == KIND_END) & op_lane_mask[lane]);
    end
  end

  // Owed gaps go ahead of every release, so a channel's next packet follows its gap
  always_comb begin
    pick_kind    = KIND_TIMER;
    pick_lane    = 2'd0;
    pick_channel = scan_channel;
    if (release_request) begin
      pick_kind    = KIND_RELEASE;
      pick_channel = release_candidate_channel;
    end
    if (owed_request) begin
      pick_kind    = KIND_OWED;
      pick_channel = owed_candidate_channel;
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (end_request[lane]) begin
        pick_kind    = KIND_END;
        pick_lane    = 2'(lane);
        pick_channel = park_channel[lane];
      end
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (commit_request[lane]) begin
        pick_kind    = KIND_COMMIT;
        pick_lane    = 2'(lane);
        pick_channel = header_channel[lane];
      end
    end
  end

  // Read the descriptor word of a good end one cycle ahead of its window read
  assign pick_slot        = 5'(park_seq[pick_lane]);
  assign desc_end_read    = ~step_edge & (pick_kind == KIND_END) & (park_state[pick_lane] == PARK_GOOD);
  assign desc_end_address = {park_channel[pick_lane], pick_slot[4:3]};
  assign desc_end_slot    = pick_slot[2:0];
  assign desc_end_entry   = {park_first_cell[pick_lane], 1'b0, park_cells[pick_lane]};

  // Release candidate, round-robin over the channels that owe no gap
  assign release_ready = head & synchronized & ~busy & ~owed;
  assign release_above = release_ready & ({64{1'b1}} << release_turn);

  fh_first_one #(.WIDTH(64), .INDEX_WIDTH(6)) u_release_above (
    .bits  (release_above),
    .found (release_above_found),
    .index (release_above_index)
  );

  fh_first_one #(.WIDTH(64), .INDEX_WIDTH(6)) u_release_any (
    .bits  (release_ready),
    .found (release_any_found),
    .index (release_any_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      release_candidate_valid <= 1'b0;
    end else begin
      release_candidate_valid <= release_any_found;
    end
    release_candidate_channel <= release_above_found ? release_above_index : release_any_index;
  end

  // Owed-gap candidate, lowest channel first. A channel owes again only after
  // its overrun packet is released, and every owed gap goes ahead of every
  // release, so no owing channel waits for ever.
  assign owed_ready = owed & ~busy;

  fh_first_one #(.WIDTH(64), .INDEX_WIDTH(6)) u_owed_pick (
    .bits  (owed_ready),
    .found (owed_ready_found),
    .index (owed_ready_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_candidate_valid <= 1'b0;
    end else begin
      owed_candidate_valid <= owed_ready_found;
    end
    owed_candidate_channel <= owed_ready_index;
  end

  // Alternate the slots: headers on one edge, steps on the next
  always_ff @(posedge clk) begin
    if (rst) begin
      step_edge    <= 1'b0;
      header_turn  <= 2'd0;
      scan_channel <= 6'd0;
      release_turn <= 6'd0;
      step_kind    <= KIND_NONE;
      op_kind      <= KIND_NONE;
    end else begin
      step_edge <= ~step_edge;
      if (step_edge) begin
        op_kind <= step_kind;
      end else begin
        op_kind   <= header_pick_valid ? KIND_HEADER : KIND_NONE;
        step_kind <= pick_kind;
        if (header_pick_valid) begin
          header_turn <= header_pick_lane + 2'd1;
        end
        if (pick_kind == KIND_TIMER) begin
          scan_channel <= scan_channel + 6'd1;
        end
      end

      // Pass the turn on only when a release goes. A release picked while
      // the one before it is decided finds the event register taken, and
      // passing the turn then would skip its channel for a whole round.
      if (release_go) begin
        release_turn <= op_channel + 6'd1;
      end
    end
  end

  // Look up the step's owed flag and match the spill register's channel as
  // the step is loaded, to keep both out of the decision. Only a header is
  // decided in the cycle before, and a header never changes an owed gap, but
  // an overrun of the step before it may still be loading the register.
  always_ff @(posedge clk) begin
    op_owed       <= owed[step_channel];
    op_spill_here <= (spill_valid & (spill_channel == step_channel))
                   | (spill_load & (window_last_channel == step_channel));
  end

  // Prepare each waiting header's cell count and high bits less one. The
  // borrow is found per byte and then across bytes, and both levels are kept
  // as nets so the mapper does not fold them back into one long chain.
  for (genvar lane = 0; lane < 4; lane++) begin : g_below
    (* keep *) logic [6:0] byte_zero;
    (* keep *) logic [7:0] byte_borrow;
    logic [58:0] high;

    assign high = header_seq[lane][63:5];

    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      if (byte_index < 7) begin : g_zero
        assign byte_zero[byte_index] = (high[8 * byte_index +: 8] == 8'd0);
      end
      if (byte_index == 0) begin : g_first
        assign byte_borrow[byte_index] = 1'b1;
      end else begin : g_next
        assign byte_borrow[byte_index] = byte_borrow[byte_index - 1] & byte_zero[byte_index - 1];
      end
    end

    for (genvar bit_index = 0; bit_index < 59; bit_index++) begin : g_bit
      localparam int FIRST = 8 * (bit_index / 8);
      if (bit_index == FIRST) begin : g_first
        assign header_seq_below[lane][bit_index] = high[bit_index] ^ byte_borrow[bit_index / 8];
      end else begin : g_next
        assign header_seq_below[lane][bit_index] = high[bit_index]
                                                 ^ (byte_borrow[bit_index / 8] & (high[bit_index - 1:FIRST] == '0));
      end
    end

    assign header_cells[lane] = 3'((header_length[lane] + 11'd287) >> 8);
  end

  assign load_channel = step_edge ? step_channel : header_channel[header_pick_lane];
  assign step_seq     = park_seq[step_lane];
  assign load_seq     = step_edge ? step_seq : header_seq[header_pick_lane];

  always_ff @(posedge clk) begin
    if (step_edge) begin
      op_lane          <= step_lane;
      op_seq_below     <= park_seq_below[step_lane];
      op_seq_far_below <= 40'(decrement({24'd0, step_seq[63:24]}));
      op_cells         <= park_reserved[step_lane];
    end else begin
      step_lane    <= pick_lane;
      step_channel <= pick_channel;
      op_lane      <= header_pick_lane;
      op_seq_below <= header_seq_below[header_pick_lane];
      op_cells     <= header_cells[header_pick_lane];
    end
    op_channel <= load_channel;
    op_seq     <= load_seq;
  end

  // Look up the loaded channel's flags and forwarding match at the pick, with
  // the update of the operation now being decided, to keep the 64-way
  // selects and the channel compares out of the decision. Every capture
  // register and the step get their own lookup, so the pick only selects.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      header_same[lane]         = (header_channel[lane] == op_channel);
      header_synchronized[lane] = synchronized[header_channel[lane]];
      header_busy[lane]         = busy[header_channel[lane]];
      header_ended[lane]        = (event_end_channel == header_channel[lane]);
    end
  end

  assign step_same         = (step_channel == op_channel);
  assign step_synchronized = synchronized[step_channel];
  assign step_busy         = busy[step_channel];
  assign step_ended        = (event_end_channel == step_channel);

  assign load_same         = step_edge ? step_same : header_same[header_pick_lane];
  assign load_synchronized = step_edge ? step_synchronized : header_synchronized[header_pick_lane];
  assign load_busy         = step_edge ? step_busy : header_busy[header_pick_lane];
  assign load_ended        = step_edge ? step_ended : header_ended[header_pick_lane];

  // Forward whenever the loaded channel is the latest step's. A step being
  // decided now takes over the forwarding register at this edge.
  always_ff @(posedge clk) begin
    op_same         <= load_same;
    op_forward      <= result_load ? load_same : (window_last_valid & (window_last_channel == load_channel));
    op_synchronized <= load_synchronized | (load_same & end_sync);
    op_busy_held    <= load_busy & ~(event_end & load_ended);
  end

  // Window SRAMs sample the address on the edge that loads the operation
  assign window_read         = step_edge ? (step_kind != KIND_NONE) : header_pick_valid;
  assign window_read_address = load_channel;

  assign window_write_address    = window_last_channel;
  assign window_seq_write_data   = window_last_ne;
  assign window_state_write_data = {5'd0, window_last_state};

  always_comb begin
    op_lane_mask    = '0;
    op_channel_mask = '0;
    op_lane_mask[op_lane]       = 1'b1;
    op_channel_mask[op_channel] = 1'b1;
  end

  // Window state, with the latest step's window forwarded
  assign forward       = op_forward;
  assign next_expected = forward ? window_last_ne : window_seq_read_data;
  assign state         = forward ? window_last_state : window_state_read_data[58:0];
  assign bitmap        = state[31:0];
  assign deadline      = state[55:32];
  assign armed         = state[56];
  assign flushing      = state[57];
  assign expired       = state[58];

  // Compare. The window test matches the high bits of the sequence number,
  // less one on a borrow from the low bits, instead of waiting for the
  // subtraction, and the sign comes from the same high bits. Both sources of
  // the window, the SRAM and the forwarded step, are compared and the results
  // selected, so the SRAM data does not wait for the forwarding select.
  // Each byte's result is kept as a net, so the mapper builds a tree over
  // the bytes instead of one long chain.
  assign view_ne     = {window_last_ne, window_seq_read_data};
  assign view_bitmap = {window_last_state[31:0], window_state_read_data[31:0]};

  for (genvar source = 0; source < 2; source++) begin : g_view
    (* keep *) logic [7:0] high_byte_equal;
    (* keep *) logic [7:0] below_byte_equal;
    (* keep *) logic [7:0] high_byte_lower;
    (* keep *) logic [7:0] below_byte_lower;
    logic [63:0] high;
    logic [63:0] below;
    logic [63:0] expected;
    logic [7:0]  high_equal;
    logic [7:0]  below_equal;

    assign high     = {5'd0, op_seq[63:5]};
    assign below    = {5'd0, op_seq_below};
    assign expected = {5'd0, view_ne[source][63:5]};

    // Bits 57:0 give the borrow into the sign bit, bit 58
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      localparam int TOP = (byte_index == 7) ? 57 : 8 * byte_index + 7;
      assign high_byte_equal[byte_index]  = (high[8 * byte_index +: 8] == expected[8 * byte_index +: 8]);
      assign below_byte_equal[byte_index] = (below[8 * byte_index +: 8] == expected[8 * byte_index +: 8]);
      assign high_byte_lower[byte_index]  = (high[TOP:8 * byte_index] < expected[TOP:8 * byte_index]);
      assign below_byte_lower[byte_index] = (below[TOP:8 * byte_index] < expected[TOP:8 * byte_index]);
    end

    assign high_equal  = {high[57:56] == expected[57:56], high_byte_equal[6:0]};
    assign below_equal = {below[57:56] == expected[57:56], below_byte_equal[6:0]};

    assign view_borrow[source]    = (op_seq[4:0] < view_ne[source][4:0]);
    assign view_low_equal[source] = (op_seq[4:0] == view_ne[source][4:0]);
    assign view_in_window[source] = view_borrow[source] ? (below_byte_equal == 8'hff) : (high_byte_equal == 8'hff);
    assign view_negative[source]  = view_borrow[source]
                                  ? (below[58] ^ expected[58] ^ byte_tree_lower(below_byte_lower, below_equal))
                                  : (high[58] ^ expected[58] ^ byte_tree_lower(high_byte_lower, high_equal));
    assign view_slot_set[source]  = view_bitmap[source][5'(op_seq[4:0] - view_ne[source][4:0])];
    assign view_empty[source]     = (view_bitmap[source] == 32'd0);

    // Test an overrun's offset against 2^24 from bits 63:24, less one on a
    // borrow from bits 23:0, so the test does not wait for the subtraction
    assign view_fits[source] = less_than({40'd0, op_seq[23:0]}, {40'd0, view_ne[source][23:0]})
                             ? (op_seq_far_below == view_ne[source][63:24])
                             : (op_seq[63:24] == view_ne[source][63:24]);
  end

  assign bitmap_empty     = forward ? view_empty[1] : view_empty[0];
  assign offset           = difference(op_seq, next_expected);
  assign offset_negative  = forward ? view_negative[1] : view_negative[0];
  assign offset_in_window = forward ? view_in_window[1] : view_in_window[0];
  assign offset_zero      = offset_in_window & (forward ? view_low_equal[1] : view_low_equal[0]);
  assign offset_beyond    = ~offset_negative & ~offset_in_window;
  assign overrun_fits     = forward ? view_fits[1] : view_fits[0];
  assign slot_set         = forward ? view_slot_set[1] : view_slot_set[0];

  // Apply the busy update of the operation just ahead here, not at the pick,
  // so the pick does not wait for the decision
  assign channel_synchronized = op_synchronized;
  assign channel_busy         = (op_busy_held & ~(op_same & flag_busy_clear)) | (op_same & flag_busy_set);
  assign event_free           = ~event_valid;
  assign deadline_passed      = ~(now[23] ^ deadline[23] ^ less_than({41'd0, now[22:0]}, {41'd0, deadline[22:0]}));

  // Find parks of this channel not yet through their end step. A park is in
  // the window when its bits 63:5 equal those of next expected, or when its
  // low bits wrap and its bits 63:5 less one equal them, which avoids a
  // 64-bit subtractor per lane.

  always_comb begin
    inflight_bits  = '0;
    inflight_below = '0;
    for (int lane = 0; lane < 4; lane++) begin
      inflight_live[lane] = ((park_state[lane] == PARK_WRITING) | (park_state[lane] == PARK_GOOD))
                          & (park_channel[lane] == op_channel);
      inflight_seq        = park_seq[lane];
      inflight_wraps      = (inflight_seq[4:0] < next_expected[4:0]);
      inflight_slot       = inflight_seq[4:0] - next_expected[4:0];
      inflight_lower      = inflight_seq[63] ^ op_seq[63]
                          ^ less_than({1'b0, inflight_seq[62:0]}, {1'b0, op_seq[62:0]});
      inflight_near[lane] = inflight_live[lane]
                          & ((inflight_wraps & (park_seq_below[lane] == next_expected[63:5]))
                           | (~inflight_wraps & (inflight_seq[63:5] == next_expected[63:5])));
      inflight_bits       = inflight_bits | ({31'd0, inflight_near[lane]} << inflight_slot);
      inflight_below[lane] = inflight_live[lane] & ~op_lane_mask[lane] & inflight_lower;
    end
  end

  assign inflight_at_next   = inflight_bits[0];
  assign inflight_below_any = (inflight_below != 4'd0);
  assign timer_search       = bitmap | inflight_bits;

  fh_first_one #(.WIDTH(32), .INDEX_WIDTH(5)) u_first_set (
    .bits  (timer_search),
    .found (first_set_found),
    .index (first_set)
  );

  assign is_header  = (op_kind == KIND_HEADER);
  assign is_commit  = (op_kind == KIND_COMMIT);
  assign is_end     = (op_kind == KIND_END);
  assign is_release = (op_kind == KIND_RELEASE);
  assign is_timer   = (op_kind == KIND_TIMER);
  assign is_owed    = (op_kind == KIND_OWED);

  // Header decision
  assign header_duplicate   = is_header & channel_synchronized & (offset_negative | (offset_in_window & slot_set));
  assign header_cut         = is_header & channel_synchronized & offset_zero & ~slot_set & ~channel_busy;
  assign header_park_wanted = is_header & ~header_duplicate & ~header_cut;
  assign header_retry       = header_park_wanted & (park_state[op_lane] != PARK_IDLE);
  assign header_no_room     = header_park_wanted & ~header_retry & (free_cells < {5'd0, op_cells});
  assign header_park        = header_park_wanted & ~header_retry & ~header_no_room;
  assign header_drop        = header_duplicate | header_no_room;
  assign header_resolved    = op_lane_mask & {4{header_cut | header_park | header_drop}};

  // Commit of a cut-through packet. A good end frees a standby copy in bit 0,
  // except on a channel that owes a gap, whose window an overrun has already
  // moved. There it only takes the delivered number out of the gap.
  assign commit_valid   = is_commit & commit_pending[op_lane] & ~standby_busy;
  assign commit_good    = commit_valid & ~commit_error[op_lane];
  assign commit_advance = commit_good & ~op_owed;
  assign commit_shorten = commit_good & op_owed & ~op_spill_here;
  assign commit_spill   = commit_good & op_spill_here;
  assign commit_done    = op_lane_mask & {4{commit_valid}};
  assign standby_go     = commit_advance & bitmap[0];

  // End of a parked packet. An overrun moves the window at once and owes its
  // gap when it cannot send it. A count of 2^24 or more is owed in the spill
  // register, and the overrun is freed when another channel holds it.
  assign gap_go            = ~channel_busy & event_free;
  assign end_bad           = is_end & (park_state[op_lane] == PARK_BAD);
  assign end_good          = is_end & (park_state[op_lane] == PARK_GOOD);
  assign end_sync          = end_good & ~channel_synchronized;
  assign end_duplicate     = end_good & channel_synchronized & (offset_negative | (offset_in_window & slot_set));
  assign end_enter         = end_good & channel_synchronized & offset_in_window & ~slot_set;
  assign end_flush         = end_good & channel_synchronized & offset_beyond & ~bitmap_empty;
  assign end_overrun       = end_good & channel_synchronized & offset_beyond & bitmap_empty;
  assign end_overrun_free  = end_overrun & inflight_below_any;
  assign end_overrun_gap   = end_overrun & ~inflight_below_any & gap_go;
  assign end_overrun_owe   = end_overrun & ~inflight_below_any & ~gap_go & overrun_fits;
  assign end_overrun_spill = end_overrun & ~inflight_below_any & ~gap_go & ~overrun_fits & ~spill_valid;
  assign end_overrun_full  = end_overrun & ~inflight_below_any & ~gap_go & ~overrun_fits & spill_valid;
  assign end_overrun_move  = end_overrun_gap | end_overrun_owe | end_overrun_spill;
  assign end_free          = end_bad | end_duplicate | end_flush | end_overrun_free | end_overrun_full;

  // Release of bit 0
  assign release_go = is_release & channel_synchronized & bitmap[0] & ~channel_busy & event_free;

  // Owed gap, once its channel and the event register are free
  assign owed_go = is_owed & op_owed & ~channel_busy & event_free;

  // Timer visit: an empty bitmap only clears the flags, a passed deadline
  // is kept as expired, and the gap waits for a free channel and hole
  assign timer_visit  = is_timer & channel_synchronized;
  assign timer_clear  = timer_visit & bitmap_empty & (armed | flushing | expired);
  assign timer_expire = timer_visit & ~bitmap_empty & armed & ~expired & deadline_passed;
  assign timer_due    = (armed & (expired | deadline_passed)) | flushing;
  assign timer_gap    = timer_visit & ~bitmap_empty & timer_due & ~channel_busy & ~bitmap[0] & ~inflight_at_next & event_free;

  // New window state
  assign advance        = commit_advance | release_go | timer_gap;
  assign jump           = end_sync | end_overrun_move;
  assign window_update  = advance | jump | end_enter | end_flush | timer_clear | timer_expire | commit_shorten;
  assign set_busy       = header_cut | release_go | timer_gap | end_overrun_gap | owed_go;
  assign gap_now        = timer_gap | end_overrun_gap | owed_go;
  assign shift_amount   = is_timer ? first_set : 5'd1;
  assign next_high_plus = 59'(increment({5'd0, next_expected[63:5]}));

  // Write an owed gap's count into the deadline field at the overrun, and
  // one less at a good commit. The timer leaves the field alone while bit 0
  // holds the overrun packet, and the next advance restarts it.
  assign owed_shorter  = 24'(decrement({40'd0, deadline}));
  assign restart_value = (is_commit & op_owed) ? owed_shorter
                       : ((is_end & offset_beyond & ~gap_go) ? offset[23:0] : restart_deadline);

  // Find the carry of a timer's advance from the search bits themselves: it
  // carries when no bit at or below 31 less the low bits of NE is set.
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      timer_carry_mask[position] = (5'(position) <= ~next_expected[4:0]);
    end
  end

  assign advanced_carry = is_timer ? ((timer_search & timer_carry_mask) == 32'd0) : (next_expected[4:0] == 5'd31);

  // Keep the decision's own result as the record of what the window becomes
  assign {new_ne, new_expired, new_flushing, new_armed, new_deadline, new_bitmap}
    = window_apply(window_update, advance, jump, end_overrun_move, end_enter, commit_shorten, end_flush,
                   timer_clear, timer_expire, is_timer, next_expected, next_high_plus, advanced_carry,
                   shift_amount, offset[4:0], op_seq, state, restart_value);

  // Register every step's outcome and the window it read, and apply them in
  // the next cycle. A step that changes nothing leaves the same window, so
  // the forwarding register can follow every step.
  assign result_load = (op_kind != KIND_NONE) & (op_kind != KIND_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_last_valid <= 1'b0;
      window_write      <= 1'b0;
    end else begin
      window_write <= window_update;
      if (result_load) begin
        window_last_valid <= 1'b1;
      end
    end
    if (result_load) begin
      window_last_channel <= op_channel;
      result_update       <= window_update;
      result_advance      <= advance;
      result_jump         <= jump;
      result_jump_armed   <= end_overrun_move;
      result_enter        <= end_enter;
      result_shorten      <= commit_shorten;
      result_flush        <= end_flush;
      result_clear        <= timer_clear;
      result_expire       <= timer_expire;
      result_timer        <= is_timer;
      result_ne           <= next_expected;
      result_ne_high_plus <= next_high_plus;
      result_carry        <= advanced_carry;
      result_shift        <= shift_amount;
      result_slot         <= offset[4:0];
      result_seq          <= op_seq;
      result_state        <= state;
      result_restart      <= restart_value;
    end
  end

  assign {result_applied_ne, window_last_state[58:32], result_applied_bitmap}
    = window_apply(result_update, result_advance, result_jump, result_jump_armed, result_enter, result_shorten,
                   result_flush, result_clear, result_expire, result_timer, result_ne, result_ne_high_plus,
                   result_carry, result_shift, result_slot, result_seq, result_state, result_restart);

  // Select NE and the bitmap, which the next decision compares at once, with
  // one-hot terms. The selects are registered once for every 16 bits, and
  // kept apart, so that no select has to be buffered to 64 loads.
  assign result_low = result_ne[4:0] + result_shift;

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_take_step   <= advance;
      result_take_old    <= ~jump & ~advance;
      result_take_one    <= jump;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_apply_ne
    logic take_seq;
    logic take_step;
    logic carry;
    logic take_plus;
    logic take_same;

    (* keep *) always_ff @(posedge clk) begin
      if (result_load) begin
        take_seq  <= jump;
        take_step <= advance;
        carry     <= advanced_carry;
      end
    end

    assign take_plus = take_step & carry;
    assign take_same = ~take_seq & ~take_plus;

    for (genvar bit_index = 16 * part; bit_index < 16 * part + 16; bit_index++) begin : g_bit
      if (bit_index < 5) begin : g_low
        assign window_last_ne[bit_index] = (take_seq & result_seq[bit_index])
                                         | (result_take_step & result_low[bit_index])
                                         | (result_take_old & result_ne[bit_index]);
      end else begin : g_high
        assign window_last_ne[bit_index] = (take_seq & result_seq[bit_index])
                                         | (take_plus & result_ne_high_plus[bit_index - 5])
                                         | (take_same & result_ne[bit_index]);
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_apply_bitmap
    logic take_step;
    logic take_search;
    logic take_enter;
    logic take_old;
    logic [15:0] searched;
    logic [15:0] entered;

    (* keep *) always_ff @(posedge clk) begin
      if (result_load) begin
        take_step   <= advance & ~is_timer;
        take_search <= advance & is_timer;
        take_enter  <= end_enter;
        take_old    <= ~jump & ~advance & ~end_enter;
      end
    end

    assign searched = 16'(result_state[31:0] >> (16 * part + result_shift));
    assign entered  = 16'((32'd1 << result_slot) >> (16 * part));

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      localparam int POSITION = 16 * part + bit_index;
      if (POSITION == 0) begin : g_first
        assign window_last_state[POSITION] = result_take_one | (take_step & result_state[1])
                                           | (take_search & searched[bit_index])
                                           | ((take_enter | take_old) & result_state[0])
                                           | (take_enter & entered[bit_index]);
      end else if (POSITION == 31) begin : g_last
        assign window_last_state[POSITION] = (take_search & searched[bit_index])
                                           | ((take_enter | take_old) & result_state[POSITION])
                                           | (take_enter & entered[bit_index]);
      end else begin : g_middle
        assign window_last_state[POSITION] = (take_step & result_state[POSITION + 1])
                                           | (take_search & searched[bit_index])
                                           | ((take_enter | take_old) & result_state[POSITION])
                                           | (take_enter & entered[bit_index]);
      end
    end
  end

  // Restart value of the gap deadline, as of the edge that stores it
  always_ff @(posedge clk) begin
    if (rst) begin
      now       <= 24'd0;
      now_ahead <= 24'd1;
    end else begin
      now       <= 24'(increment({40'd0, now}));
      now_ahead <= 24'(increment({40'd0, now_ahead}));
    end
    restart_deadline <= now_ahead + {1'b0, gap_timeout};
  end

  // Channel flags. The decision's busy and head results reach the vectors
  // one cycle late, and the flags in between keep the vectors current for
  // the release picker and the next pick. The new head bit is bit 0 of the
  // window applied in that cycle.
  assign op_group = 4'd1 << op_channel[5:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_busy_clear  <= 1'b0;
      flag_busy_set    <= 1'b0;
      busy_clear_group <= '0;
      busy_set_group   <= '0;
      head_write_group <= '0;
      owed_set_group   <= '0;
      owed_clear_group <= '0;
    end else begin
      flag_busy_clear  <= commit_valid;
      flag_busy_set    <= set_busy;
      busy_clear_group <= op_group & {4{commit_valid}};
      busy_set_group   <= op_group & {4{set_busy}};
      head_write_group <= op_group & {4{window_update}};
      owed_set_group   <= op_group & {4{end_overrun_owe | end_overrun_spill}};
      owed_clear_group <= op_group & {4{owed_go}};
    end
    flag_mask <= op_channel_mask;
  end

  always_comb begin
    for (int channel = 0; channel < 64; channel++) begin
      busy_clear_mask[channel] = flag_mask[channel] & busy_clear_group[channel / 16];
      busy_set_mask[channel]   = flag_mask[channel] & busy_set_group[channel / 16];
      head_write_mask[channel] = flag_mask[channel] & head_write_group[channel / 16];
      owed_set_mask[channel]   = flag_mask[channel] & owed_set_group[channel / 16];
      owed_clear_mask[channel] = flag_mask[channel] & owed_clear_group[channel / 16];
    end
  end

  assign busy = (busy_held & ~busy_clear_mask) | busy_set_mask;
  assign head = (head_held & ~head_write_mask) | (head_write_mask & {64{window_last_state[0]}});
  assign owed = (owed_held & ~owed_clear_mask) | owed_set_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      synchronized <= '0;
      busy_held    <= '0;
      head_held    <= '0;
      owed_held    <= '0;
    end else begin
      synchronized <= synchronized | (op_channel_mask & {64{end_sync}});
      busy_held    <= busy & ~({63'd0, event_end} << event_end_channel);
      head_held    <= head;
      owed_held    <= owed;
    end
  end

  // In-flight parks and pending commits
  always_ff @(posedge clk) begin
    if (rst) begin
      park_state     <= '0;
      commit_pending <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (header_park & op_lane_mask[lane]) begin
          park_state[lane] <= PARK_WRITING;
        end
        if (park_end[lane]) begin
          park_state[lane] <= park_end_error ? PARK_BAD : PARK_GOOD;
        end
        if (op_lane_mask[lane] & (end_enter | end_sync | end_overrun_move)) begin
          park_state[lane] <= PARK_IDLE;
        end
        if (op_lane_mask[lane] & end_free) begin
          park_state[lane] <= PARK_FREEING;
        end
        if (free_taken[lane]) begin
          park_state[lane] <= PARK_IDLE;
        end
      end
      commit_pending <= (commit_pending & ~commit_done) | cut_end;
    end
  end

  // An idle park register follows the operation, and holds it from the park decision on
  for (genvar lane = 0; lane < 4; lane++) begin : g_park
    logic park_clk;

    fh_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_state[lane] == PARK_IDLE),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      park_channel[lane]   <= op_channel;
      park_seq[lane]       <= op_seq;
      park_seq_below[lane] <= op_seq_below;
      park_reserved[lane]  <= op_cells;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (cut_end[lane]) begin
        commit_error[lane] <= cut_end_error;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      free_pending[lane] = (park_state[lane] == PARK_FREEING);
    end
  end

  // Look up the slot of bit 0 for a release or a standby to free. The read
  // takes the cycle after the decision, which an end step would use for its
  // write, so only one of them can fall in any cycle.
  assign desc_end_enter      = end_enter | end_sync | end_overrun_move;
  assign desc_lookup_read    = release_read_pending | standby_read;
  assign desc_lookup_address = lookup_address;
  assign desc_lookup_slot    = lookup_slot;

  always_ff @(posedge clk) begin
    lookup_address <= {op_channel, next_expected[4:3]};
    lookup_slot    <= next_expected[2:0];
  end

  // Standby copy freed by a good commit, handed to the free engine
  assign standby_busy = standby_read | standby_fill | standby_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      standby_read <= 1'b0;
      standby_fill <= 1'b0;
      standby_free <= 1'b0;
    end else begin
      standby_read <= standby_go;
      standby_fill <= standby_read;
      if (standby_fill) begin
        standby_free <= 1'b1;
      end else if (standby_taken) begin
        standby_free <= 1'b0;
      end
    end
    if (standby_fill) begin
      standby_first_cell <= desc_lookup_cell;
      standby_cells      <= desc_lookup_cells;
    end
  end

  // Spill register, moved up by a good commit of its channel. An overrun
  // loads it in the cycle after its decision from the registered step outcome.
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_valid <= 1'b0;
      spill_load  <= 1'b0;
    end else begin
      spill_load <= end_overrun_spill;
      if (spill_load) begin
        spill_valid <= 1'b1;
      end else if (owed_go & op_spill_here) begin
        spill_valid <= 1'b0;
      end
    end
    if (spill_load) begin
      spill_channel <= window_last_channel;
      spill_first   <= result_ne;
      spill_count   <= difference(result_seq, result_ne);
    end else if (commit_spill) begin
      spill_first <= increment(spill_first);
      spill_count <= decrement(spill_count);
    end
  end

  // First number of a gap owed in the window, which ends below next expected
  assign owed_window_first = difference(next_expected, {40'd0, deadline});

  // Event for stream 4, one at a time: a release waits for its descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid          <= 1'b0;
      event_ready          <= 1'b0;
      release_read_pending <= 1'b0;
      release_fill_pending <= 1'b0;
    end else begin
      release_read_pending <= release_go;
      release_fill_pending <= release_read_pending;
      if (release_go | gap_now) begin
        event_valid <= 1'b1;
        event_ready <= gap_now;
      end else if (event_taken) begin
        event_valid <= 1'b0;
      end
      if (release_fill_pending) begin
        event_ready <= 1'b1;
      end
    end
  end

  // A free event register follows every decision and holds the one that fills it
  logic event_clk;

  fh_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (~event_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_gap     <= gap_now;
    event_channel <= op_channel;
    event_seq     <= is_owed ? (op_spill_here ? spill_first : owed_window_first) : next_expected;
    event_count   <= is_owed ? (op_spill_here ? spill_count : {40'd0, deadline})
                             : (is_timer ? {59'd0, first_set} : offset);
    event_stamp   <= time_count;
  end

  always_ff @(posedge clk) begin
    if (release_fill_pending) begin
      event_cell <= desc_lookup_cell;
    end
  end

  // Decision results for steering, the cell count and the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      steer_start   <= '0;
      steer_cut     <= 1'b0;
      steer_park    <= 1'b0;
      reserve_valid <= 1'b0;
      return_valid  <= 1'b0;
      count_event   <= '0;
    end else begin
      steer_start    <= header_resolved;
      steer_cut      <= header_cut;
      steer_park     <= header_park;
      reserve_valid  <= header_park;
      return_valid   <= end_free;
      count_event[0] <= header_cut;
      count_event[1] <= end_enter | end_sync | end_overrun_move;
      count_event[2] <= release_go;
      count_event[3] <= gap_now;
      count_event[4] <= header_duplicate | end_duplicate | standby_go;
      count_event[5] <= end_flush | end_overrun;
      count_event[6] <= header_no_room;
      count_event[7] <= (commit_valid & ~commit_good) | end_bad;
    end
    reserve_cells <= op_cells;
    return_cells  <= op_cells - park_cells[op_lane];
  end

endmodule
