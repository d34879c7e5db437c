// Bench frames and feeds

package fh_tb_pkg;

  import fh_ref_model_pkg::*;

  typedef enum int {
    FRAME_GOOD,
    FRAME_ETHERTYPE,
    FRAME_IHL,
    FRAME_FRAGMENT,
    FRAME_OFFSET,
    FRAME_PROTOCOL,
    FRAME_UDP_SHORT,
    FRAME_UDP_LONG,
    FRAME_RUNT,
    FRAME_TPID,
    FRAME_UNMATCHED
  } frame_kind_e;

  class fh_frame;
    byte unsigned bytes[$];
    bit user;
    bit carried;
    bit good;
    int channel;
    u64 seq;
    int lane;
    int due_j;
    int start_j;
    int idle_after;
    int tag;
    u64 first_in;
    u64 last_in;
    realtime t_first;
    realtime t_six;
    bit start_ok;
    int reset_mark;
    bit eligible;
    bit done;
    bit open_end;
    bit continued;
    fh_copy copy;

    function new();
      start_j = -1;
      tag = -1;
    endfunction

    function int beats();
      return (bytes.size() + 7) / 8;
    endfunction
  endclass

  // Feed addressing: feed 0 is A, feed 1 is B
  function automatic bit [31:0] feed_group(int feed, int channel);
    return {8'd239, 8'(10 + 10 * feed), 8'd0, 8'(channel)};
  endfunction

  function automatic bit [15:0] feed_port(int feed, int channel);
    return 16'(20000 + 1000 * feed + channel);
  endfunction

  // A copies on lane c mod 4, B copies on another lane, up to 10 of each per lane
  function automatic int feed_lane(int feed, int channel);
    if (feed == 0) begin
      return channel % 4;
    end
    return (channel % 4 + 1 + (channel / 4) % 3) % 4;
  endfunction

  function automatic int feed_entry(int feed, int channel);
    return 10 * feed + channel / 4;
  endfunction

  function automatic void put16(ref byte unsigned bytes[$], input int value);
    bytes.push_back(8'(value >> 8));
    bytes.push_back(8'(value));
  endfunction

  // Frame of one packet copy, or a frame that the lane must discard
  function automatic fh_frame build_frame(int lane, int feed, int address, int channel, u64 seq, int length, int count,
                                          bit vlan, frame_kind_e kind, int keep_bytes);
    fh_frame frame;
    bit [31:0] group;
    bit [15:0] port;
    int udp_length;
    int ip_length;
    int options;
    int flags;
    int checksum;
    int start;

    frame = new();
    frame.lane = lane;
    frame.channel = channel;
    frame.seq = seq;
    frame.carried = (kind == FRAME_GOOD);
    group = feed_group(feed, address);
    port = feed_port(feed, address);
    if (kind == FRAME_UNMATCHED) begin
      port = port + 16'd500;
    end
    udp_length = 8 + length;
    if (kind == FRAME_UDP_SHORT) begin
      udp_length = 23;
    end
    if (kind == FRAME_UDP_LONG) begin
      udp_length = 1481;
    end
    options = (kind == FRAME_IHL) ? 4 : 0;
    ip_length = 20 + options + 8 + length;

    // Ethernet and tag
    frame.bytes.push_back(8'h01);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h5E);
    frame.bytes.push_back({1'b0, group[22:16]});
    frame.bytes.push_back(group[15:8]);
    frame.bytes.push_back(group[7:0]);
    frame.bytes.push_back(8'h02);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'(feed));
    frame.bytes.push_back(8'(lane));
    if (vlan || kind == FRAME_TPID) begin
      put16(frame.bytes, (kind == FRAME_TPID) ? 'h88A8 : 'h8100);
      put16(frame.bytes, 'h0064 + channel);
    end
    put16(frame.bytes, (kind == FRAME_ETHERTYPE) ? 'h86DD : 'h0800);

    // IPv4 header
    start = frame.bytes.size();
    frame.bytes.push_back((kind == FRAME_IHL) ? 8'h46 : 8'h45);
    frame.bytes.push_back(8'h00);
    put16(frame.bytes, ip_length);
    put16(frame.bytes, int'(seq[15:0]));
    flags = 0;
    if (kind == FRAME_FRAGMENT) begin
      flags = 'h2000;
    end
    if (kind == FRAME_OFFSET) begin
      flags = 'h0010;
    end
    put16(frame.bytes, flags);
    frame.bytes.push_back(8'h20);
    frame.bytes.push_back((kind == FRAME_PROTOCOL) ? 8'd6 : 8'd17);
    put16(frame.bytes, 0);
    frame.bytes.push_back(8'd10);
    frame.bytes.push_back(8'(feed));
    frame.bytes.push_back(8'(lane));
    frame.bytes.push_back(8'd1);
    frame.bytes.push_back(group[31:24]);
    frame.bytes.push_back(group[23:16]);
    frame.bytes.push_back(group[15:8]);
    frame.bytes.push_back(group[7:0]);
    for (int i = 0; i < options; i++) begin
      frame.bytes.push_back(8'h01);
    end

    // Fill in the header checksum, although the lane does not check it
    checksum = 0;
    for (int i = start; i < start + 20 + options; i += 2) begin
      checksum += {frame.bytes[i], frame.bytes[i + 1]};
    end
    checksum = (checksum & 'hFFFF) + (checksum >> 16);
    checksum = (checksum & 'hFFFF) + (checksum >> 16);
    checksum = ~checksum & 'hFFFF;
    frame.bytes[start + 10] = 8'(checksum >> 8);
    frame.bytes[start + 11] = 8'(checksum);

    // UDP header and payload
    put16(frame.bytes, 'h1234);
    put16(frame.bytes, port);
    put16(frame.bytes, udp_length);
    put16(frame.bytes, 0);
    for (int i = 0; i < length; i++) begin
      frame.bytes.push_back(payload_byte(channel, seq, count, i));
    end

    // Pad to the minimum frame, less the frame check sequence
    while (frame.bytes.size() < 60) begin
      frame.bytes.push_back(8'h00);
    end

    // Cut short: a runt, or a frame that ends inside its UDP length
    if (kind == FRAME_RUNT) begin
      keep_bytes = 48;
    end
    if (keep_bytes > 0 && keep_bytes < frame.bytes.size()) begin
      while (frame.bytes.size() > keep_bytes) begin
        void'(frame.bytes.pop_back());
      end
    end
    return frame;
  endfunction

endpackage
