// PDU boundary tracker, the positional half of the tracker stage. It takes
// each beat in the cycle after A3+k and follows what depends only on stream
// position: the segment's class against expected, skipped bytes, marker
// lanes and marker reads, packing of the iSCSI bytes, and at the segment end
// the range merge, consume and jump. The header assembler follows one cycle
// later with the parse state. A session's state is taken at the first beat
// from the previous segment when it was the same session, else from the
// stores. The end of a one-beat segment is worked out in the next cycle,
// which is free because a one-beat segment is always followed by a gap.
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
  output logic                        pt_full,
  output logic [31:0]                 pt_stretch_seq,
  output logic [10:0]                 pt_end_expected,

  // parse state at the first beat when not carried
  output logic                        pt_sync,
  output logic                        pt_open,
  output logic [24:0]                 pt_remaining,
  output logic [31:0]                 pt_crc,
  output logic [10:0]                 pt_header_bytes,
  output logic [10:0]                 pt_need,
  output logic [24:0]                 pt_data_length,
  output logic [31:0]                 pt_offset,
  output logic                        pt_slot_valid,
  output logic [5:0]                  pt_slot,
  output logic [5:0]                  pt_opcode,
  output logic [7:0]                  pt_ahs,
  output logic [23:0]                 pt_dsl,
  output logic [15:0]                 pt_lun,
  output logic                        pt_lun_bad,
  output logic [31:0]                 pt_itt,

  // positional state after the segment, for the write-back
  output logic [31:0]                 final_expected,
  output logic [31:0]                 final_next_marker,
  output logic [15:0]                 final_interval,
  output logic                        final_lattice,
  output logic [31:0]                 final_mark_copy,
  output logic                        final_mark_equal,
  output logic                        final_mark_whole
);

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
  logic [16:0]                 seg_skip;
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
  logic [7:0][19:0]            position;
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
  logic [3:0]                  end_bytes;
  logic                        registered_passed;
  logic [18:0]                 registered_period;
  logic [19:0]                 end_distance;
  logic [31:0]                 end_next_marker;
  logic [31:0]                 end_expected;
  logic [17:0]                 advance;
  logic                        processed;
  logic [OOO_RANGES-1:0]       consumed;
  logic [OOO_RANGES-1:0]       jumps;
  logic                        jump;
  logic [31:0]                 jump_target;
  logic [21:0]                 stretch_length;
  logic [20:0]                 marker_offset;
  logic [21:0]                 overlap;
  logic [21:0]                 lead_overlap;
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
  logic                        destination_found;
  logic [1:0]                  destination;
  logic                        full;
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

  assign behind = source_expected - lookup_seq;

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
      beat_distance = source_next_marker[19:0] - lookup_seq[19:0];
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

  // lanes taken in order and marker lanes
  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      lane_taken[lane] = tb_valid && beat_in_order && lane < int'(tb_bytes)
                      && beat_skip_left[16:3] == 14'd0 && beat_skip_left[2:0] <= lane[2:0];
      position[lane] = 20'(lane) - beat_distance;
      marker_byte[lane] = position[lane][2:0];
      lane_marker[lane] = lane_taken[lane] && beat_markers && beat_lattice && position[lane][19:3] == 17'd0;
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
  // A marker whose first bytes were not seen is never taken as equal.
  always_comb begin
    marker_start = 1'b0;
    marker_done = 1'b0;
    marker_index = '0;
    for (int lane = 0; lane < 8; lane++)
      if (lane_marker[lane]) begin
        if (marker_byte[lane] == 3'd0)
          marker_start = 1'b1;
        if (marker_byte[lane] == 3'd7) begin
          marker_done = 1'b1;
          marker_index = packed_ahead[lane];
        end
      end
    copy_now = marker_start ? 32'h0 : beat_mark_copy;
    for (int lane = 0; lane < 8; lane++)
      if (lane_marker[lane] && !marker_byte[lane][2])
        copy_now[8 * (3 - int'(marker_byte[lane][1:0])) +: 8] = tb_data[8 * lane +: 8];
    equal_now = marker_start || beat_mark_equal;
    whole_now = marker_start || beat_mark_whole;
    for (int lane = 0; lane < 8; lane++)
      if (lane_marker[lane] && marker_byte[lane][2]
          && tb_data[8 * lane +: 8] != copy_now[8 * (3 - int'(marker_byte[lane][1:0])) +: 8])
        equal_now = 1'b0;
  end

  // marker and expected after this beat
  always_comb begin
    marker_passed = beat_markers && beat_lattice && any_taken
                 && $signed(beat_distance + 20'd8) <= $signed({16'd0, tb_bytes});
    distance_after = beat_distance - 20'd8 + (marker_passed ? {1'b0, period} : 20'd0);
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
      end_bytes = deferred_bytes;
      end_distance = marker_distance;
      end_next_marker = next_marker;
      end_expected = expected;
    end else begin
      end_length = beat_offset + {13'd0, tb_bytes};
      end_bytes = tb_bytes;
      end_distance = marker_distance - 20'd8 + (registered_passed ? {1'b0, registered_period} : 20'd0);
      end_next_marker = next_marker + (registered_passed ? {13'd0, registered_period} : 32'd0);
      end_expected = seg_in_order && skip_left[16:3] == 14'd0 && {1'b0, skip_left[2:0]} < tb_bytes
                   ? beat_seq + {28'd0, tb_bytes} : expected;
    end
  end

  // consume and jump
  always_comb begin
    advance = {1'b0, end_length} - {1'b0, seg_skip};
    processed = seg_in_order && !end_first && !advance[17] && advance != 18'd0;
    jump = 1'b0;
    jump_target = '0;
    stretch_length = '0;
    for (int range = 0; range < OOO_RANGES; range++) begin
      consumed[range] = processed && range_live[range] && start_offset[range] <= {5'd0, advance[16:0]};
      jumps[range] = consumed[range] && end_offset[range] > {5'd0, advance[16:0]};
    end
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (jumps[range]) begin
        jump = 1'b1;
        jump_target = ranges[range][63:32];
        stretch_length = end_offset[range] - {5'd0, advance[16:0]};
      end
  end

  // markers in the stretch
  always_comb begin
    marker_offset = {end_distance[19], end_distance} + 21'd8 - {17'd0, end_bytes};
    overlap = '0;
    lead_overlap = {18'd0, 4'(marker_offset[3:0] + 4'd8)};
    if (marker_offset[20]) begin
      if (stretch_length < lead_overlap)
        overlap = stretch_length;
      else
        overlap = lead_overlap;
    end else if ({2'b00, marker_offset} < {1'b0, stretch_length}) begin
      if (stretch_length - {1'b0, marker_offset} < 22'd8)
        overlap = stretch_length - {1'b0, marker_offset};
      else
        overlap = 22'd8;
    end
    two_markers = seg_markers && lattice
               && $signed({{2{marker_offset[20]}}, marker_offset} + {4'd0, registered_period}) < $signed({1'b0, stretch_length});
    jump_passes_marker = $signed({{2{marker_offset[20]}}, marker_offset} + 23'sd8) <= $signed({1'b0, stretch_length});
    stretch_bytes = seg_markers && lattice ? stretch_length - overlap : stretch_length;
  end

  // out-of-order record: merge what it touches, else take a free range
  always_comb begin
    ooo_candidate = seg_hit && !seg_in_order && !end_first && end_length != 17'd0;
    ooo_start = seg_ahead[21:0];
    ooo_end = {1'b0, seg_ahead[21:0]} + {6'd0, end_length};
    ooo_ok = ooo_candidate && seg_ahead[31:21] == 11'd0 && ooo_end <= 23'h100000;
    merged_start_offset = ooo_start;
    merged_end_offset = ooo_end[21:0];
    merged_start = seg_seq;
    merged_end = seg_seq + {15'd0, end_length};
    destination_found = 1'b0;
    destination = '0;
    for (int range = 0; range < OOO_RANGES; range++) begin
      touch[range] = range_live[range] && start_offset[range] <= ooo_end[21:0] && ooo_start <= end_offset[range];
      if (touch[range]) begin
        if (start_offset[range] < merged_start_offset) begin
          merged_start_offset = start_offset[range];
          merged_start = ranges[range][31:0];
        end
        if (end_offset[range] > merged_end_offset) begin
          merged_end_offset = end_offset[range];
          merged_end = ranges[range][63:32];
        end
      end
    end
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (touch[range]) begin
        destination_found = 1'b1;
        destination = 2'(range);
      end
    if (!destination_found)
      for (int range = OOO_RANGES - 1; range >= 0; range--)
        if (ranges[range][31:0] == ranges[range][63:32]) begin
          destination_found = 1'b1;
          destination = 2'(range);
        end
    full = ooo_ok && !destination_found;
  end

  always_comb begin
    ranges_after = ranges;
    for (int range = 0; range < OOO_RANGES; range++) begin
      if (consumed[range] || (ooo_ok && touch[range]) || full)
        ranges_after[range] = '0;
      if (ooo_ok && !full && int'(destination) == range)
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
      ev_ooo <= (end_now || end_deferred) && ooo_ok && !full;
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
      seg_skip <= beat_skip_left;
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
      marker_distance <= distance_after;
    end
  end

  // carried positional state, kept by hit segments only
  always_ff @(posedge clk)
    if (end_deferred || (end_now && !tb_first)) begin
      expected <= jump ? jump_target : end_expected;
      next_marker <= jump && jump_passes_marker && !two_markers ? end_next_marker + {13'd0, registered_period} : end_next_marker;
      lattice <= lattice && !(jump && two_markers);
      ranges <= ranges_after;
      if (jump)
        mark_whole <= 1'b0;
      if (tb_valid) begin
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
      mark_copy <= copy_now;
      mark_equal <= equal_now;
      mark_whole <= whole_now;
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
    pt_mark_done <= marker_done;
    pt_mark_equal <= equal_now && whole_now && copy_now[31:25] == 7'd0;
    pt_mark_value <= copy_now[24:0];
    pt_mark_index <= marker_index;
    pt_processed <= processed;
    pt_jump <= jump;
    pt_stretch <= stretch_bytes;
    pt_two_markers <= jump && two_markers;
    pt_full <= full;
    pt_stretch_seq <= end_expected;
    pt_end_expected <= jump ? jump_target[10:0] : end_expected[10:0];
    if (tb_valid && tb_first) begin
      pt_hit <= lookup_hit;
      pt_carry <= carry;
      pt_session <= lookup_session;
      pt_seq <= lookup_seq;
      pt_header_digest <= lookup_header_digest;
      pt_data_digest <= lookup_data_digest;
      pt_sync <= stored_state[124];
      pt_open <= stored_state[125];
      pt_remaining <= stored_state[56:32];
      pt_crc <= stored_state[63:32];
      pt_header_bytes <= stored_state[122:112];
      pt_need <= stored_state[122:112] >= 11'd5 ? header_length - stored_state[122:112] : 11'h7FF;
      pt_data_length <= padded_dsl + (lookup_data_digest && stored_dsl != 24'd0 ? 25'd4 : 25'd0);
      pt_offset <= stored_state[31:0] - {21'd0, stored_span};
      pt_slot_valid <= stored_slot_valid && !stored_from_table;
      pt_slot <= stored_slot;
      pt_itt <= stored_word[31:0];
      pt_dsl <= stored_dsl;
      pt_opcode <= stored_word[61:56];
      pt_lun_bad <= stored_word[62];
      pt_lun <= stored_lun;
      pt_ahs <= stored_ahs;
    end
  end

endmodule
