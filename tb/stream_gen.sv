// iSCSI stream and TCP segment generator

package stream_gen_pkg;

  import reference_model_pkg::*;

  // Digest change that alters only the given bit of the CRC32C register after the digest. The
  // register takes the digest through 32 zero-input shifts, so we run those shifts backwards.
  function automatic logic [31:0] residue_flip(int position);
    logic [31:0] value;
    logic        low;
    value = 32'h1 << position;
    repeat (32) begin
      low = value[31];
      value = {value[30:0] ^ (low ? 31'h02F6_3B78 : 31'h0), 1'b0} | {31'b0, low};
    end
    return value;
  endfunction

  // xorshift64*, so a run repeats for a given +seed whatever $urandom does
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned octet();
      logic [31:0] value;
      value = next();
      return value[7:0];
    endfunction
  endclass

  class stream_options;
    int first_data;
    int data_min;
    int data_max;
    int zero_data_percent;
    int ahs_percent;
    int ahs_max;
    int bad_digest_percent;
    int bad_opcode_percent;
    int lun_opcode_percent;
    int lun_format_percent;
    int lun_limit;
    int bad_marker_percent;

    function new();
      first_data = 0;
      data_min = 1;
      data_max = 64;
      zero_data_percent = 20;
      ahs_percent = 10;
      ahs_max = 2;
      bad_digest_percent = 0;
      bad_opcode_percent = 0;
      lun_opcode_percent = 70;
      lun_format_percent = 0;
      lun_limit = 64;
      bad_marker_percent = 0;
    endfunction
  endclass

  class session_stream;
    int          session;
    connection_t connection;
    int          way;
    logic [8:0]  bucket;
    logic [31:0] seq0;
    int          interval;
    int          period;
    int          phase;

    byte unsigned tcp[$];
    int          header_first[$];
    int          header_stop[$];
    int          header_bad_digest[$];

    int          cut[$];
    bit          sent[$];
    int          lowest_unsent;
    int          bad_digests;

    function new(int index);
      session = index;
      connection = '0;
      way = 0;
      bucket = 0;
      seq0 = 0;
      interval = 16;
      period = 72;
      phase = 0;
      lowest_unsent = 0;
      bad_digests = 0;
    endfunction

    function void configure(random_source rng, bit header_digest, bit data_digest, bit markers,
                            int initiator, int marker_interval);
      connection = '0;
      connection.valid = 1;
      connection.src_ip = rng.next();
      connection.dst_ip = rng.next();
      connection.src_port = rng.next();
      connection.dst_port = rng.next();
      connection.session = session[8:0];
      connection.initiator = initiator[7:0];
      connection.header_digest = header_digest;
      connection.data_digest = data_digest;
      connection.markers = markers;
      bucket = bucket_of(connection.src_ip, connection.dst_ip, connection.src_port, connection.dst_port);
      seq0 = rng.next();
      interval = marker_interval;
      period = 4 * interval + 8;
      phase = rng.below(period);
    endfunction

    // Keep the bucket but change the tuple, to share a bucket with another stream
    function void move_tuple(random_source rng, connection_t base);
      logic [31:0] flip;
      flip = rng.next() | 32'h1;
      connection.src_ip = base.src_ip ^ flip;
      connection.dst_ip = base.dst_ip ^ flip;
      connection.src_port = base.src_port;
      connection.dst_port = base.dst_port;
      bucket = bucket_of(connection.src_ip, connection.dst_ip, connection.src_port, connection.dst_port);
    endfunction

    function session_t start_state();
      session_t state;
      state = '0;
      state.expected = seq0;
      state.sync = 1;
      state.interval = interval[15:0];
      if (connection.markers) begin
        state.lattice = 1;
        state.next_marker = seq0 + phase;
      end
      return state;
    endfunction

    // Session state that resumes the stream at the header starting at TCP offset first
    function session_t resume_state(int first);
      session_t state;
      int marker;
      state = start_state();
      state.expected = seq0 + first;
      if (connection.markers) begin
        marker = phase;
        while (marker + 8 <= first) marker += period;
        state.next_marker = seq0 + marker;
      end
      return state;
    endfunction

    function bit marker_at(int offset);
      return connection.markers && offset >= phase && ((offset - phase) % period) < 8;
    endfunction

    function bit inside_marker(int offset);
      return connection.markers && offset > phase && ((offset - phase) % period) > 0 &&
             ((offset - phase) % period) < 8;
    endfunction

    function int markers_touching(int first, int stop);
      int count;
      count = 0;
      if (!connection.markers) return 0;
      for (int m = phase; m < stop; m += period) if (m + 8 > first) count++;
      return count;
    endfunction

    function bit header_touching(int first, int stop);
      foreach (header_first[i]) begin
        if (header_first[i] >= stop) return 0;
        if (header_stop[i] > first) return 1;
      end
      return 0;
    endfunction

    function int header_at_or_after(int offset);
      foreach (header_first[i]) if (header_first[i] >= offset) return header_first[i];
      return -1;
    endfunction

    function void header_bytes(random_source rng, stream_options opt, ref byte unsigned pdu[$], output int data_segment_length);
      byte unsigned opcode;
      int ahs_words;
      int lun;
      logic [31:0] crc;
      bit corrupt;

      pdu.delete();
      if (opt.bad_opcode_percent > 0 && rng.chance(opt.bad_opcode_percent)) begin
        do opcode = rng.octet() & 8'h3F; while (initiator_opcode(opcode[5:0]));
      end else if (rng.chance(opt.lun_opcode_percent)) begin
        case (rng.below(3))
          0: opcode = 8'h01;
          1: opcode = 8'h02;
          default: opcode = 8'h05;
        endcase
      end else begin
        case (rng.below(6))
          0: opcode = 8'h00;
          1: opcode = 8'h03;
          2: opcode = 8'h04;
          3: opcode = 8'h06;
          4: opcode = 8'h10;
          default: opcode = 8'h01;
        endcase
      end
      if (rng.chance(30)) opcode = opcode | 8'h40;
      if (rng.chance(5)) opcode = opcode | 8'h80;

      ahs_words = rng.chance(opt.ahs_percent) ? rng.between(1, opt.ahs_max) : 0;
      if (rng.chance(opt.zero_data_percent)) data_segment_length = 0;
      else data_segment_length = rng.between(opt.data_min, opt.data_max);
      // One long first PDU, for stretches of up to 2^20 bytes without a header
      if (opt.first_data > 0 && header_bad_digest.size() == 0) data_segment_length = opt.first_data;

      for (int i = 0; i < 48; i++) pdu.push_back(rng.octet());
      pdu[0] = opcode;
      pdu[4] = ahs_words[7:0];
      pdu[5] = data_segment_length[23:16];
      pdu[6] = data_segment_length[15:8];
      pdu[7] = data_segment_length[7:0];

      lun = rng.below(opt.lun_limit);
      if (rng.chance(50) && lun < 64) begin
        pdu[8] = 8'h00;
        pdu[9] = lun[7:0];
      end else begin
        pdu[8] = 8'h40 | lun[13:8];
        pdu[9] = lun[7:0];
      end
      for (int i = 10; i < 16; i++) pdu[i] = 0;
      if (opt.lun_format_percent > 0 && rng.chance(opt.lun_format_percent)) begin
        case (rng.below(4))
          0: pdu[8] = 8'h80 | (rng.octet() & 8'h3F);
          1: pdu[8 + rng.between(2, 7)] = rng.octet() | 8'h01;
          2: pdu[8] = 8'h00 | (rng.octet() & 8'h3F) | 8'h01;
          default: begin
            pdu[8] = 8'h40 | (rng.octet() & 8'h3F);
            pdu[9] = rng.octet() | 8'h40;
          end
        endcase
      end

      for (int i = 0; i < 4 * ahs_words; i++) pdu.push_back(rng.octet());

      if (connection.header_digest) begin
        crc = 32'hFFFF_FFFF;
        foreach (pdu[i]) crc = crc32c_byte(crc, pdu[i]);
        crc = crc ^ 32'hFFFF_FFFF;
        corrupt = opt.bad_digest_percent > 0 && rng.chance(opt.bad_digest_percent);
        // Every other bad digest flips exactly one bit of the receiver's check register, in turn
        if (corrupt)
          crc = crc ^ (bad_digests % 2 == 0 ? 32'h1 << rng.below(32) : residue_flip(bad_digests / 2 % 32));
        pdu.push_back(crc[7:0]);
        pdu.push_back(crc[15:8]);
        pdu.push_back(crc[23:16]);
        pdu.push_back(crc[31:24]);
        header_bad_digest.push_back(corrupt);
        bad_digests += corrupt;
      end else begin
        header_bad_digest.push_back(0);
      end
    endfunction

    // Lay out PDUs and weave in the markers
    function void build(random_source rng, stream_options opt, int iscsi_target);
      byte unsigned iscsi[$];
      byte unsigned pdu[$];
      int starts[$];
      int stops[$];
      int data_segment_length;
      int data_length;
      int position;
      int next_header;
      int header_index;

      tcp.delete();
      header_first.delete();
      header_stop.delete();
      header_bad_digest.delete();
      bad_digests = 0;

      while (iscsi.size() < iscsi_target + 2048) begin
        header_bytes(rng, opt, pdu, data_segment_length);
        starts.push_back(iscsi.size());
        foreach (pdu[i]) iscsi.push_back(pdu[i]);
        stops.push_back(iscsi.size());
        data_length = (data_segment_length + 3) & ~3;
        for (int i = 0; i < data_length; i++)
          iscsi.push_back(i < data_segment_length ? rng.octet() : 8'h00);
        if (connection.data_digest && data_segment_length > 0)
          for (int i = 0; i < 4; i++) iscsi.push_back(rng.octet());
      end

      position = 0;
      next_header = 0;
      header_index = 0;
      while (position < iscsi_target) begin
        if (connection.markers && tcp.size() >= phase && ((tcp.size() - phase) % period) == 0) begin
          logic [31:0] value;
          while (next_header < starts.size() && starts[next_header] < position) next_header++;
          value = starts[next_header] - position;
          for (int copy = 0; copy < 2; copy++) begin
            logic [31:0] word;
            word = value;
            if (copy == 1 && opt.bad_marker_percent > 0 && rng.chance(opt.bad_marker_percent))
              word = word ^ (32'h1 << rng.below(24));
            tcp.push_back(word[31:24]);
            tcp.push_back(word[23:16]);
            tcp.push_back(word[15:8]);
            tcp.push_back(word[7:0]);
          end
          continue;
        end
        if (header_index < starts.size() && position == starts[header_index]) header_first.push_back(tcp.size());
        tcp.push_back(iscsi[position]);
        position++;
        if (header_index < starts.size() && position == stops[header_index]) begin
          header_stop.push_back(tcp.size());
          header_index++;
        end
      end
      while (header_stop.size() < header_first.size()) void'(header_first.pop_back());
      while (header_bad_digest.size() > header_first.size()) void'(header_bad_digest.pop_back());
    endfunction

    // Cut the TCP stream into segments of low to high bytes
    function void cut_segments(random_source rng, int low, int high, bit whole_markers);
      int position;
      int size;
      cut.delete();
      sent.delete();
      position = 0;
      cut.push_back(0);
      while (position < tcp.size()) begin
        size = rng.between(low, high);
        if (position + size > tcp.size()) size = tcp.size() - position;
        if (whole_markers)
          while (inside_marker(position + size) && position + size < tcp.size()) size++;
        position += size;
        cut.push_back(position);
        sent.push_back(0);
      end
      lowest_unsent = 0;
    endfunction

    function int segment_count();
      return cut.size() - 1;
    endfunction

    function bit done();
      return lowest_unsent >= segment_count();
    endfunction

    function void mark_sent(int index);
      sent[index] = 1;
      while (lowest_unsent < segment_count() && sent[lowest_unsent]) lowest_unsent++;
    endfunction

    // Everything from TCP offset first on is to be sent again
    function void rewind(int first);
      for (int i = 0; i < segment_count(); i++) if (cut[i + 1] > first) sent[i] = 0;
      lowest_unsent = 0;
      while (lowest_unsent < segment_count() && sent[lowest_unsent]) lowest_unsent++;
    endfunction

    function segment_item make(random_source rng, int first, int stop);
      segment_item item;
      int beats;
      item = new();
      item.src_ip = connection.src_ip;
      item.dst_ip = connection.dst_ip;
      item.src_port = connection.src_port;
      item.dst_port = connection.dst_port;
      item.seq = seq0 + first;
      item.len = stop - first;
      beats = (stop - first + 7) / 8;
      item.beats = beats;
      item.payload = new[8 * beats];
      for (int i = 0; i < 8 * beats; i++)
        item.payload[i] = (first + i < stop) ? tcp[first + i] : rng.octet();
      item.session = session;
      return item;
    endfunction

    function segment_item make_segment(random_source rng, int index);
      return make(rng, cut[index], cut[index + 1]);
    endfunction
  endclass

  // A segment for no session: random tuple, random bytes
  function automatic segment_item stray_segment(random_source rng, int length);
    segment_item item;
    int beats;
    item = new();
    item.src_ip = rng.next();
    item.dst_ip = rng.next();
    item.src_port = rng.next();
    item.dst_port = rng.next();
    item.seq = rng.next();
    item.len = length;
    beats = (length + 7) / 8;
    if (beats == 0) beats = 1;
    item.beats = beats;
    item.payload = new[8 * beats];
    foreach (item.payload[i]) item.payload[i] = rng.octet();
    return item;
  endfunction

endpackage
