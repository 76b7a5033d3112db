// PDU boundary tracker, the positional half of the tracker stage. It takes
// beat k in the cycle after A3+k and works out everything that depends only
// on stream position: the segment's class against expected, marker lanes and
// marker reads, the packed iSCSI bytes, and at the segment end the range
// merge, consume and jump. The session's state comes from the segment before
// when that was the same session, else from the stores.
module pdu_tracker #(
  parameter int OOO_RANGES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // beat at the tracker stage
  input  logic                        tb_valid,
  input  logic                        tb_first,
  input  logic                        tb_end,
  input  logic                        tb_framing,
  input  logic [63:0]                 tb_data,
  input  logic [3:0]                  tb_bytes,

  // lookup of the segment, registered at A3
  input  logic                        lookup_hit,
  input  logic [8:0]                  lookup_session,
  input  logic [31:0]                 lookup_seq,
  input  logic                        lookup_header_digest,
  input  logic                        lookup_data_digest,
  input  logic                        lookup_markers,

  // stored state for the first beat
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                stored_state,
  input  logic                        stored_from_table,
  input  logic [2:0]                  stored_pick,
  input  logic [2:0][31:0]            stored_expected,
  input  logic [2:0][19:0]            stored_marker,
  input  logic [OOO_RANGES-1:0][63:0] stored_ranges,
  input  logic                        stored_slot_valid,
  input  logic [5:0]                  stored_slot,
  input  logic [63:0]                 stored_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]                 stored_lun,
  input  logic [7:0]                  stored_ahs,
  input  logic [10:0]                 stored_span,

  // session write landing on the coming edge
  input  logic                        landing_from_table,
  input  logic [8:0]                  landing_session,

  // range write-back
  output logic                        range_write_valid,
  output logic [8:0]                  range_write_session,
  output logic [OOO_RANGES-1:0][63:0] range_write_ranges,

  output logic                        ev_ignored,
  output logic                        ev_ooo,

  // to the header assembler
  output logic                        pt_valid,
  output logic                        pt_beat,
  output logic                        pt_first,
  output logic                        pt_end,
  output logic                        pt_framing,
  output logic                        pt_hit,
  output logic                        pt_carry,
  output logic [8:0]                  pt_session,
  output logic [31:0]                 pt_seq,
  output logic                        pt_header_digest,
  output logic                        pt_data_digest,
  output logic [63:0]                 pt_data,
  output logic [3:0]                  pt_count,
  output logic [7:0][2:0]             pt_lane,
  output logic [31:0]                 pt_beat_seq,
  output logic                        pt_processed_beat,
  output logic                        pt_mark_done,
  output logic                        pt_mark_equal,
  output logic [24:0]                 pt_mark_value,
  output logic [3:0]                  pt_mark_index,
  output logic                        pt_processed,
  output logic                        pt_jump,
  output logic [21:0]                 pt_stretch,
  output logic                        pt_two_markers,
  output logic [31:0]                 pt_stretch_seq,
  output logic [10:0]                 pt_end_expected,

  // parse state at the first beat when not carried
  output logic                        load_valid,
  output logic                        load_sync,
  output logic                        load_open,
  output logic [24:0]                 load_remaining,
  output logic [31:0]                 load_crc,
  output logic [10:0]                 load_header_bytes,
  output logic [10:0]                 load_need,
  output logic [24:0]                 load_data_length,
  output logic [31:0]                 load_offset,
  output logic                        load_slot_valid,
  output logic [5:0]                  load_slot,
  output logic [5:0]                  load_opcode,
  output logic [7:0]                  load_ahs,
  output logic [23:0]                 load_dsl,
  output logic [15:0]                 load_lun,
  output logic                        load_lun_bad,
  output logic [31:0]                 load_itt,

  // positional state after the segment, for the write-back
  output logic [31:0]                 final_expected,
  output logic [31:0]                 final_next_marker,
  output logic [15:0]                 final_interval,
  output logic                        final_lattice,
  output logic [31:0]                 final_mark_copy,
  output logic                        final_mark_equal,
  output logic                        final_mark_whole
);

  // markers in a jump stretch of the given length, with the marker that
  // holds or follows the stretch start at the given offset from it:
  // two or more markers, the marker passed, and the marker bytes inside
  function automatic logic [23:0] stretch_marks(input logic [20:0] offset, input logic [21:0] length,
                                                input logic [18:0] period);
    logic [21:0] overlap;
    logic [21:0] lead;
    lead = {18'd0, 4'(offset[3:0] + 4'd8)};
    overlap = '0;
    if (offset[20])
      overlap = length < lead ? length : lead;
    else if ({2'b00, offset} < {1'b0, length})
      overlap = length - {1'b0, offset} < 22'd8 ? length - {1'b0, offset} : 22'd8;
    stretch_marks = {$signed({{2{offset[20]}}, offset} + {4'd0, period}) < $signed({1'b0, length}),
                     $signed({{2{offset[20]}}, offset} + 23'sd8) <= $signed({1'b0, length}),
                     overlap};
  endfunction

  // carried positional state
  logic [31:0]                 expected;
  logic [31:0]                 next_marker;
  logic [15:0]                 interval;
  logic                        lattice;
  logic [31:0]                 mark_copy;
  logic                        mark_equal;
  logic                        mark_whole;
  logic [OOO_RANGES-1:0][63:0] ranges;
  logic                        last_ok;
  logic [8:0]                  last_session;

  // segment
  logic                        seg_hit;
  logic [8:0]                  seg_session;
  logic [31:0]                 seg_seq;
  logic                        seg_markers;
  logic                        seg_in_order;
  logic [31:0]                 seg_ahead;
  logic [16:0]                 skip_left;
  logic [31:0]                 beat_seq;
  logic [16:0]                 beat_offset;
  logic [19:0]                 marker_distance;
  logic [OOO_RANGES-1:0][21:0] start_offset;
  logic [OOO_RANGES-1:0][21:0] end_offset;
  logic [OOO_RANGES-1:0]       range_live;
  logic                        cancel;

  // one-beat segment end in the next cycle
  logic                        deferred;
  logic [3:0]                  deferred_bytes;

  // first-beat sources
  logic                        carry;
  logic [31:0]                 source_expected;
  logic [31:0]                 source_next_marker;
  logic [15:0]                 source_interval;
  logic                        source_lattice;
  logic [31:0]                 source_mark_copy;
  logic                        source_mark_equal;
  logic                        source_mark_whole;
  logic [OOO_RANGES-1:0][63:0] source_ranges;
  logic [31:0]                 behind;
  logic [31:0]                 behind_carried;
  logic [31:0]                 behind_stored;
  logic [19:0]                 distance_carried;
  logic [19:0]                 distance_stored;
  logic [OOO_RANGES-1:0][31:0] start_distance;
  logic [OOO_RANGES-1:0][31:0] finish_distance;

  // this beat
  logic                        beat_hit;
  logic                        beat_in_order;
  logic                        beat_markers;
  logic [31:0]                 beat_expected;
  logic [31:0]                 beat_next_marker;
  logic [15:0]                 beat_interval;
  logic                        beat_lattice;
  logic [31:0]                 beat_mark_copy;
  logic                        beat_mark_equal;
  logic                        beat_mark_whole;
  logic [16:0]                 beat_skip_left;
  logic [31:0]                 beat_seq_now;
  logic [16:0]                 beat_offset_now;
  logic [19:0]                 beat_distance;
  logic [18:0]                 period;
  logic [7:0]                  lane_taken;
  logic [7:0]                  lane_marker;
  logic [7:0]                  lane_marker_seen;
  logic [7:0][5:0]             position;
  logic                        marker_near;
  logic [7:0][2:0]             marker_byte;
  logic                        any_taken;
  logic [63:0]                 packed_data;
  logic [3:0]                  packed_count;
  logic [7:0][2:0]             packed_lane;
  logic [7:0][3:0]             packed_ahead;
  logic                        marker_start;
  logic                        marker_done;
  logic [3:0]                  marker_index;
  logic [31:0]                 copy_now;
  logic                        equal_now;
  logic                        whole_now;
  logic                        marker_passed;
  logic [19:0]                 distance_after;
  logic [31:0]                 next_marker_after;
  logic [31:0]                 expected_after;

  // segment end
  logic                        end_now;
  logic                        end_deferred;
  logic                        end_first;
  logic [16:0]                 end_length;
  logic [19:0]                 distance_plus;
  logic [19:0]                 distance_plus_next;
  logic [19:0]                 distance_once;
  logic                        registered_passed;
  logic [31:0]                 next_marker_once;
  logic [31:0]                 next_marker_twice;
  logic [18:0]                 registered_period;
  logic [31:0]                 end_next_marker;
  logic [31:0]                 end_expected;
  logic [17:0]                 advance;
  logic                        processed;
  logic [OOO_RANGES-1:0]       consumed;
  logic [OOO_RANGES-1:0]       jumps;
  logic                        jump;
  logic [31:0]                 jump_target;
  logic [OOO_RANGES-1:0][21:0] range_length;
  logic [OOO_RANGES-1:0][21:0] range_overlap;
  logic [OOO_RANGES-1:0][21:0] range_bytes;
  logic [OOO_RANGES-1:0]       range_two;
  logic [OOO_RANGES-1:0]       range_passes;
  logic [17:0]                 advance_base;
  logic [4:0]                  last_bytes;
  logic [OOO_RANGES-1:0][22:0] start_left;
  logic [OOO_RANGES-1:0][22:0] end_left;
  logic                        offset_pick;
  logic [20:0]                 offset_plain;
  logic [20:0]                 offset_passed;
  logic [OOO_RANGES-1:0][23:0] plain_marks;
  logic [OOO_RANGES-1:0][23:0] passed_marks;
  logic                        two_markers;
  logic                        jump_passes_marker;
  logic [21:0]                 stretch_bytes;
  logic                        ooo_candidate;
  logic [21:0]                 ooo_start;
  logic [22:0]                 ooo_end;
  logic                        ooo_ok;
  logic [OOO_RANGES-1:0]       touch;
  logic [21:0]                 merged_start_offset;
  logic [21:0]                 merged_end_offset;
  logic [31:0]                 merged_start;
  logic [31:0]                 merged_end;
  logic                        free_found;
  logic [1:0]                  free_range;
  logic [1:0]                  destination;
  logic                        full;
  logic [OOO_RANGES-1:0][21:0] gap;
  logic [1:0]                  nearest;
  logic [21:0]                 nearest_gap;
  logic [21:0]                 nearest_start;
  logic [OOO_RANGES-1:0][21:0] reach_start;
  logic [OOO_RANGES-1:0][21:0] reach_end;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] widen_touch;
  logic [OOO_RANGES-1:0]       taken;
  logic [OOO_RANGES-1:0][63:0] ranges_after;
  logic                        ranges_changed;
  logic                        landing_here;

  // header fields from the straddle slot
  logic [10:0]                 header_length;
  logic [23:0]                 stored_dsl;
  logic [24:0]                 padded_dsl;

  assign landing_here = landing_from_table && landing_session == seg_session;

  // previous segment of the same session, unless a table write landed since
  assign carry = last_ok && last_session == lookup_session
              && !(landing_from_table && landing_session == lookup_session);

  always_ff @(posedge clk)
    if (!rst_n)
      last_ok <= 1'b0;
    else if (tb_valid && tb_first && lookup_hit)
      last_ok <= 1'b1;
    else if (landing_from_table && landing_session == last_session)
      last_ok <= 1'b0;

  always_ff @(posedge clk)
    if (tb_valid && tb_first && lookup_hit)
      last_session <= lookup_session;

  // first-beat sources
  always_comb begin
    source_expected = stored_state[31:0];
    source_next_marker = stored_state[95:64];
    source_interval = stored_state[111:96];
    source_lattice = stored_state[126];
    source_mark_copy = stored_state[63:32];
    source_mark_equal = stored_state[112];
    source_mark_whole = stored_state[113] && !stored_state[124];
    source_ranges = stored_from_table ? '0 : stored_ranges;
    if (carry) begin
      source_expected = expected;
      source_next_marker = next_marker;
      source_interval = interval;
      source_lattice = lattice;
      source_mark_copy = mark_copy;
      source_mark_equal = mark_equal;
      source_mark_whole = mark_whole;
      source_ranges = ranges;
    end
  end

  // both sources are measured before the carry select, which comes late
  assign behind_carried = expected - lookup_seq;
  always_comb begin
    behind_stored = '0;
    distance_stored = '0;
    for (int source = 0; source < 3; source++)
      if (stored_pick[source]) begin
        behind_stored = behind_stored | (stored_expected[source] - lookup_seq);
        distance_stored = distance_stored | (stored_marker[source] - lookup_seq[19:0]);
      end
  end

  assign behind = carry ? behind_carried : behind_stored;
  assign distance_carried = next_marker[19:0] - lookup_seq[19:0];

  // stored ranges against expected
  always_comb
    for (int range = 0; range < OOO_RANGES; range++) begin
      start_distance[range] = source_ranges[range][31:0] - source_expected;
      finish_distance[range] = source_ranges[range][63:32] - source_expected;
    end

  // beat values
  always_comb begin
    if (tb_first) begin
      beat_hit = lookup_hit;
      beat_markers = lookup_markers;
      beat_in_order = lookup_hit && !behind[31];
      beat_expected = source_expected;
      beat_next_marker = source_next_marker;
      beat_interval = source_interval;
      beat_lattice = source_lattice;
      beat_mark_copy = source_mark_copy;
      beat_mark_equal = source_mark_equal;
      beat_mark_whole = source_mark_whole;
      beat_skip_left = behind[31:17] != 15'd0 ? 17'h1FFFF : behind[16:0];
      beat_seq_now = lookup_seq;
      beat_offset_now = '0;
      beat_distance = carry ? distance_carried : distance_stored;
    end else begin
      beat_hit = seg_hit;
      beat_markers = seg_markers;
      beat_in_order = seg_in_order;
      beat_expected = expected;
      beat_next_marker = next_marker;
      beat_interval = interval;
      beat_lattice = lattice;
      beat_mark_copy = mark_copy;
      beat_mark_equal = mark_equal;
      beat_mark_whole = mark_whole;
      beat_skip_left = skip_left;
      beat_seq_now = beat_seq;
      beat_offset_now = beat_offset;
      beat_distance = marker_distance;
    end
  end

  assign period = {1'b0, beat_interval, 2'b00} + 19'd8;
  assign registered_period = {1'b0, interval, 2'b00} + 19'd8;

  // next marker one and two periods on, ahead of the late jump decision
  assign next_marker_once = next_marker + {13'd0, registered_period};
  assign next_marker_twice = next_marker + {12'd0, registered_period, 1'b0};

  // lanes taken in order and marker lanes
  // only a marker starting within 31 bytes of lane 0 can touch the beat
  assign marker_near = beat_distance[19:5] == 15'd0 || beat_distance[19:5] == 15'h7FFF;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      lane_taken[lane] = tb_valid && beat_in_order && lane < int'(tb_bytes)
                      && beat_skip_left[16:3] == 14'd0 && beat_skip_left[2:0] <= lane[2:0];
      position[lane] = 6'(lane) - beat_distance[5:0];
      marker_byte[lane] = position[lane][2:0];
      lane_marker_seen[lane] = tb_valid && lane < int'(tb_bytes) && beat_markers && beat_lattice && marker_near
                            && position[lane][5:3] == 3'd0;
      lane_marker[lane] = lane_taken[lane] && lane_marker_seen[lane];
    end

  assign any_taken = |lane_taken;

  byte_aligner u_aligner (
    .data        (tb_data),
    .keep        (lane_taken & ~lane_marker),
    .packed_data (packed_data),
    .count       (packed_count),
    .source_lane (packed_lane),
    .kept_ahead      (packed_ahead)
  );

  // Marker read: bytes 0 to 3 are kept, bytes 4 to 7 compared with them.
  // A marker whose first bytes were not seen is never taken as equal. The
  // read does not wait for the skip of bytes before expected, because a
  // retransmitted marker byte is the same byte.
  always_comb begin
    marker_start = 1'b0;
    marker_done = 1'b0;
    marker_index = '0;
    for (int lane = 0; lane < 8; lane++)
      if (lane_marker_seen[lane]) begin
        if (marker_byte[lane] == 3'd0)
          marker_start = 1'b1;
        if (marker_byte[lane] == 3'd7) begin
          marker_done = 1'b1;
          marker_index = packed_ahead[lane];
        end
      end
    copy_now = marker_start ? 32'h0 : beat_mark_copy;
    // Each byte goes to a fixed slot. Yosys writes a computed part-select here as a shift
    // with a negative offset, which Verilator gets wrong in the sign-off netlist bench.
    for (int lane = 0; lane < 8; lane++)
      for (int slot = 0; slot < 4; slot++)
        if (lane_marker_seen[lane] && marker_byte[lane] == 3'(3 - slot))
          copy_now[8 * slot +: 8] = tb_data[8 * lane +: 8];
    equal_now = marker_start || beat_mark_equal;
    whole_now = marker_start || beat_mark_whole;
    for (int lane = 0; lane < 8; lane++)
      if (lane_marker_seen[lane] && marker_byte[lane][2]
          && tb_data[8 * lane +: 8] != copy_now[8 * (3 - int'(marker_byte[lane][1:0])) +: 8])
        equal_now = 1'b0;
  end

  // marker and expected after this beat, the sums ahead of the late select
  assign distance_once = beat_distance - 20'd8 + {1'b0, period};

  always_comb begin
    marker_passed = beat_markers && beat_lattice && any_taken
                 && $signed(beat_distance + 20'd8) <= $signed({16'd0, tb_bytes});
    distance_after = marker_passed ? distance_once : beat_distance - 20'd8;
    distance_plus_next = marker_passed ? distance_once + {1'b0, period} : distance_once;
    next_marker_after = beat_next_marker + (marker_passed ? {13'd0, period} : 32'd0);
    expected_after = any_taken ? beat_seq_now + {28'd0, tb_bytes} : beat_expected;
  end

  // end of segment: now, or one cycle later for a one-beat segment
  assign end_deferred = deferred;

  // a first beat ends here only when it is empty (framing on beat 0)
  assign end_first = end_now && tb_first;
  assign end_now = tb_valid && tb_end && beat_hit && !(tb_first && !tb_framing);

  // The end logic reads only registers and this beat's byte count, so the
  // first-beat forwarding and subtracts never feed it. A first beat that
  // ends the segment either waits a cycle or carries no bytes.
  always_comb begin
    registered_passed = seg_markers && lattice && seg_in_order && tb_bytes != 4'd0
                     && skip_left[16:3] == 14'd0 && {1'b0, skip_left[2:0]} < tb_bytes
                     && $signed(marker_distance + 20'd8) <= $signed({16'd0, tb_bytes});
    if (end_deferred) begin
      end_length = {13'd0, deferred_bytes};

      end_next_marker = next_marker;
      end_expected = expected;
    end else begin
      end_length = beat_offset + {13'd0, tb_bytes};
      end_next_marker = registered_passed ? next_marker_once : next_marker;
      end_expected = seg_in_order && skip_left[16:3] == 14'd0 && {1'b0, skip_left[2:0]} < tb_bytes
                   ? beat_seq + {28'd0, tb_bytes} : expected;
    end
  end

  // marker offset from the stream position after the segment, with and
  // without a marker passed in the last beat, so the pick comes last
  always_comb begin
    offset_pick = !end_deferred && registered_passed;
    if (end_deferred)
      offset_plain = {marker_distance[19], marker_distance} + 21'd8 - {17'd0, deferred_bytes};
    else
      offset_plain = {marker_distance[19], marker_distance} - {17'd0, tb_bytes};
    offset_passed = {distance_plus[19], distance_plus} - {17'd0, tb_bytes};
  end

  // consume and jump, each range worked out in parallel and then picked
  always_comb begin
    // the last beat's bytes, less one beat when the end was deferred
    last_bytes = end_deferred ? {1'b0, deferred_bytes} - 5'd8 : {1'b0, tb_bytes};
    advance = advance_base + {{13{last_bytes[4]}}, last_bytes};
    processed = seg_in_order && !end_first && !advance[17] && advance != 18'd0;
    for (int range = 0; range < OOO_RANGES; range++) begin
      consumed[range] = processed && range_live[range]
                     && $signed(start_left[range]) <= $signed({{18{last_bytes[4]}}, last_bytes});
      jumps[range] = consumed[range] && $signed(end_left[range]) > $signed({{18{last_bytes[4]}}, last_bytes});
      range_length[range] = 22'(end_left[range] - {{18{last_bytes[4]}}, last_bytes});
      plain_marks[range] = stretch_marks(offset_plain, range_length[range], registered_period);
      passed_marks[range] = stretch_marks(offset_passed, range_length[range], registered_period);
      {range_two[range], range_passes[range], range_overlap[range]} = offset_pick ? passed_marks[range] : plain_marks[range];
      range_bytes[range] = seg_markers && lattice ? range_length[range] - range_overlap[range] : range_length[range];
    end
    jump = 1'b0;
    jump_target = '0;
    two_markers = 1'b0;
    jump_passes_marker = 1'b0;
    stretch_bytes = '0;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (jumps[range]) begin
        jump = 1'b1;
        jump_target = ranges[range][63:32];
        two_markers = seg_markers && lattice && range_two[range];
        jump_passes_marker = range_passes[range];
        stretch_bytes = range_bytes[range];
      end
  end

  // out-of-order record: merge what it touches, else take a free range, else widen the nearest
  always_comb begin
    ooo_candidate = seg_hit && !seg_in_order && !end_first && end_length != 17'd0;
    ooo_start = seg_ahead[21:0];
    ooo_end = {1'b0, seg_ahead[21:0]} + {6'd0, end_length};
    ooo_ok = ooo_candidate && seg_ahead[31:21] == 11'd0 && ooo_end <= 23'h100000;
    for (int range = 0; range < OOO_RANGES; range++)
      touch[range] = range_live[range] && start_offset[range] <= ooo_end[21:0] && ooo_start <= end_offset[range];

    free_found = 1'b0;
    free_range = '0;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (ranges[range][31:0] == ranges[range][63:32]) begin
        free_found = 1'b1;
        free_range = 2'(range);
      end
    full = ooo_ok && !(|touch) && !free_found;

    // Nothing touches the segment when the table is full, so a range after
    // it starts after its start and a range before it ends before it.
    nearest = '0;
    nearest_gap = '1;
    nearest_start = '1;
    for (int range = 0; range < OOO_RANGES; range++) begin
      gap[range] = start_offset[range] > ooo_start ? start_offset[range] - ooo_end[21:0]
                                                   : ooo_start - end_offset[range];
      if (range_live[range] && (gap[range] < nearest_gap
                                || (gap[range] == nearest_gap && start_offset[range] < nearest_start))) begin
        nearest = 2'(range);
        nearest_gap = gap[range];
        nearest_start = start_offset[range];
      end
    end

    // Each range is widened in parallel with the nearest search, and the
    // pick comes last to keep the compares off the nearest select.
    for (int range = 0; range < OOO_RANGES; range++) begin
      reach_start[range] = start_offset[range] < ooo_start ? start_offset[range] : ooo_start;
      reach_end[range] = end_offset[range] > ooo_end[21:0] ? end_offset[range] : ooo_end[21:0];
      for (int other = 0; other < OOO_RANGES; other++)
        widen_touch[range][other] = range_live[other] && start_offset[other] <= reach_end[range]
                                 && reach_start[range] <= end_offset[other];
    end
    for (int range = 0; range < OOO_RANGES; range++)
      taken[range] = full ? widen_touch[nearest][range] : touch[range];

    merged_start_offset = ooo_start;
    merged_end_offset = ooo_end[21:0];
    merged_start = seg_seq;
    merged_end = seg_seq + {15'd0, end_length};
    for (int range = 0; range < OOO_RANGES; range++)
      if (taken[range]) begin
        if (start_offset[range] < merged_start_offset) begin
          merged_start_offset = start_offset[range];
          merged_start = ranges[range][31:0];
        end
        if (end_offset[range] > merged_end_offset) begin
          merged_end_offset = end_offset[range];
          merged_end = ranges[range][63:32];
        end
      end

    destination = full ? nearest : free_range;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (touch[range])
        destination = 2'(range);
  end

  always_comb begin
    ranges_after = ranges;
    for (int range = 0; range < OOO_RANGES; range++) begin
      if (consumed[range] || (ooo_ok && taken[range]))
        ranges_after[range] = '0;
      if (ooo_ok && int'(destination) == range)
        ranges_after[range] = {merged_end, merged_start};
    end
    ranges_changed = (processed && |consumed) || ooo_ok;
  end

  assign range_write_valid = (end_now || end_deferred) && ranges_changed && !cancel && !landing_here;
  assign range_write_session = seg_session;
  assign range_write_ranges = ranges_after;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ev_ignored <= 1'b0;
      ev_ooo <= 1'b0;
    end else begin
      ev_ignored <= (end_now || end_deferred) && !processed && !ooo_ok;
      ev_ooo <= (end_now || end_deferred) && ooo_ok;
    end

  // segment registers
  always_ff @(posedge clk)
    if (!rst_n) begin
      seg_hit <= 1'b0;
      seg_in_order <= 1'b0;
      deferred <= 1'b0;
    end else begin
      deferred <= tb_valid && tb_first && tb_end && !tb_framing && lookup_hit;
      if (tb_valid && tb_first) begin
        seg_hit <= lookup_hit;
        seg_in_order <= beat_in_order;
      end
    end

  always_ff @(posedge clk)
    if (!rst_n)
      cancel <= 1'b0;
    else if (tb_valid && tb_first)
      cancel <= 1'b0;
    else if (landing_here)
      cancel <= 1'b1;

  always_ff @(posedge clk) begin
    if (tb_valid && tb_first) begin
      seg_session <= lookup_session;
      seg_seq <= lookup_seq;
      seg_markers <= lookup_markers;
      seg_ahead <= lookup_seq - source_expected;
      deferred_bytes <= tb_bytes;
      for (int range = 0; range < OOO_RANGES; range++) begin
        start_offset[range] <= start_distance[range][21:0];
        end_offset[range] <= finish_distance[range][21:0];
        range_live[range] <= source_ranges[range][31:0] != source_ranges[range][63:32]
                          && start_distance[range][31:22] == 10'd0 && finish_distance[range][31:22] == 10'd0;
      end
    end
    if (tb_valid) begin
      skip_left <= beat_skip_left[16:3] != 14'd0 ? beat_skip_left - 17'd8 : 17'd0;
      beat_seq <= beat_seq_now + 32'd8;
      beat_offset <= beat_offset_now + 17'd8;
      advance_base <= tb_first ? 18'd8 - {1'b0, beat_skip_left} : advance_base + 18'd8;
      // range ends against the stream position after this beat
      for (int range = 0; range < OOO_RANGES; range++)
        if (tb_first) begin
          start_left[range] <= {1'b0, start_distance[range][21:0]} + {6'd0, beat_skip_left} - 23'd8;
          end_left[range] <= {1'b0, finish_distance[range][21:0]} + {6'd0, beat_skip_left} - 23'd8;
        end else begin
          start_left[range] <= start_left[range] - 23'd8;
          end_left[range] <= end_left[range] - 23'd8;
        end
      marker_distance <= distance_after;
      distance_plus <= distance_plus_next;
    end
  end

  // carried positional state, kept by hit segments only
  always_ff @(posedge clk)
    if (end_deferred || (end_now && !tb_first)) begin
      expected <= jump ? jump_target : end_expected;
      if (jump && jump_passes_marker && !two_markers)
        next_marker <= registered_passed && !end_deferred ? next_marker_twice : next_marker_once;
      else
        next_marker <= end_next_marker;
      lattice <= lattice && !(jump && two_markers);
      ranges <= ranges_after;
      if (jump)
        mark_whole <= 1'b0;
      if (tb_valid && seg_in_order) begin
        mark_copy <= copy_now;
        mark_equal <= equal_now;
        if (!jump)
          mark_whole <= whole_now;
      end
    end else if (tb_valid && beat_hit) begin
      expected <= expected_after;
      next_marker <= next_marker_after;
      interval <= beat_interval;
      lattice <= beat_lattice;
      mark_copy <= beat_in_order ? copy_now : beat_mark_copy;
      mark_equal <= beat_in_order ? equal_now : beat_mark_equal;
      mark_whole <= beat_in_order ? whole_now : beat_mark_whole;
      if (tb_first)
        ranges <= source_ranges;
    end

  assign final_expected = expected;
  assign final_next_marker = next_marker;
  assign final_interval = interval;
  assign final_lattice = lattice;
  assign final_mark_copy = mark_copy;
  assign final_mark_equal = mark_equal;
  assign final_mark_whole = mark_whole;

  // header resume fields
  assign header_length = 11'd48 + {1'b0, stored_ahs, 2'b00} + (lookup_header_digest ? 11'd4 : 11'd0);
  assign stored_dsl = stored_word[55:32];
  assign padded_dsl = ({1'b0, stored_dsl} + 25'd3) & ~25'd3;

  // Parse state for the header assembler when the segment does not follow
  // its own session. It is loaded straight into the assembler's registers
  // on the edge that ends this first beat, so the assembler reads only its
  // own registers.
  assign load_valid = tb_valid && tb_first && lookup_hit && !carry;

  always_comb begin
    load_sync = stored_state[124];
    load_open = stored_state[125];
    load_remaining = stored_state[56:32];
    load_crc = stored_state[63:32];
    load_header_bytes = stored_state[122:112];
    load_need = stored_state[122:112] >= 11'd5 ? header_length - stored_state[122:112] : 11'h7FF;
    load_data_length = padded_dsl + (lookup_data_digest && stored_dsl != 24'd0 ? 25'd4 : 25'd0);
    load_offset = stored_state[31:0] - {21'd0, stored_span};
    load_slot_valid = stored_slot_valid && !stored_from_table;
    load_slot = stored_slot;
    load_itt = stored_word[31:0];
    load_dsl = stored_dsl;
    load_opcode = stored_word[61:56];
    load_lun_bad = stored_word[62];
    load_lun = stored_lun;
    load_ahs = stored_ahs;
  end

  // to the header assembler
  always_ff @(posedge clk)
    if (!rst_n) begin
      pt_valid <= 1'b0;
      pt_beat <= 1'b0;
      pt_end <= 1'b0;
    end else begin
      pt_valid <= tb_valid || end_deferred;
      pt_beat <= tb_valid;
      pt_end <= (tb_valid && tb_end && !(tb_first && !tb_framing && lookup_hit)) || end_deferred;
    end

  always_ff @(posedge clk) begin
    pt_first <= tb_valid && tb_first;
    pt_framing <= tb_valid && tb_framing;
    pt_data <= packed_data;
    pt_count <= packed_count;
    pt_lane <= packed_lane;
    pt_beat_seq <= beat_seq_now;
    pt_processed_beat <= any_taken;
    pt_mark_done <= marker_done && beat_in_order;
    pt_mark_equal <= equal_now && whole_now && copy_now[31:25] == 7'd0;
    pt_mark_value <= copy_now[24:0];
    pt_mark_index <= marker_index;
    pt_processed <= processed;
    pt_jump <= jump;
    pt_stretch <= stretch_bytes;
    pt_two_markers <= jump && two_markers;
    pt_stretch_seq <= end_expected;
    pt_end_expected <= jump ? jump_target[10:0] : end_expected[10:0];
    if (tb_valid && tb_first) begin
      pt_hit <= lookup_hit;
      pt_carry <= carry;
      pt_session <= lookup_session;
      pt_seq <= lookup_seq;
      pt_header_digest <= lookup_header_digest;
      pt_data_digest <= lookup_data_digest;
    end
  end

endmodule
