// Hiunchuli-FH reference model

package fh_ref_model_pkg;

  typedef longint unsigned u64;

  localparam int TYPE_CUT     = 0;
  localparam int TYPE_RELEASE = 1;
  localparam int TYPE_GAP     = 2;
  localparam int WINDOW       = 32;
  localparam int CELLS        = 128;
  localparam u64 SPILL_OFFSET = 64'd1 << 24;

  // Hash for payload and session bytes
  function automatic int unsigned mix(u64 value, int salt);
    u64 x;
    x = value ^ (u64'(salt) * 64'h9E37_79B9_7F4A_7C15);
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  // UDP payload byte of a packet, the same on both feeds
  function automatic byte unsigned payload_byte(int channel, u64 seq, int count, int index);
    int unsigned word;
    if (index < 8) begin
      return seq[63 - 8 * index -: 8];
    end
    if (index == 8) begin
      return count[15:8];
    end
    if (index == 9) begin
      return count[7:0];
    end
    word = mix(seq + u64'(channel) * 64'h1_0000_0001, index / 4);
    return word[8 * (index % 4) +: 8];
  endfunction

  // One copy of a packet as the bench sent it
  class fh_copy;
    int lane;
    bit good;
    bit eligible;
    u64 first_in;
    u64 last_in;
    int epoch;
  endclass

  // One sequence number of one channel
  class fh_packet;
    int channel;
    u64 seq;
    int length;
    int count;
    fh_copy copies[$];
    int delivered_epoch;
    int event_type;
    int event_lane;
    u64 event_edge;
    bit event_after_idle;
    u64 event_stamp;

    function new(int channel, u64 seq, int length, int count);
      this.channel = channel;
      this.seq = seq;
      this.length = length;
      this.count = count;
      delivered_epoch = -1;
    endfunction
  endclass

  class fh_gap;
    u64 first;
    u64 count;
    u64 stamp;
    u64 start;
    int epoch;
  endclass

  // Event as logged per channel
  class fh_logged;
    int kind;
    u64 seq;
    u64 count;
    bit bad;
    u64 start;
    u64 finish;
  endclass

  class fh_channel;
    fh_packet packets[u64];
    fh_gap gaps[$];
    fh_logged log[$];
    bit synced;
    u64 next_seq;
    u64 first_seq;
    bit open;
    bit overrun_possible;
    bit overrun_excused;
    bit spill_pending;
    bit have_low;
    u64 low_seq;
  endclass

  // Event being assembled on one tid
  class fh_stream;
    bit active;
    int beat;
    int kind;
    int lane;
    int channel;
    u64 seq;
    int length;
    int count;
    int bytes;
    u64 start;
    bit after_idle;
    u64 stamp;
    fh_packet packet;
  endclass

  class fh_ref_model;
    int errors;
    int epoch;
    u64 epoch_start;
    u64 gap_timeout;
    bit loss_allowed;
    bit truncation_allowed;
    int margin;
    int events[3];
    int bad_events;
    fh_channel channels[64];
    fh_stream streams[8];

    function new();
      foreach (channels[i]) begin
        channels[i] = new();
      end
      foreach (streams[i]) begin
        streams[i] = new();
      end
      gap_timeout = 64'h2000;
      margin = 150;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL: %s", text);
      end
    endfunction

    // Packet of a channel, made on first use
    function fh_packet packet(int channel, u64 seq, int length, int count);
      fh_channel chan;
      chan = channels[channel];
      if (!chan.packets.exists(seq)) begin
        fh_packet created;
        created = new(channel, seq, length, count);
        chan.packets[seq] = created;
      end
      return chan.packets[seq];
    endfunction

    function fh_packet find(int channel, u64 seq);
      if (channels[channel].packets.exists(seq)) begin
        return channels[channel].packets[seq];
      end
      return null;
    endfunction

    // Record a copy when its first beat enters the block
    function fh_copy start_copy(int channel, u64 seq, int lane, bit good, bit eligible, u64 first_in);
      fh_copy item;
      fh_packet target;
      target = find(channel, seq);
      if (target == null) begin
        fail($sformatf("bench: copy of channel %0d sequence %0d sent without its packet", channel, seq));
        return null;
      end
      item = new();
      item.lane = lane;
      item.good = good;
      item.eligible = eligible;
      item.first_in = first_in;
      item.last_in = '1;
      item.epoch = epoch;
      target.copies.push_back(item);
      return item;
    endfunction

    // Complete a copy when its last beat has entered
    function void finish_copy(fh_copy item, int channel, u64 seq, bit eligible, u64 last_in);
      fh_channel chan;
      if (item == null) begin
        return;
      end
      chan = channels[channel];
      item.eligible = eligible;
      item.last_in = last_in;
      item.epoch = epoch;
      if (!item.good) begin
        return;
      end

      // Flag a channel whose copies may lie 32 or more ahead of its window
      if (chan.synced) begin
        if (longint'(seq - chan.next_seq) >= WINDOW) begin
          chan.overrun_possible = 1;
          if (lower_pending(chan, seq, last_in) || spill_taken(channel, seq - chan.next_seq)) begin
            chan.overrun_excused = 1;
          end
        end
      end else begin
        if (!chan.have_low || longint'(seq - chan.low_seq) < 0) begin
          chan.low_seq = seq;
          chan.have_low = 1;
        end
        if (longint'(seq - chan.low_seq) >= WINDOW) begin
          chan.overrun_possible = 1;
          if (lower_pending(chan, seq, last_in) || spill_taken(channel, seq - chan.low_seq)) begin
            chan.overrun_excused = 1;
          end
        end
      end
    endfunction

    // A gap of 2^24 or more numbers waits in the one spill register, so such an overrun is
    // freed while another channel's may still be owed. The offset here is taken from the
    // events seen so far, so it is never below the block's own.
    function bit spill_taken(int channel, u64 offset);
      bit taken;
      taken = 0;
      if (offset < SPILL_OFFSET) begin
        return 0;
      end
      foreach (channels[c]) begin
        if (c != channel && channels[c].spill_pending) begin
          taken = 1;
        end
      end
      channels[channel].spill_pending = 1;
      return taken;
    endfunction

    // An overrun may be freed only while a lower packet of its channel is parked or still
    // being written. The test is loose on purpose: any lower good copy that started by the
    // overrun's end step, plus the margin, and has not come out yet counts.
    function bit lower_pending(fh_channel chan, u64 seq, u64 last_in);
      foreach (chan.packets[p]) begin
        fh_packet target;
        target = chan.packets[p];
        if (longint'(p - seq) >= 0 || target.delivered_epoch == epoch) begin
          continue;
        end
        if (chan.synced && longint'(p - chan.next_seq) < 0) begin
          continue;
        end
        foreach (target.copies[i]) begin
          if (target.copies[i].good && target.copies[i].epoch == epoch
              && target.copies[i].first_in <= last_in + u64'(margin)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Core reset: events in progress are cut off and every channel restarts
    function void core_reset(u64 now);
      epoch++;
      epoch_start = now;
      events = '{0, 0, 0};
      bad_events = 0;
      foreach (streams[i]) begin
        streams[i].active = 0;
      end
      foreach (channels[i]) begin
        channels[i].synced = 0;
        channels[i].open = 0;
        channels[i].overrun_possible = 0;
        channels[i].overrun_excused = 0;
        channels[i].spill_pending = 0;
        channels[i].have_low = 0;
      end
    endfunction

    function fh_copy copy_from(fh_packet target, int lane, bit want_good);
      foreach (target.copies[i]) begin
        if (target.copies[i].lane == lane && (!want_good || target.copies[i].good)) begin
          return target.copies[i];
        end
      end
      return null;
    endfunction

    // Bad end of a packet that the bench sent good is allowed only where a stall or a reset can cut it
    function bit bad_end_allowed(fh_packet target, int lane);
      if (truncation_allowed) begin
        return 1;
      end
      foreach (target.copies[i]) begin
        if (target.copies[i].lane == lane && (!target.copies[i].good || !target.copies[i].eligible)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void log_event(fh_channel chan, int kind, u64 seq, u64 count, bit bad, u64 start, u64 finish);
      fh_logged entry;
      entry = new();
      entry.kind = kind;
      entry.seq = seq;
      entry.count = count;
      entry.bad = bad;
      entry.start = start;
      entry.finish = finish;
      chan.log.push_back(entry);
    endfunction

    // A gap never covers a packet whose good copy started in time to be decided before it
    function void check_gap(int channel, u64 first, u64 count, u64 stamp);
      fh_channel chan;
      u64 earliest;
      bit found;
      chan = channels[channel];
      foreach (chan.packets[seq]) begin
        fh_packet target;
        target = chan.packets[seq];
        if (seq - first >= count) begin
          continue;
        end
        foreach (target.copies[i]) begin
          fh_copy item;
          item = target.copies[i];
          if (item.good && item.eligible && item.epoch == epoch && item.first_in + u64'(margin) < stamp
              && !loss_allowed && !chan.overrun_possible) begin
            fail($sformatf("channel %0d: gap from %0d (%0d missing, declared at count %0d) covers sequence %0d, whose good copy on lane %0d started at count %0d",
                           channel, first, count, stamp, seq, item.lane, item.first_in));
          end
        end
      end

      // Overrun gaps are 32 or more long, and flushing follows an overrun
      if (count >= WINDOW) begin
        if (!chan.overrun_possible) begin
          fail($sformatf("channel %0d: gap of %0d from %0d, but no copy was 32 or more ahead", channel, count, first));
        end
        return;
      end
      if (chan.overrun_possible) begin
        return;
      end

      // Timer gaps: the timer starts no earlier than the first parked packet above the hole was in
      found = 0;
      earliest = '1;
      foreach (chan.packets[seq]) begin
        fh_packet target;
        target = chan.packets[seq];
        if (seq - first < count || seq - first >= WINDOW) begin
          continue;
        end
        foreach (target.copies[i]) begin
          if (target.copies[i].epoch == epoch && target.copies[i].good && target.copies[i].last_in <= stamp) begin
            found = 1;
            if (target.copies[i].last_in < earliest) begin
              earliest = target.copies[i].last_in;
            end
          end
        end
      end
      if (!found) begin
        fail($sformatf("channel %0d: gap from %0d (%0d missing) with no good packet above it", channel, first, count));
      end else if (stamp < earliest + gap_timeout) begin
        fail($sformatf("channel %0d: gap from %0d declared at count %0d, before the timeout of %0d after count %0d",
                       channel, first, stamp, gap_timeout, earliest));
      end
    endfunction

    // One transferred beat of the event stream
    function void beat(int tid, bit [127:0] data, bit [15:0] keep, bit last, bit user, u64 now, bit after_idle);
      fh_stream st;
      fh_channel chan;
      if (tid > 4) begin
        fail($sformatf("beat on tid %0d", tid));
        return;
      end
      st = streams[tid];

      // Header beat 0
      if (!st.active) begin
        st.kind = data[7:0];
        st.lane = data[15:8];
        st.channel = data[21:16];
        st.count = data[47:32];
        st.length = data[58:48];
        st.seq = data[127:64];
        st.start = now;
        st.after_idle = after_idle;
        st.bytes = 0;
        st.beat = 1;
        st.active = 1;
        st.packet = null;
        if (keep != 16'hFFFF || user || last) begin
          fail($sformatf("tid %0d: header beat 0 with tkeep %h, tuser %0d, tlast %0d", tid, keep, user, last));
        end
        if (data[31:22] != 0 || data[63:59] != 0) begin
          fail($sformatf("tid %0d: reserved header bits set: %h", tid, data[63:0]));
        end
        if (tid < 4 && (st.kind != TYPE_CUT || st.lane != tid)) begin
          fail($sformatf("tid %0d: event of type %0d from lane %0d", tid, st.kind, st.lane));
        end
        if (tid == 4 && st.kind != TYPE_RELEASE && st.kind != TYPE_GAP) begin
          fail($sformatf("tid 4: event of type %0d", st.kind));
        end
        if (st.kind == TYPE_GAP && (st.lane != 0 || st.count != 0 || st.length != 0)) begin
          fail($sformatf("gap with lane %0d, count %0d, length %0d", st.lane, st.count, st.length));
        end
        chan = channels[st.channel];
        if (chan.open) begin
          fail($sformatf("channel %0d: event for %0d starts while another of its events is open", st.channel, st.seq));
        end
        chan.open = 1;
        if (!chan.synced) begin
          if (st.kind != TYPE_RELEASE) begin
            fail($sformatf("channel %0d: first event since reset is of type %0d, not a released packet", st.channel, st.kind));
          end
          chan.synced = 1;
          chan.first_seq = st.seq;
          chan.next_seq = st.seq;
        end else if (st.seq != chan.next_seq) begin
          fail($sformatf("channel %0d: event of type %0d for %0d, expected %0d", st.channel, st.kind, st.seq, chan.next_seq));
        end
        if (st.kind != TYPE_GAP) begin
          st.packet = find(st.channel, st.seq);
          if (st.packet == null) begin
            fail($sformatf("channel %0d: packet %0d was never sent", st.channel, st.seq));
          end else begin
            if (st.length != st.packet.length || st.count != st.packet.count) begin
              fail($sformatf("channel %0d packet %0d: length %0d count %0d, sent %0d and %0d",
                             st.channel, st.seq, st.length, st.count, st.packet.length, st.packet.count));
            end
            if (copy_from(st.packet, st.lane, 0) == null) begin
              fail($sformatf("channel %0d packet %0d: lane %0d sent no copy", st.channel, st.seq, st.lane));
            end
          end
        end
        return;
      end

      chan = channels[st.channel];

      // Header beat 1
      if (st.beat == 1) begin
        st.stamp = data[63:0];
        st.beat = 2;
        if (keep != 16'hFFFF || user) begin
          fail($sformatf("tid %0d: header beat 1 with tkeep %h, tuser %0d", tid, keep, user));
        end
        if (st.stamp > st.start) begin
          fail($sformatf("channel %0d: stamp %0d above the count %0d at header beat 0", st.channel, st.stamp, st.start));
        end
        if (st.kind == TYPE_GAP) begin
          if (!last) begin
            fail($sformatf("channel %0d: gap event without tlast on beat 1", st.channel));
          end
          if (data[127:64] == 0) begin
            fail($sformatf("channel %0d: gap of zero length", st.channel));
          end
          if (st.stamp < epoch_start) begin
            fail($sformatf("channel %0d: gap stamp %0d before the reset at %0d", st.channel, st.stamp, epoch_start));
          end
          check_gap(st.channel, st.seq, data[127:64], st.stamp);
          begin
            fh_gap record;
            record = new();
            record.first = st.seq;
            record.count = data[127:64];
            record.stamp = st.stamp;
            record.start = st.start;
            record.epoch = epoch;
            chan.gaps.push_back(record);
          end
          log_event(chan, TYPE_GAP, st.seq, data[127:64], 0, st.start, now);
          if (data[127:64] >= SPILL_OFFSET - 1) begin
            chan.spill_pending = 0;
          end
          events[TYPE_GAP]++;
          chan.next_seq = st.seq + data[127:64];
          chan.open = 0;
          st.active = 0;
          return;
        end
        if (data[127:64] != 0) begin
          fail($sformatf("channel %0d packet %0d: header beat 1 bits 127:64 are %h", st.channel, st.seq, data[127:64]));
        end
        if (last) begin
          fail($sformatf("channel %0d packet %0d: no payload beat", st.channel, st.seq));
          chan.open = 0;
          st.active = 0;
          return;
        end
        if (st.packet != null) begin
          u64 lowest;
          lowest = '1;
          foreach (st.packet.copies[i]) begin
            if (st.packet.copies[i].lane == st.lane && st.packet.copies[i].first_in < lowest) begin
              lowest = st.packet.copies[i].first_in;
            end
          end
          if (st.stamp < lowest) begin
            fail($sformatf("channel %0d packet %0d: stamp %0d below the count %0d when its first beat entered lane %0d",
                           st.channel, st.seq, st.stamp, lowest, st.lane));
          end
        end
        return;
      end

      // Payload beats
      begin
        int valid;
        valid = 0;
        while (valid < 16 && keep[valid]) begin
          valid++;
        end
        if (valid == 0 || (valid < 16 && (keep >> valid) != 0)) begin
          fail($sformatf("channel %0d packet %0d: tkeep %h not contiguous from byte 0", st.channel, st.seq, keep));
        end
        if (!last && valid != 16) begin
          fail($sformatf("channel %0d packet %0d: tkeep %h on a beat that is not the last", st.channel, st.seq, keep));
        end
        if (user && !last) begin
          fail($sformatf("channel %0d packet %0d: tuser on a beat that is not the last", st.channel, st.seq));
        end
        for (int i = 0; i < valid; i++) begin
          if (st.bytes + i >= st.length) begin
            fail($sformatf("channel %0d packet %0d: payload longer than %0d bytes", st.channel, st.seq, st.length));
            break;
          end
          if (data[8 * i +: 8] != payload_byte(st.channel, st.seq, st.count, st.bytes + i)) begin
            fail($sformatf("channel %0d packet %0d: payload byte %0d is %h, sent %h", st.channel, st.seq, st.bytes + i,
                           data[8 * i +: 8], payload_byte(st.channel, st.seq, st.count, st.bytes + i)));
            break;
          end
        end
        st.bytes += valid;
      end
      if (!last) begin
        return;
      end

      // Good end
      if (!user) begin
        if (st.bytes != st.length) begin
          fail($sformatf("channel %0d packet %0d: %0d payload bytes, length %0d", st.channel, st.seq, st.bytes, st.length));
        end
        if (st.packet != null) begin
          if (copy_from(st.packet, st.lane, 1) == null) begin
            fail($sformatf("channel %0d packet %0d: delivered good from lane %0d, which sent it bad", st.channel, st.seq, st.lane));
          end
          st.packet.delivered_epoch = epoch;
          st.packet.event_type = st.kind;
          st.packet.event_lane = st.lane;
          st.packet.event_edge = st.start;
          st.packet.event_after_idle = st.after_idle;
          st.packet.event_stamp = st.stamp;
        end
        events[st.kind % 3]++;
        log_event(chan, st.kind, st.seq, 1, 0, st.start, now);
        chan.next_seq = st.seq + 1;
      end else begin
        bad_events++;
        events[st.kind % 3]++;
        log_event(chan, st.kind, st.seq, 1, 1, st.start, now);
        if (st.kind == TYPE_RELEASE) begin
          fail($sformatf("channel %0d packet %0d: released packet ends bad", st.channel, st.seq));
        end else if (st.packet != null && !bad_end_allowed(st.packet, st.lane)) begin
          fh_copy item;
          item = copy_from(st.packet, st.lane, 1);
          fail($sformatf("channel %0d packet %0d: good frame on lane %0d (in from count %0d to %0d) ends bad without a stall or reset",
                         st.channel, st.seq, st.lane, item.first_in, item.last_in));
        end
      end
      chan.open = 0;
      st.active = 0;
    endfunction

    // Every good packet of this epoch is delivered or covered by a gap
    function void check_complete(string where);
      int checked;
      checked = 0;
      foreach (streams[i]) begin
        if (streams[i].active) begin
          fail($sformatf("%s: tid %0d still holds an open event", where, i));
        end
      end
      foreach (channels[c]) begin
        fh_channel chan;
        chan = channels[c];
        foreach (chan.packets[seq]) begin
          fh_packet target;
          bit wanted;
          bit covered;
          target = chan.packets[seq];
          wanted = 0;
          foreach (target.copies[i]) begin
            if (target.copies[i].good && target.copies[i].eligible && target.copies[i].epoch == epoch) begin
              wanted = 1;
            end
          end
          if (!wanted) begin
            continue;
          end
          checked++;
          if (!chan.synced) begin
            fail($sformatf("%s: channel %0d delivered nothing, though packet %0d came in good", where, c, seq));
            break;
          end
          if (longint'(seq - chan.first_seq) < 0 || target.delivered_epoch == epoch) begin
            continue;
          end

          // Where copies may be lost, a hole with nothing parked above it is never reported.
          // An overrun owes its gap on every channel, so only one freed beside a lower packet
          // of its channel, or for the spill register, leaves its numbers unreported.
          if ((loss_allowed || chan.overrun_excused) && longint'(seq - chan.next_seq) >= 0) begin
            continue;
          end
          covered = 0;
          foreach (chan.gaps[g]) begin
            if (chan.gaps[g].epoch == epoch && seq - chan.gaps[g].first < chan.gaps[g].count) begin
              covered = 1;
            end
          end
          if (!covered) begin
            fail($sformatf("%s: channel %0d packet %0d came in good but was neither delivered nor covered by a gap",
                           where, c, seq));
          end
        end
      end
      $display("check: %s, %0d packets with good copies accounted for, %0d cut through, %0d released, %0d gaps, %0d bad ends",
               where, checked, events[TYPE_CUT], events[TYPE_RELEASE], events[TYPE_GAP], bad_events);
    endfunction

  endclass

endpackage
