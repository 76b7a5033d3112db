// Transaction-level reference model of the congaree_ice verdict stream

package reference_model_pkg;

  localparam int SESSIONS = 512;
  localparam int BUCKETS = 512;
  localparam int INITIATORS = 256;
  localparam int RANGES = 2;
  localparam int SLOTS = 64;
  localparam int HEADER_MAX = 1100;
  localparam logic [31:0] WINDOW = 32'h0010_0000;

  localparam logic [3:0] REASON_PASS = 4'd0;
  localparam logic [3:0] REASON_DIGEST = 4'd1;
  localparam logic [3:0] REASON_LUN_MASKED = 4'd2;
  localparam logic [3:0] REASON_LUN_FORMAT = 4'd3;
  localparam logic [3:0] REASON_NO_CONNECTION = 4'd4;
  localparam logic [3:0] REASON_LOST_HEADER = 4'd5;
  localparam logic [3:0] REASON_FRAMING = 4'd6;
  localparam logic [3:0] REASON_OPCODE = 4'd7;

  typedef struct packed {
    logic        valid;
    logic [10:0] reserved;
    logic        markers;
    logic        data_digest;
    logic        header_digest;
    logic [7:0]  initiator;
    logic [8:0]  session;
    logic [15:0] dst_port;
    logic [15:0] src_port;
    logic [31:0] dst_ip;
    logic [31:0] src_ip;
  } connection_t;

  typedef struct packed {
    logic        ranges;
    logic        lattice;
    logic        open;
    logic        sync;
    logic        reserved_123;
    logic [10:0] header_bytes;
    logic [15:0] interval;
    logic [31:0] next_marker;
    logic [31:0] remaining;
    logic [31:0] expected;
  } session_t;

  typedef struct packed {
    logic [8:0]  session;
    logic [31:0] offset;
    logic [5:0]  opcode;
    logic [15:0] lun;
    logic [31:0] itt;
    logic [23:0] length;
    logic        drop;
    logic [3:0]  reason;
  } verdict_t;

  // A verdict with the beat that causes it, for the latency check
  typedef struct packed {
    verdict_t    verdict;
    logic [31:0] segment;
    logic [31:0] beat;
  } expected_verdict_t;

  function automatic logic [8:0] bucket_of(logic [31:0] src_ip, logic [31:0] dst_ip,
                                           logic [15:0] src_port, logic [15:0] dst_port);
    logic [31:0] h;
    h = src_ip ^ dst_ip ^ {src_port, dst_port};
    return h[8:0] ^ h[17:9] ^ h[26:18] ^ {4'b0, h[31:27]};
  endfunction

  function automatic logic [31:0] crc32c_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'b0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  // a is before b in sequence space
  function automatic bit seq_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] distance;
    distance = b - a;
    return distance != 0 && distance < 32'h8000_0000;
  endfunction

  function automatic bit at_or_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] distance;
    distance = b - a;
    return distance < 32'h8000_0000;
  endfunction

  function automatic bit initiator_opcode(logic [5:0] opcode);
    return opcode <= 6'h06 || opcode == 6'h10;
  endfunction

  class segment_item;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [31:0] seq;
    logic [15:0] len;
    int          beats;
    byte unsigned payload[];
    int          session;

    function new();
      beats = 0;
      session = -1;
    endfunction

    function int beats_needed();
      return (int'(len) + 7) / 8;
    endfunction
  endclass

  class ice_model;
    connection_t connection [2][BUCKETS];
    session_t    session [SESSIONS];
    logic [31:0] range_start [RANGES][SESSIONS];
    logic [31:0] range_end [RANGES][SESSIONS];
    logic [63:0] lun_mask [INITIATORS];

    byte unsigned header_buffer [SESSIONS][HEADER_MAX];
    logic [31:0]  header_start [SESSIONS];
    bit           evicted [SESSIONS];
    bit           opened_now [SESSIONS];
    byte unsigned marker_buffer [SESSIONS][8];
    logic [7:0]   marker_seen [SESSIONS];
    int           slot_order[$];

    expected_verdict_t expected[$];

    longint segments;
    longint beats;
    longint ignored_low;
    longint ignored_high;
    longint ooo_low;
    longint ooo_high;
    longint reason_count [8];
    int     evictions;
    int     widenings;
    int     full_tables;
    int     jumps;
    int     headers_found;

    function new();
      for (int w = 0; w < 2; w++)
        for (int b = 0; b < BUCKETS; b++) connection[w][b] = '0;
      for (int s = 0; s < SESSIONS; s++) begin
        session[s] = '0;
        header_start[s] = 0;
        evicted[s] = 0;
        opened_now[s] = 0;
        marker_seen[s] = 0;
        for (int r = 0; r < RANGES; r++) begin
          range_start[r][s] = 0;
          range_end[r][s] = 0;
        end
      end
      for (int i = 0; i < INITIATORS; i++) lun_mask[i] = '0;
      evictions = 0;
      widenings = 0;
      full_tables = 0;
      jumps = 0;
      headers_found = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      segments = 0;
      beats = 0;
      ignored_low = 0;
      ignored_high = 0;
      ooo_low = 0;
      ooo_high = 0;
      for (int r = 0; r < 8; r++) reason_count[r] = 0;
    endfunction

    // Core reset: counters, queue and straddle directory go, SRAM contents stay. A header left open
    // has no slot after it, so it is lost like an evicted one.
    function void core_reset();
      clear_counters();
      slot_order.delete();
      expected.delete();
      for (int s = 0; s < SESSIONS; s++) evicted[s] = session[s].sync && session[s].open;
    endfunction

    // Table writes from software

    function void write_connection(int way, int bucket, connection_t value);
      connection[way][bucket] = value;
    endfunction

    // Every session write clears the session's ranges, whatever bit 127 holds
    function void write_session(int s, session_t value);
      session[s] = value;
      session[s].ranges = 0;
      for (int r = 0; r < RANGES; r++) begin
        range_start[r][s] = 0;
        range_end[r][s] = 0;
      end
      release_slot(s);
      // a header written open gets no slot
      evicted[s] = value.sync && value.open;
      marker_seen[s] = 0;
    endfunction

    function void write_lun_mask(int initiator, logic [63:0] mask);
      lun_mask[initiator] = mask;
    endfunction

    // Queries for the stimulus and the read-back checks

    function int open_slots();
      return slot_order.size();
    endfunction

    function bit holds_slot(int s);
      foreach (slot_order[i]) if (slot_order[i] == s) return 1;
      return 0;
    endfunction

    function int used_ranges(int s);
      int count;
      count = 0;
      for (int r = 0; r < RANGES; r++) if (range_start[r][s] != range_end[r][s]) count++;
      return count;
    endfunction

    // Compare a session word read back over AHB, skipping bits the specification leaves open
    function logic [31:0] session_word_mask(int s, int word);
      session_t state;
      logic [127:0] mask;
      state = session[s];
      mask = '1;
      mask[123] = 0;
      // reserved bit, and the marker search state out of sync
      mask[127] = 0;
      if (!state.sync || state.open) mask[63:32] = '0;
      if (!state.sync) mask[122:112] = '0;
      if (!state.lattice) mask[95:64] = '0;
      return mask[32*word +: 32];
    endfunction

    // CRC32C register over the bytes of the open header taken so far, before the final XOR
    function logic [31:0] running_crc(int s);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < int'(session[s].header_bytes); i++) crc = crc32c_byte(crc, header_buffer[s][i]);
      return crc;
    endfunction

    // Number of ranges a new out-of-order segment would leave, RANGES + 1 when full
    function int ranges_after_record(int s, logic [31:0] seq, logic [31:0] stop);
      logic [31:0] merged_start;
      logic [31:0] merged_end;
      logic [31:0] base;
      bit taken [RANGES];
      bit changed;
      int count;
      base = session[s].expected;
      merged_start = seq - base;
      merged_end = stop - base;
      for (int r = 0; r < RANGES; r++) taken[r] = 0;
      changed = 1;
      while (changed) begin
        changed = 0;
        for (int r = 0; r < RANGES; r++) begin
          if (!taken[r] && range_start[r][s] != range_end[r][s]) begin
            logic [31:0] start;
            logic [31:0] finish;
            start = range_start[r][s] - base;
            finish = range_end[r][s] - base;
            if (start <= merged_end && merged_start <= finish) begin
              taken[r] = 1;
              changed = 1;
              if (start < merged_start) merged_start = start;
              if (finish > merged_end) merged_end = finish;
            end
          end
        end
      end
      count = 1;
      for (int r = 0; r < RANGES; r++) if (!taken[r] && range_start[r][s] != range_end[r][s]) count++;
      return count;
    endfunction

    // Verdicts

    function void add_verdict(int s, logic [31:0] offset, logic [3:0] reason, int segment_number, int beat);
      expected_verdict_t item;
      item = '0;
      item.verdict.session = s[8:0];
      item.verdict.offset = offset;
      item.verdict.drop = reason != REASON_PASS;
      item.verdict.reason = reason;
      item.segment = segment_number;
      item.beat = beat;
      expected.push_back(item);
      reason_count[reason]++;
    endfunction

    function void release_slot(int s);
      foreach (slot_order[i]) begin
        if (slot_order[i] == s) begin
          slot_order.delete(i);
          return;
        end
      end
    endfunction

    function void leave_sync(int s);
      session[s].sync = 0;
      session[s].open = 0;
      session[s].header_bytes = 0;
      evicted[s] = 0;
      release_slot(s);
    endfunction

    function int header_length(int s, connection_t entry);
      return 48 + 4 * int'(header_buffer[s][4]) + (entry.header_digest ? 4 : 0);
    endfunction

    function void complete_header(int s, connection_t entry, int segment_number, int beat);
      expected_verdict_t item;
      logic [3:0]  reason;
      logic [31:0] crc;
      logic [31:0] digest;
      logic [23:0] data_segment_length;
      logic [31:0] data_length;
      logic [7:0]  lun_high;
      logic [7:0]  lun_low;
      int          basic_length;
      int          lun;
      bit          lun_bad;

      basic_length = 48 + 4 * int'(header_buffer[s][4]);
      data_segment_length = {header_buffer[s][5], header_buffer[s][6], header_buffer[s][7]};
      lun_high = header_buffer[s][8];
      lun_low = header_buffer[s][9];

      reason = REASON_PASS;
      if (entry.header_digest) begin
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i < basic_length; i++) crc = crc32c_byte(crc, header_buffer[s][i]);
        crc = crc ^ 32'hFFFF_FFFF;
        digest = {header_buffer[s][basic_length + 3], header_buffer[s][basic_length + 2],
                  header_buffer[s][basic_length + 1], header_buffer[s][basic_length]};
        if (crc != digest) reason = REASON_DIGEST;
      end
      if (reason == REASON_PASS && !initiator_opcode(header_buffer[s][0][5:0])) reason = REASON_OPCODE;
      if (reason == REASON_PASS && header_buffer[s][0][5:0] inside {6'h01, 6'h02, 6'h05}) begin
        lun_bad = 0;
        lun = 0;
        case (lun_high[7:6])
          2'b00: begin
            lun = lun_low;
            if (lun_high[5:0] != 0) lun_bad = 1;
          end
          2'b01: lun = {lun_high[5:0], lun_low};
          default: lun_bad = 1;
        endcase
        for (int i = 10; i < 16; i++) if (header_buffer[s][i] != 0) lun_bad = 1;
        if (lun >= 64) lun_bad = 1;
        if (lun_bad) reason = REASON_LUN_FORMAT;
        else if (!lun_mask[entry.initiator][lun]) reason = REASON_LUN_MASKED;
      end

      item = '0;
      item.verdict.session = s[8:0];
      item.verdict.offset = header_start[s];
      item.verdict.opcode = header_buffer[s][0][5:0];
      item.verdict.lun = {lun_high, lun_low};
      item.verdict.itt = {header_buffer[s][16], header_buffer[s][17], header_buffer[s][18], header_buffer[s][19]};
      item.verdict.length = data_segment_length;
      item.verdict.drop = reason != REASON_PASS;
      item.verdict.reason = reason;
      item.segment = segment_number;
      item.beat = beat;
      expected.push_back(item);
      reason_count[reason]++;
      headers_found++;

      data_length = ({8'b0, data_segment_length} + 3) & ~32'd3;
      if (entry.data_digest && data_segment_length != 0) data_length += 4;
      session[s].open = 0;
      session[s].header_bytes = 0;
      session[s].remaining = data_length;
      if (reason == REASON_DIGEST) leave_sync(s);
    endfunction

    function void process_byte(int s, connection_t entry, logic [31:0] position, byte unsigned value,
                               int segment_number, int beat);
      logic [31:0] marker_index;
      if (entry.markers && session[s].lattice) begin
        marker_index = position - session[s].next_marker;
        if (marker_index < 8) begin
          marker_buffer[s][marker_index] = value;
          marker_seen[s][marker_index] = 1'b1;
          if (marker_index == 7) begin
            if (!session[s].sync && marker_seen[s] == 8'hFF &&
                marker_buffer[s][0] == marker_buffer[s][4] && marker_buffer[s][1] == marker_buffer[s][5] &&
                marker_buffer[s][2] == marker_buffer[s][6] && marker_buffer[s][3] == marker_buffer[s][7]) begin
              session[s].sync = 1;
              session[s].remaining = {marker_buffer[s][0], marker_buffer[s][1], marker_buffer[s][2], marker_buffer[s][3]};
            end
            marker_seen[s] = 0;
            session[s].next_marker = session[s].next_marker + 4 * session[s].interval + 8;
          end
          return;
        end
      end

      if (!session[s].sync) return;

      if (session[s].open) begin
        header_buffer[s][session[s].header_bytes] = value;
        session[s].header_bytes = session[s].header_bytes + 1;
        if (session[s].header_bytes >= 48 && int'(session[s].header_bytes) == header_length(s, entry))
          complete_header(s, entry, segment_number, beat);
      end else if (session[s].remaining != 0) begin
        session[s].remaining = session[s].remaining - 1;
      end else begin
        session[s].open = 1;
        session[s].header_bytes = 1;
        header_buffer[s][0] = value;
        header_start[s] = position;
        opened_now[s] = 1;
      end
    endfunction

    // Jump over a consumed range that ends past expected. Without an exact count, a stretch over two
    // or more markers loses the lattice.
    function void jump(int s, connection_t entry, logic [31:0] target, bit exact, int segment_number, int beat);
      logic [31:0] origin;
      logic [31:0] stretch;
      logic [31:0] marker;
      logic [31:0] marker_bytes;
      logic [31:0] iscsi_bytes;
      logic [31:0] period;
      int          marker_count;

      jumps++;
      origin = session[s].expected;
      stretch = target - origin;
      marker_count = 0;
      marker_bytes = 0;
      period = 4 * session[s].interval + 8;
      if (entry.markers && session[s].lattice) begin
        marker = session[s].next_marker;
        while (seq_before(marker, target)) begin
          logic [31:0] first;
          logic [31:0] last;
          first = seq_before(marker, origin) ? origin : marker;
          last = seq_before(marker + 8, target) ? marker + 8 : target;
          marker_count++;
          marker_bytes += last - first;
          marker = marker + period;
          if (marker_count > 2 && !exact) break;
        end
      end

      marker_seen[s] = 0;
      if (marker_count >= 2 && !exact) begin
        session[s].lattice = 0;
        if (session[s].sync) add_verdict(s, origin, REASON_LOST_HEADER, segment_number, beat);
        leave_sync(s);
        session[s].expected = target;
        return;
      end

      // A header open at the jump is lost, also over a stretch of marker bytes alone
      iscsi_bytes = stretch - marker_bytes;
      if (session[s].sync) begin
        if (session[s].open || session[s].remaining < iscsi_bytes) begin
          add_verdict(s, origin, REASON_LOST_HEADER, segment_number, beat);
          leave_sync(s);
        end else begin
          session[s].remaining = session[s].remaining - iscsi_bytes;
        end
      end
      session[s].expected = target;
      if (entry.markers && session[s].lattice)
        while (at_or_before(session[s].next_marker + 8, target))
          session[s].next_marker = session[s].next_marker + period;
    endfunction

    function void consume_ranges(int s, connection_t entry, bit exact, int segment_number, int beat);
      forever begin
        int pick;
        logic [31:0] behind;
        pick = -1;
        behind = 0;
        for (int r = 0; r < RANGES; r++) begin
          if (range_start[r][s] != range_end[r][s] && at_or_before(range_start[r][s], session[s].expected)) begin
            if (pick < 0 || session[s].expected - range_start[r][s] > behind) begin
              pick = r;
              behind = session[s].expected - range_start[r][s];
            end
          end
        end
        if (pick < 0) return;
        if (seq_before(session[s].expected, range_end[pick][s]))
          jump(s, entry, range_end[pick][s], exact, segment_number, beat);
        range_start[pick][s] = 0;
        range_end[pick][s] = 0;
      end
    endfunction

    function void record_range(int s, logic [31:0] seq, logic [31:0] stop, int segment_number, int beat);
      logic [31:0] base;
      logic [31:0] merged_start;
      logic [31:0] merged_end;
      bit changed;
      int home;
      base = session[s].expected;
      merged_start = seq - base;
      merged_end = stop - base;
      home = -1;
      changed = 1;
      while (changed) begin
        changed = 0;
        for (int r = 0; r < RANGES; r++) begin
          if (range_start[r][s] != range_end[r][s]) begin
            logic [31:0] start;
            logic [31:0] finish;
            start = range_start[r][s] - base;
            finish = range_end[r][s] - base;
            if (start <= merged_end && merged_start <= finish) begin
              if (start < merged_start) merged_start = start;
              if (finish > merged_end) merged_end = finish;
              range_start[r][s] = 0;
              range_end[r][s] = 0;
              if (home < 0) home = r;
              changed = 1;
            end
          end
        end
      end
      if (home < 0)
        for (int r = RANGES - 1; r >= 0; r--) if (range_start[r][s] == range_end[r][s]) home = r;
      if (home < 0) begin
        // Full table: the nearest range is widened over the gap, lower start on a tie
        logic [31:0] nearest;
        logic [31:0] nearest_start;
        nearest = '1;
        nearest_start = '1;
        for (int r = 0; r < RANGES; r++) begin
          logic [31:0] start;
          logic [31:0] finish;
          logic [31:0] distance;
          start = range_start[r][s] - base;
          finish = range_end[r][s] - base;
          distance = start > merged_end ? start - merged_end : merged_start - finish;
          if (distance < nearest || (distance == nearest && start < nearest_start)) begin
            nearest = distance;
            nearest_start = start;
            home = r;
          end
        end
        if (range_start[home][s] - base < merged_start) merged_start = range_start[home][s] - base;
        if (range_end[home][s] - base > merged_end) merged_end = range_end[home][s] - base;
        range_start[home][s] = 0;
        range_end[home][s] = 0;
        widenings++;
        changed = 1;
        while (changed) begin
          changed = 0;
          for (int r = 0; r < RANGES; r++) begin
            if (range_start[r][s] != range_end[r][s]) begin
              logic [31:0] start;
              logic [31:0] finish;
              start = range_start[r][s] - base;
              finish = range_end[r][s] - base;
              if (start <= merged_end && merged_start <= finish) begin
                if (start < merged_start) merged_start = start;
                if (finish > merged_end) merged_end = finish;
                range_start[r][s] = 0;
                range_end[r][s] = 0;
                changed = 1;
              end
            end
          end
        end
      end
      range_start[home][s] = base + merged_start;
      range_end[home][s] = base + merged_end;
      session[s].ranges = 1;
      if (used_ranges(s) == RANGES) full_tables++;
      ooo_low++;
      ooo_high++;
    endfunction

    function void settle_slot(int s);
      bit holds;
      holds = holds_slot(s);
      if (session[s].open && !evicted[s]) begin
        // A header opened by this segment goes to the youngest rank, also in the slot it held
        if (holds && opened_now[s]) begin
          release_slot(s);
          holds = 0;
        end
        if (!holds) begin
          if (slot_order.size() == SLOTS) begin
            int victim;
            victim = slot_order.pop_front();
            evicted[victim] = 1;
            evictions++;
          end
          slot_order.push_back(s);
        end
      end else if (holds) begin
        release_slot(s);
      end
    endfunction

    // One segment of a session with a connection, effective bytes only
    function void track(int s, connection_t entry, segment_item item, int length, int segment_number);
      logic [31:0] seq;
      logic [31:0] stop;
      int seen;
      int end_beat;
      bit exact;

      seq = item.seq;
      stop = item.seq + length;
      end_beat = item.beats - 1;

      // no header stays open out of sync
      if (!session[s].sync) begin
        session[s].open = 0;
        session[s].header_bytes = 0;
      end

      if (length == 0) begin
        ignored_high++;
        return;
      end
      if (at_or_before(stop, session[s].expected)) begin
        ignored_low++;
        ignored_high++;
        return;
      end
      if (!at_or_before(seq, session[s].expected)) begin
        if (stop - session[s].expected <= WINDOW) record_range(s, seq, stop, segment_number, end_beat);
        else begin
          ignored_low++;
          ignored_high++;
        end
        return;
      end

      seen = session[s].expected - seq;
      opened_now[s] = 0;
      // Segments of 57 bytes or more whose beats agree with seg_len count every marker of a jump
      exact = entry.markers && session[s].lattice && item.len >= 57 && item.beats == item.beats_needed();
      if (evicted[s]) begin
        add_verdict(s, seq, REASON_LOST_HEADER, segment_number, seen / 8);
        leave_sync(s);
      end
      for (int k = seen; k < length; k++)
        process_byte(s, entry, seq + k, item.payload[k], segment_number, k / 8);
      session[s].expected = stop;
      consume_ranges(s, entry, exact, segment_number, end_beat);
      settle_slot(s);
    endfunction

    // One segment as taken from the port, in transfer order
    function void process(segment_item item, int segment_number);
      logic [8:0] bucket;
      int way;
      int needed;
      int length;
      bit framing;
      connection_t entry;

      segments++;
      beats += item.beats;
      needed = item.beats_needed();
      framing = 0;
      length = item.len;
      if (item.len == 0) begin
        framing = 1;
        length = 0;
      end else if (item.beats != needed) begin
        framing = 1;
        length = 8 * ((item.beats < needed ? item.beats : needed) - 1);
      end

      bucket = bucket_of(item.src_ip, item.dst_ip, item.src_port, item.dst_port);
      way = -1;
      for (int w = 1; w >= 0; w--) begin
        entry = connection[w][bucket];
        if (entry.valid && entry.src_ip == item.src_ip && entry.dst_ip == item.dst_ip &&
            entry.src_port == item.src_port && entry.dst_port == item.dst_port) way = w;
      end

      if (way < 0) begin
        add_verdict(0, item.seq, framing ? REASON_FRAMING : REASON_NO_CONNECTION, segment_number, item.beats - 1);
        return;
      end

      entry = connection[way][bucket];
      track(int'(entry.session), entry, item, length, segment_number);
      if (framing) begin
        add_verdict(int'(entry.session), item.seq, REASON_FRAMING, segment_number, item.beats - 1);
        leave_sync(int'(entry.session));
      end
    endfunction
  endclass

endpackage
