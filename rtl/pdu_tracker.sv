// PDU boundary tracker, the positional half of the tracker stage. It takes
// beat k in the cycle after A3+k and works out everything that depends only
// on stream position: the segment's class against expected, marker lanes and
// marker reads, the packed iSCSI bytes, and at the segment end the range
// merge, consume and jump. The session's state comes from the segment before
// when that was the same session, else from the stores. The range compares
// are made at the first beat and moved along with the beats, so the end
// only compares them with the last beat's byte count. A division that runs
// beside the beats counts the markers of a jump for segments of eight beats
// or more.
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

  // lookup of the segment, registered at A3, with seg_len, -(seq + 8), -seq,
  // 8 - seq, 2^20 - 8 - seq and -(2 seq + 8)
  input  logic                        lookup_hit,
  input  logic [8:0]                  lookup_session,
  input  logic [31:0]                 lookup_seq,
  input  logic [15:0]                 lookup_length,
  input  logic [31:3]                 lookup_seq_up,
  input  logic [31:5]                 lookup_seq_up_count,
  input  logic [31:0]                 lookup_back,
  input  logic [19:0]                 lookup_negated,
  input  logic [19:0]                 lookup_ahead,
  input  logic [23:0]                 lookup_window,
  input  logic [23:0]                 lookup_gap,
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

  // session write landing on the coming edge, and the one after it with the
  // session that the lookup register takes on the coming edge
  input  logic                        landing_from_table,
  input  logic [8:0]                  landing_session,
  input  logic                        next_landing_from_table,
  input  logic [8:0]                  next_landing_session,
  input  logic [8:0]                  next_session,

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
  output logic [3:0]                  pt_gap,
  output logic [3:0]                  pt_gap_n,
  output logic [8:1]                  pt_fill,
  output logic [7:0][2:0]             pt_lane,
  output logic [31:0]                 pt_beat_seq,
  output logic [31:3]                 pt_beat_seq_up,
  output logic                        pt_processed_beat,
  output logic                        pt_mark_done,
  output logic                        pt_mark_equal,
  output logic [24:0]                 pt_mark_value,
  output logic                        pt_mark_small,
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

  // carried positional state
  logic [31:0]                 expected;
  logic [31:0]                 next_marker;
  logic [15:0]                 interval;
  logic [18:0]                 period;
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
  logic [16:0]                 seg_declared_offset;
  logic                        seg_markers;
  logic                        seg_in_order;
  logic                        seg_window;
  logic [23:0]                 window_left;
  logic [16:0]                 skip_left;
  logic [31:0]                 beat_seq;
  logic [31:3]                 beat_seq_up;
  logic [31:5]                 beat_seq_up_count;
  logic [16:0]                 beat_offset;
  logic [19:0]                 marker_distance;
  logic [19:0]                 distance_plus;
  logic [17:0]                 advance_base;
  logic                        cancel;

  // ranges against the segment, prepared at the first beat
  logic [OOO_RANGES-1:0]       range_live;
  logic [OOO_RANGES-1:0]       range_after;
  logic [OOO_RANGES-1:0]       range_before;
  logic [OOO_RANGES-1:0]       range_reaches;
  logic [OOO_RANGES-1:0][23:0] start_left;
  logic [OOO_RANGES-1:0][23:0] end_left;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0][23:0] gap_sum;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] start_below;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] end_above;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] start_within;

  // one-beat segment end in the next cycle
  logic                        deferred;
  logic [3:0]                  deferred_bytes;
  logic [4:0]                  deferred_last;

  // first-beat sources, carried (1) and stored (0), each measured before the select
  logic                        last_ok_next;
  logic [8:0]                  last_session_next;
  logic                        carry_next;
  logic                        carry;
  logic                        carry_state;
  logic [1:0]                  carry_ranges;
  logic [2:0][31:0]            behind_each;
  logic [2:0]                  close_each;
  logic [2:0]                  saturate_each;
  logic [2:0][19:0]            distance_each;
  logic [2:0]                  near_each;
  logic [2:0]                  reach_each;
  logic [2:0]                  passes_each_source;
  logic [2:0]                  ahead_each;
  logic [2:0]                  window_each;
  logic [1:0][31:0]            behind_source;
  logic [1:0][16:0]            skip_source;
  logic [1:0][17:0]            advance_source;
  logic [1:0][23:0]            window_source;
  logic [1:0]                  close_source;
  logic [1:0][19:0]            distance_source;
  logic [1:0][19:0]            back_source;
  logic [1:0][19:0]            once_source;
  logic [1:0][19:0]            twice_source;
  logic [1:0]                  near_source;
  logic [1:0]                  reach_source;
  logic [1:0][OOO_RANGES-1:0][63:0] range_source;
  logic [1:0][OOO_RANGES-1:0]  live_source;
  logic [1:0][OOO_RANGES-1:0][23:0] start_left_source;
  logic [1:0][OOO_RANGES-1:0][23:0] end_left_source;
  logic [1:0][OOO_RANGES-1:0][OOO_RANGES-1:0][23:0] gap_sum_source;
  logic [1:0][OOO_RANGES-1:0][OOO_RANGES-1:0] start_below_source;
  logic [1:0][OOO_RANGES-1:0][OOO_RANGES-1:0] end_above_source;
  logic [1:0][OOO_RANGES-1:0][OOO_RANGES-1:0] start_within_source;
  logic [1:0][OOO_RANGES-1:0]  after_source;
  logic [1:0][OOO_RANGES-1:0]  before_source;
  logic [1:0][OOO_RANGES-1:0]  reaches_source;
  logic [1:0]                  in_order_source;
  logic [1:0]                  saturate_source;
  logic [1:0]                  window_open_source;
  logic [1:0][16:0]            skip_next_source;
  logic [1:0][17:0]            advance_next_source;
  logic [31:0]                 next_marker_stored;

  // this beat
  logic                        beat_hit;
  logic                        beat_in_order;
  logic                        beat_markers;
  logic                        beat_lattice;
  logic [31:0]                 beat_mark_copy;
  logic                        beat_mark_equal;
  logic                        beat_mark_whole;
  logic [31:0]                 beat_seq_now;
  logic [31:3]                 beat_seq_now_up;
  logic [31:5]                 beat_seq_now_up_count;
  logic [16:0]                 beat_offset_now;
  logic [5:0]                  beat_distance;
  logic                        beat_take;
  logic [2:0]                  beat_skip;
  logic                        beat_near;
  logic                        beat_reach;
  logic                        near_running;
  logic                        reach_running;
  logic                        marker_lanes;
  logic [3:0]                  lane_top;
  logic                        marker_here;
  logic                        marker_behind_start;
  logic [2:0]                  marker_end_lane;
  logic [2:0]                  skip_past_marker;
  logic [3:0]                  count_plain;
  logic [3:0]                  count_marked;
  logic [3:0]                  packed_count;
  logic [2:0]                  packed_start;
  logic [63:0]                 shifted_plain;
  logic [63:0]                 shifted_marked;
  logic [63:0]                 packed_data;
  logic [7:0][2:0]             packed_lane;
  logic                        any_taken;
  logic [7:0]                  lane_taken;
  logic [15:0][7:0]            byte_seen;
  logic [3:0]                  pair_same;
  logic [1:0][3:0][3:0]        copy_same;
  logic [1:0][15:0]            equal_at;
  logic                        marker_inside;
  logic [3:0]                  marker_slot;
  logic [7:0]                  marked_byte;
  logic [1:0]                  equal_base;
  logic [1:0]                  equal_seen;
  logic                        first_byte_seen;
  logic [31:0]                 copy_seen;
  logic                        marker_start;
  logic                        marker_done;
  logic [3:0]                  marker_index;
  logic [31:0]                 copy_now;
  logic                        equal_now;
  logic                        whole_now;
  logic                        marker_passed;
  logic [1:0]                  passed_source;
  logic [1:0][19:0]            after_first;
  logic [1:0][19:0]            plus_first;
  logic [19:0]                 distance_after;
  logic [19:0]                 distance_plus_next;
  logic [31:0]                 next_marker_after;

  // segment end
  logic                        end_now;
  logic                        end_deferred;
  logic                        end_first;
  logic                        length_zero;
  logic [4:0]                  last_bytes;
  logic                        skip_done;
  logic                        registered_passed;
  logic [18:0]                 registered_period;
  logic [31:0]                 next_marker_once;
  logic [31:0]                 next_marker_twice;
  logic [31:0]                 beat_end_seq;
  logic [31:0]                 end_expected;
  logic                        processed;
  logic [OOO_RANGES-1:0]       start_passed;
  logic [OOO_RANGES-1:0]       end_ahead;
  logic [OOO_RANGES-1:0]       consumed;
  logic [OOO_RANGES-1:0]       jumps;
  logic                        jump;
  logic [31:0]                 jump_target;
  logic                        offset_pick;
  logic [1:0][20:0]            offset_base;
  logic [1:0]                  offset_behind;
  logic [1:0][21:0]            offset_left;
  logic [1:0][1:0]             lead_wrap;
  logic [OOO_RANGES-1:0][21:0] range_length;
  logic [OOO_RANGES-1:0][21:0] range_length_short;
  logic [OOO_RANGES-1:0][1:0][23:0] range_span;
  logic [OOO_RANGES-1:0][1:0][2:0][23:0] range_past_lead;
  logic [OOO_RANGES-1:0][1:0][23:0] past_lead;
  logic [OOO_RANGES-1:0][1:0][21:0] stretch_each;
  logic [OOO_RANGES-1:0][1:0]  two_each;
  logic [OOO_RANGES-1:0][1:0]  passes_each;
  logic [OOO_RANGES-1:0][21:0] range_bytes;
  logic [OOO_RANGES-1:0]       range_two;
  logic [OOO_RANGES-1:0]       range_passes;
  logic                        two_markers;
  logic                        marker_jump;
  logic [31:0]                 marker_far;
  logic [31:0]                 marker_near;
  logic [21:0]                 stretch_bytes;

  // release 1.0 next state of the registers that the marker count overrides
  (* keep *) logic [31:0]      next_marker_legacy;
  (* keep *) logic             lattice_legacy;
  (* keep *) logic [21:0]      pt_stretch_legacy;
  (* keep *) logic             pt_two_markers_legacy;

  // marker count: operands
  logic [5:0]                  count_stage;
  logic [23:0]                 declared_offset;
  logic [18:0]                 declared_ahead;
  logic [20:0]                 marker_back;
  logic [OOO_RANGES-1:0][23:0] span_each;
  logic [OOO_RANGES-1:0][20:0] from_base_each;
  logic [OOO_RANGES-1:0]       range_holds;
  logic [OOO_RANGES-1:0]       holder;
  logic [23:0]                 held_span;
  logic [20:0]                 declared_from_base;
  logic [20:0]                 held_from_base;
  logic                        marker_borrow;
  logic                        marker_close;
  logic [16:0]                 divisor;
  logic [19:0]                 divisor_three;
  logic [19:0]                 divisor_five;
  logic                        count_ready;
  logic                        count_armed;
  logic [OOO_RANGES-1:0]       count_holder;

  // marker count: R - B in radix 16 and E - B in radix 8, by interval + 2
  logic [7:0][19:1]            odd_upper;
  logic [7:0][19:0]            odd_multiple;
  logic [15:0][19:0]           multiple;
  logic [16:0]                 range_remainder;
  logic [15:0]                 range_digits;
  logic [1:0]                  range_low;
  logic [20:0]                 range_partial;
  logic [15:0][21:0]           range_candidate;
  logic [16:0]                 range_fits;
  logic [3:0]                  range_digit;
  logic [16:0]                 range_remainder_next;
  logic [16:0]                 declared_remainder;
  logic [11:0]                 declared_digits;
  logic [1:0]                  declared_low;
  logic [19:0]                 declared_partial;
  logic [7:0][20:0]            declared_candidate;
  logic [8:0]                  declared_fits;
  logic [2:0]                  declared_digit;
  logic [16:0]                 declared_remainder_next;

  // marker count: result
  logic [20:0]                 count_span;
  logic [31:0]                 held_end;
  logic [1:0]                  past_marker;
  logic [1:0][18:0]            lattice_offset;
  logic [1:0][19:0]            marker_bytes;
  logic [21:0]                 count_stretch;
  logic [31:0]                 count_next_marker;
  logic                        count_valid;
  logic                        count_use;

  // out-of-order record
  logic                        ooo_candidate;
  logic                        ooo_ok;
  logic [31:0]                 segment_end;
  logic [OOO_RANGES-1:0]       touch;
  logic                        free_found;
  logic [OOO_RANGES-1:0]       free_pick;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] closer;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] level;
  logic [OOO_RANGES-1:0]       nearest;
  logic [OOO_RANGES-1:0][OOO_RANGES-1:0] widen_touch;
  logic [OOO_RANGES-1:0]       taken;
  logic [OOO_RANGES-1:0]       start_pick;
  logic [OOO_RANGES-1:0]       end_pick;
  logic [31:0]                 merged_start;
  logic [31:0]                 merged_end;
  logic [OOO_RANGES-1:0]       touch_first;
  logic [OOO_RANGES-1:0]       destination;
  logic [OOO_RANGES-1:0][63:0] ranges_after;
  logic                        ranges_changed;
  logic                        landing_here;

  // header fields from the straddle slot
  logic [10:0]                 header_length;
  logic [23:0]                 stored_dsl;
  logic [24:0]                 padded_dsl;

  assign landing_here = landing_from_table && landing_session == seg_session;

  // Previous segment of the same session, unless a table write landed since.
  // The carry is registered a cycle ahead, from the session on its way to
  // the lookup register and the table write that lands with it, so no
  // session compare stands before its selects. Four kept copies share out
  // its fanout of about 250 selects: the lanes, the carried state, and the
  // even and the odd ranges.
  assign last_ok_next = (tb_valid && tb_first && lookup_hit)
                     || (last_ok && !(landing_from_table && landing_session == last_session));
  assign last_session_next = tb_valid && tb_first && lookup_hit ? lookup_session : last_session;
  assign carry_next = last_ok_next && last_session_next == next_session
                   && !(next_landing_from_table && next_landing_session == next_session);

  always_ff @(posedge clk)
    if (!rst_n)
      last_ok <= 1'b0;
    else
      last_ok <= last_ok_next;

  always_ff @(posedge clk)
    last_session <= last_session_next;

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)
      carry <= 1'b0;
    else
      carry <= carry_next;

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)
      carry_state <= 1'b0;
    else
      carry_state <= carry_next;

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)
      carry_ranges[0] <= 1'b0;
    else
      carry_ranges[0] <= carry_next;

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)
      carry_ranges[1] <= 1'b0;
    else
      carry_ranges[1] <= carry_next;

  always_ff @(posedge clk)
    if (rst_n)
      assert (carry == (last_ok && last_session == lookup_session
                        && !(landing_from_table && landing_session == lookup_session)));

  always_ff @(posedge clk)
    if (rst_n)
      assert (lookup_gap == 24'd0 - {lookup_seq[22:0], 1'b0} - 24'd8);

  always_ff @(posedge clk)
    if (rst_n && pt_beat)
      assert (beat_seq_up == beat_seq[31:3] + 29'd1 && beat_seq_up_count == beat_seq[31:5] + 27'd1);

  // A difference a - b has every bit from some bit up at zero exactly when
  // a's upper part equals b's plus the borrow from below. That equality
  // needs no carry chain, so whether the beat is taken and whether a marker
  // is near come well ahead of the subtracts.
  function automatic logic upper_equal(input logic [28:0] a, input logic [28:0] b, input logic borrow,
                                       input logic [28:0] width_mask);
    logic [28:0] carries;
    carries = {b[27:0] & ~a[27:0], borrow};
    upper_equal = ((a ^ b ^ carries) & width_mask) == 29'd0;
  endfunction

  function automatic logic near_of(input logic [19:0] marker, input logic [19:0] seq);
    near_of = upper_equal({14'd0, marker[19:5]}, {14'd0, seq[19:5]}, marker[4:0] < seq[4:0], 29'h7FFF)
           || upper_equal({14'd0, seq[19:5]}, {14'd0, marker[19:5]}, marker[4:0] >= seq[4:0], 29'h7FFF);
  endfunction

  // $signed(distance + 8) <= bytes, without the add
  function automatic logic marker_reach(input logic [19:0] distance, input logic near, input logic [3:0] bytes);
    marker_reach = distance[19] && !near
                || (near && $signed(distance[5:0]) <= $signed({2'b00, bytes} - 6'd8))
                || (!distance[19] && &distance[18:3]);
  endfunction

  // Whether the segment starts at or before expected, the sign of
  // expected - seq from the borrow into bit 31 alone
  function automatic logic ahead_of(input logic [31:0] expected_value, input logic [31:0] seq);
    ahead_of = !(expected_value[31] ^ seq[31] ^ (expected_value[30:0] < seq[30:0]));
  endfunction

  // Whether the segment starts less than 2^21 after expected: bits 31 to 21
  // of expected - seq all ones, tested without a carry chain, and bits 20 to
  // 0 not all zero
  function automatic logic window_of(input logic [31:0] expected_value, input logic [31:0] seq);
    logic borrow;
    borrow = expected_value[20:0] < seq[20:0];
    window_of = expected_value[20:0] != seq[20:0]
             && (borrow ? expected_value[31:21] == seq[31:21]
                        : upper_equal({18'd0, seq[31:21]}, {18'd0, expected_value[31:21]}, 1'b1, 29'h000007FF));
  endfunction

  // The same reach of a marker against the segment start, with the sign
  // from the borrow alone and the run of ones in bits 18 to 3 tested
  // without a carry chain.
  function automatic logic marker_reach_of(input logic [19:0] marker, input logic [19:0] seq, input logic near,
                                           input logic [3:0] bytes);
    logic       sign;
    logic       borrow;
    logic       ones;
    logic [5:0] low;
    sign = marker[19] ^ seq[19] ^ (marker[18:0] < seq[18:0]);
    borrow = marker[2:0] < seq[2:0];
    ones = borrow ? marker[18:3] == seq[18:3]
                  : upper_equal({13'd0, seq[18:3]}, {13'd0, marker[18:3]}, 1'b1, 29'h0000FFFF);
    low = marker[5:0] - seq[5:0];
    marker_reach_of = sign && !near
                   || (near && $signed(low) <= $signed({2'b00, bytes} - 6'd8))
                   || (!sign && ones);
  endfunction

  // Compares and subtracts of a register and the last beat's byte count.
  // Only the low bits meet the count, and the upper bits say whether the
  // register lies in the count's band at all, so none of them needs a
  // carry chain through the late count.
  function automatic logic within_band(input logic [23:4] upper);
    within_band = upper == 20'd0 || upper == 20'hFFFFF;
  endfunction

  function automatic logic at_most(input logic [23:0] value, input logic [4:0] amount);
    at_most = (value[23] && !within_band(value[23:4]))
           || (within_band(value[23:4]) && $signed(value[4:0]) <= $signed(amount));
  endfunction

  function automatic logic below(input logic [23:0] value, input logic [4:0] amount);
    below = (value[23] && !within_band(value[23:4]))
         || (within_band(value[23:4]) && $signed(value[4:0]) < $signed(amount));
  endfunction

  function automatic logic equal_count(input logic [23:0] value, input logic [4:0] amount);
    equal_count = within_band(value[23:4]) && value[4:0] == amount;
  endfunction

  // a - b below 2^22, from the borrow into bit 22 and a carry-free test above it
  function automatic logic within_window(input logic [31:0] a, input logic [31:0] b);
    within_window = upper_equal({19'd0, a[31:22]}, {19'd0, b[31:22]}, a[21:0] < b[21:0], 29'h000003FF);
  endfunction

  // sign of a - b, from the borrow into the top bit
  function automatic logic negative(input logic [23:0] a, input logic [23:0] b);
    negative = a[23] ^ b[23] ^ (a[22:0] < b[22:0]);
  endfunction

  // value - amount, with the upper part picked by the borrow of the low six bits
  function automatic logic [23:0] subtract_count(input logic [23:0] value, input logic [5:0] amount);
    logic [7:0] low;
    low = {2'b00, value[5:0]} - {{2{amount[5]}}, amount};
    if (low[7])
      subtract_count = {value[23:6] - 18'd1, low[5:0]};
    else if (low[6])
      subtract_count = {value[23:6] + 18'd1, low[5:0]};
    else
      subtract_count = {value[23:6], low[5:0]};
  endfunction

  // value - span, with the upper part picked by the borrow of the low eleven bits
  function automatic logic [31:0] subtract_span(input logic [31:0] value, input logic [10:0] span);
    logic [11:0] low;
    low = {1'b0, value[10:0]} - {1'b0, span};
    subtract_span = {low[11] ? value[31:11] - 21'd1 : value[31:11], low[10:0]};
  endfunction

  // value + count for a count of four bits, the upper part picked by the carry
  function automatic logic [31:0] add_count(input logic [31:0] value, input logic [3:0] count);
    logic [5:0] low;
    low = {1'b0, value[4:0]} + {2'b00, count};
    add_count = {low[5] ? value[31:5] + 27'd1 : value[31:5], low[4:0]};
  endfunction

  // the same with the upper part plus one from a register
  function automatic logic [31:0] add_count_up(input logic [31:0] value, input logic [31:5] value_up,
                                               input logic [3:0] count);
    logic [5:0] low;
    low = {1'b0, value[4:0]} + {2'b00, count};
    add_count_up = {low[5] ? value_up : value[31:5], low[4:0]};
  endfunction

  // Sum of three 24-bit values: a carry-save row, then a parallel-prefix
  // carry. The stored state and ranges reach the tracker late, over the
  // wires from the stores, so their sums must not ripple.
  function automatic logic [23:0] sum_fast(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] half;
    logic [23:0] carry;
    logic [23:0] propagate;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    half = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    propagate = half ^ carry;
    group_generate = half & carry;
    group_propagate = propagate;
    for (int distance = 1; distance < 24; distance = distance * 2)
      for (int index = 23; index >= distance; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - distance]);
        group_propagate[index] = group_propagate[index] & group_propagate[index - distance];
      end
    sum_fast = propagate ^ {group_generate[22:0], 1'b0};
  endfunction

  // x + 1 with the carries from a prefix tree over the bits below
  function automatic logic [28:0] increment(input logic [28:0] value);
    logic [28:0] ones_below;
    ones_below = value;
    for (int distance = 1; distance < 29; distance = distance * 2)
      for (int index = 28; index >= distance; index--)
        ones_below[index] = ones_below[index] && ones_below[index - distance];
    increment = value ^ {ones_below[27:0], 1'b1};
  endfunction

  // Measures of the segment start against expected and the next marker.
  // The plain differences of the stored state, and whether the beat reaches
  // the marker, are made for each of the three stored sources and picked
  // after, as the store provides them. A period less one beat is four times
  // the interval.
  always_comb begin
    for (int source = 0; source < 3; source++) begin
      behind_each[source] = stored_expected[source] - lookup_seq;
      ahead_each[source] = ahead_of(stored_expected[source], lookup_seq);
      window_each[source] = window_of(stored_expected[source], lookup_seq);
      close_each[source] = upper_equal(stored_expected[source][31:3], lookup_seq[31:3],
                                       stored_expected[source][2:0] < lookup_seq[2:0], '1);
      saturate_each[source] = !upper_equal({14'd0, stored_expected[source][31:17]}, {14'd0, lookup_seq[31:17]},
                                           stored_expected[source][16:0] < lookup_seq[16:0], 29'h7FFF);
      distance_each[source] = stored_marker[source] - lookup_seq[19:0];
      near_each[source] = near_of(stored_marker[source], lookup_seq[19:0]);
      reach_each[source] = marker_reach_of(stored_marker[source], lookup_seq[19:0], near_each[source], tb_bytes);
    end
    behind_source[0] = '0;
    distance_source[0] = '0;
    for (int source = 0; source < 3; source++)
      if (stored_pick[source]) begin
        behind_source[0] = behind_source[0] | behind_each[source];
        distance_source[0] = distance_source[0] | distance_each[source];
      end
    skip_source[0] = 17'(stored_state[31:0] + lookup_back);
    advance_source[0] = 18'(lookup_seq - stored_state[31:0] + 32'd8);
    window_source[0] = sum_fast(stored_state[23:0], lookup_window, '0);
    back_source[0] = stored_state[83:64] + lookup_back[19:0];
    once_source[0] = stored_state[83:64] + {2'b00, stored_state[111:96], 2'b00} + lookup_negated;
    twice_source[0] = stored_state[83:64] + {1'b0, stored_state[111:96], 3'b000} + lookup_ahead;
    close_source[0] = |(stored_pick & close_each);
    saturate_source[0] = |(stored_pick & saturate_each);
    near_source[0] = |(stored_pick & near_each);
    reach_source[0] = |(stored_pick & reach_each);
    for (int source = 0; source < 3; source++)
      passes_each_source[source] = close_each[source] && reach_each[source]
                                && lane_top > {1'b0, behind_each[source][2:0]};

    behind_source[1] = expected - lookup_seq;
    skip_source[1] = 17'(expected + lookup_back);
    advance_source[1] = 18'(lookup_seq - expected + 32'd8);
    window_source[1] = expected[23:0] + lookup_window;
    close_source[1] = upper_equal(expected[31:3], lookup_seq[31:3], expected[2:0] < lookup_seq[2:0], '1);
    saturate_source[1] = !upper_equal({14'd0, expected[31:17]}, {14'd0, lookup_seq[31:17]},
                                      expected[16:0] < lookup_seq[16:0], 29'h7FFF);
    distance_source[1] = next_marker[19:0] - lookup_seq[19:0];
    back_source[1] = next_marker[19:0] + lookup_back[19:0];
    once_source[1] = next_marker[19:0] + {2'b00, interval, 2'b00} + lookup_negated;
    twice_source[1] = next_marker[19:0] + {1'b0, interval, 3'b000} + lookup_ahead;
    near_source[1] = near_of(next_marker[19:0], lookup_seq[19:0]);
    reach_source[1] = marker_reach_of(next_marker[19:0], lookup_seq[19:0], near_source[1], tb_bytes);
  end

  assign next_marker_stored = stored_state[95:64] + {14'd0, stored_state[111:96], 2'b00} + 32'd8;

  // Ranges against expected, against the segment start and against each
  // other, from each source. The record and the consume at the end use
  // these moved along by the beats taken, so the end compares them only
  // with the last beat's byte count.
  always_comb begin
    range_source[0] = stored_ranges;
    range_source[1] = ranges;
    for (int range = 0; range < OOO_RANGES; range++) begin
      live_source[1][range] = ranges[range][31:0] != ranges[range][63:32]
                           && within_window(ranges[range][31:0], expected)
                           && within_window(ranges[range][63:32], expected);
      live_source[0][range] = !stored_from_table && stored_ranges[range][31:0] != stored_ranges[range][63:32]
                           && within_window(stored_ranges[range][31:0], stored_state[31:0])
                           && within_window(stored_ranges[range][63:32], stored_state[31:0]);
    end
    // Where each range starts and ends against the segment start, from the
    // sign of the difference and a carry-free test of its bits 22 to 3, so
    // that no compare waits for the sum that also takes off the beat.
    for (int source = 0; source < 2; source++)
      for (int range = 0; range < OOO_RANGES; range++) begin
        logic start_behind;
        logic end_behind;
        logic start_near;
        logic end_near;
        start_behind = negative(range_source[source][range][23:0], lookup_seq[23:0]);
        end_behind = negative(range_source[source][range][55:32], lookup_seq[23:0]);
        start_near = upper_equal({9'd0, range_source[source][range][22:3]}, {9'd0, lookup_seq[22:3]},
                                 range_source[source][range][2:0] < lookup_seq[2:0], 29'h000FFFFF);
        end_near = upper_equal({9'd0, range_source[source][range][54:35]}, {9'd0, lookup_seq[22:3]},
                               range_source[source][range][34:32] < lookup_seq[2:0], 29'h000FFFFF);
        after_source[source][range] = range_source[source][range][23:0] != lookup_seq[23:0]
                                    && (!start_behind || start_near);
        before_source[source][range] = start_behind && !start_near;
        reaches_source[source][range] = !end_behind || end_near;
      end
    for (int source = 0; source < 2; source++)
      for (int range = 0; range < OOO_RANGES; range++) begin
        start_left_source[source][range] = sum_fast(range_source[source][range][23:0], lookup_back[23:0], '0);
        end_left_source[source][range] = sum_fast(range_source[source][range][55:32], lookup_back[23:0], '0);
        for (int other = 0; other < OOO_RANGES; other++) begin
          gap_sum_source[source][range][other] = range != other
                                               ? sum_fast(range_source[source][range][23:0],
                                                          range_source[source][other][55:32], lookup_gap)
                                               : '0;
          start_within_source[source][range][other] = range_source[source][other][55:32]
                                                     - range_source[source][range][23:0] < 24'h800000;
          start_below_source[source][range][other] = range_source[source][range][23:0]
                                                   - range_source[source][other][23:0] >= 24'h800000;
          end_above_source[source][range][other] = range_source[source][other][55:32]
                                                 - range_source[source][range][55:32] >= 24'h800000;
        end
      end
  end

  // beat values
  always_comb begin
    if (tb_first) begin
      beat_hit = lookup_hit;
      beat_markers = lookup_markers;
      beat_in_order = lookup_hit && in_order_source[carry];
      beat_lattice = carry_state ? lattice : stored_state[126];
      beat_mark_copy = carry_state ? mark_copy : stored_state[63:32];
      beat_mark_equal = carry_state ? mark_equal : stored_state[112];
      beat_mark_whole = carry_state ? mark_whole : stored_state[113] && !stored_state[124];
      beat_seq_now = lookup_seq;
      beat_seq_now_up = lookup_seq_up;
      beat_seq_now_up_count = lookup_seq_up_count;
      beat_offset_now = '0;
      beat_distance = carry ? distance_source[1][5:0] : distance_source[0][5:0];
      beat_take = lookup_hit && (carry ? close_source[1] : close_source[0]);
      beat_skip = carry ? behind_source[1][2:0] : behind_source[0][2:0];
      beat_near = carry ? near_source[1] : near_source[0];
      beat_reach = carry ? reach_source[1] : reach_source[0];
    end else begin
      beat_hit = seg_hit;
      beat_markers = seg_markers;
      beat_in_order = seg_in_order;
      beat_lattice = lattice;
      beat_mark_copy = mark_copy;
      beat_mark_equal = mark_equal;
      beat_mark_whole = mark_whole;
      beat_seq_now = beat_seq;
      beat_seq_now_up = beat_seq_up;
      beat_seq_now_up_count = beat_seq_up_count;
      beat_offset_now = beat_offset;
      beat_distance = marker_distance[5:0];
      beat_take = seg_in_order && skip_left[16:3] == 14'd0;
      beat_skip = skip_left[2:0];
      beat_near = near_running;
      beat_reach = reach_running;
    end
  end

  assign near_running = marker_distance[19:5] == 15'd0 || marker_distance[19:5] == 15'h7FFF;
  assign reach_running = marker_reach(marker_distance, near_running, tb_bytes);
  assign registered_period = period;

  // next marker one and two periods on, ahead of the late jump decision
  assign next_marker_once = next_marker + {13'd0, registered_period};
  assign next_marker_twice = next_marker + {12'd0, registered_period, 1'b0};

  // Lanes. The lanes taken run from the skip to the byte count. A marker
  // starting in the beat covers the lanes from its start to the end, and
  // one started before covers lanes from 0, so what is kept is one run of
  // lanes either way and the packing is a shift. Shift and count are made
  // with and without the marker, and picked once the late flags are in.
  // Only a marker starting within 31 bytes of lane 0 can touch the beat.
  assign marker_lanes = beat_markers && beat_lattice && beat_near;
  assign lane_top = tb_bytes > 4'd8 ? 4'd8 : tb_bytes;
  assign marker_here = beat_distance[5:3] == 3'd0;
  assign marker_behind_start = beat_distance[5:3] == 3'd7 && beat_distance[2:0] != 3'd0;
  assign marker_end_lane = beat_distance[2:0];
  assign skip_past_marker = marker_behind_start && marker_end_lane > beat_skip ? marker_end_lane : beat_skip;

  always_comb begin
    count_plain = tb_valid && lane_top > {1'b0, beat_skip} ? lane_top - {1'b0, beat_skip} : 4'd0;
    count_marked = count_plain;
    if (marker_here)
      count_marked = tb_valid && lane_top > {1'b0, beat_skip} && marker_end_lane > beat_skip
                   ? (lane_top < {1'b0, marker_end_lane} ? lane_top : {1'b0, marker_end_lane}) - {1'b0, beat_skip}
                   : 4'd0;
    else if (marker_behind_start)
      count_marked = tb_valid && lane_top > {1'b0, skip_past_marker} ? lane_top - {1'b0, skip_past_marker} : 4'd0;
    shifted_plain = tb_data >> {beat_skip, 3'b000};
    shifted_marked = tb_data >> {skip_past_marker, 3'b000};
  end

  always_comb begin
    packed_count = '0;
    packed_start = beat_skip;
    if (beat_take)
      packed_count = marker_lanes ? count_marked : count_plain;
    if (marker_lanes)
      packed_start = skip_past_marker;
    for (int slot = 0; slot < 8; slot++) begin
      packed_data[8 * slot +: 8] = '0;
      packed_lane[slot] = '0;
      if (slot < int'(packed_count)) begin
        packed_data[8 * slot +: 8] = marker_lanes ? shifted_marked[8 * slot +: 8] : shifted_plain[8 * slot +: 8];
        packed_lane[slot] = packed_start + 3'(slot);
      end
    end
  end

  assign any_taken = beat_take && tb_valid && lane_top > {1'b0, beat_skip};

  // Marker read: bytes 0 to 3 are kept, bytes 4 to 7 compared with them.
  // A marker whose first bytes were not seen is never taken as equal. Only
  // the lanes from the skip on are read, and the read state moves only in a
  // beat that is taken, so bytes before expected (a duplicate, or the head
  // of a retransmission) never restart or finish a marker. The compares are
  // made for each start lane from -7 to 7 and for both kept copies, then
  // picked by the marker offset, which comes late.
  // lane of a marker byte for a start lane given by its low four bits
  function automatic int lane_of(input int start, input int index);
    lane_of = (start < 8 ? start : start - 16) + index;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_taken[lane] = lane < int'(tb_bytes) && 3'(lane) >= beat_skip;
    for (int start = 0; start < 16; start++)
      for (int index = 0; index < 8; index++)
        byte_seen[start][index] = tb_valid && lane_of(start, index) >= 0 && lane_of(start, index) < 8
                               && lane_taken[lane_of(start, index) & 7];
    for (int lane = 0; lane < 4; lane++)
      pair_same[lane] = tb_data[8 * lane +: 8] == tb_data[8 * (lane + 4) +: 8];
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 4; slot++) begin
        copy_same[0][lane][slot] = tb_data[8 * lane +: 8] == stored_state[32 + 8 * slot +: 8];
        copy_same[1][lane][slot] = tb_data[8 * lane +: 8] == mark_copy[8 * slot +: 8];
      end
    equal_base[0] = stored_state[112];
    equal_base[1] = mark_equal;
    for (int base = 0; base < 2; base++)
      for (int start = 0; start < 16; start++) begin
        equal_at[base][start] = byte_seen[start][0] || equal_base[base];
        for (int index = 0; index < 4; index++)
          if (byte_seen[start][4 + index])
            if (lane_of(start, index) >= 0)
              equal_at[base][start] = equal_at[base][start] && pair_same[lane_of(start, index) & 3];
            else
              equal_at[base][start] = equal_at[base][start]
                                   && copy_same[base][lane_of(start, index + 4) & 3][3 - index];
      end

    marker_inside = beat_distance[5:3] == 3'd0 || marker_behind_start;
    marker_slot = beat_distance[3:0];
    for (int base = 0; base < 2; base++)
      equal_seen[base] = marker_inside ? equal_at[base][marker_slot] : equal_base[base];
    for (int index = 0; index < 8; index++)
      marked_byte[index] = marker_inside && byte_seen[marker_slot][index];
    first_byte_seen = marked_byte[0];
    copy_seen = first_byte_seen ? 32'h0 : beat_mark_copy;
    for (int slot = 0; slot < 4; slot++)
      if (marked_byte[3 - slot])
        copy_seen[8 * slot +: 8] = tb_data[8 * 3'(beat_distance[2:0] + 3'(3 - slot)) +: 8];

    // The last marker byte is in this beat only when the marker started at
    // or before lane 0, so no kept byte is ever ahead of it.
    marker_start = marker_lanes && first_byte_seen;
    marker_done = marker_lanes && marked_byte[7];
    marker_index = 4'd0;
    copy_now = marker_lanes ? copy_seen : beat_mark_copy;
    equal_now = marker_lanes ? equal_seen[tb_first ? carry_state : 1'b1] : beat_mark_equal;
    whole_now = marker_lanes ? marker_start || beat_mark_whole : beat_mark_whole;
  end

  // Marker and expected after this beat, each source's sums ahead of the
  // late select. A first beat decides whether it passes the marker for each
  // source on its own, so the source pick comes last.
  always_comb begin
    marker_passed = beat_markers && beat_lattice && any_taken && beat_reach;
    for (int source = 0; source < 2; source++) begin
      passed_source[source] = lookup_markers && (source == 1 ? lattice : stored_state[126]) && lookup_hit
                           && tb_valid
                           && (source == 1 ? close_source[1] && reach_source[1]
                                             && lane_top > {1'b0, behind_source[1][2:0]}
                                           : |(stored_pick & passes_each_source));
      after_first[source] = passed_source[source] ? once_source[source] : back_source[source];
      plus_first[source] = passed_source[source] ? twice_source[source] : once_source[source];
    end
    if (tb_first) begin
      distance_after = carry ? after_first[1] : after_first[0];
      distance_plus_next = carry ? plus_first[1] : plus_first[0];
      if (carry_state)
        next_marker_after = passed_source[1] ? next_marker_once : next_marker;
      else
        next_marker_after = passed_source[0] ? next_marker_stored : stored_state[95:64];
    end else begin
      distance_after = marker_passed ? marker_distance + {2'b00, interval, 2'b00} : marker_distance - 20'd8;
      distance_plus_next = marker_passed ? marker_distance + {1'b0, interval, 3'b000} + 20'd8
                                         : marker_distance + {2'b00, interval, 2'b00};
      next_marker_after = marker_passed ? next_marker_once : next_marker;
    end
  end

  // end of segment: now, or one cycle later for a one-beat segment
  assign end_deferred = deferred;

  // a first beat ends here only when it is empty (framing on beat 0)
  assign end_first = end_now && tb_first;
  assign end_now = tb_valid && tb_end && beat_hit && !(tb_first && !tb_framing);

  // The end logic reads only registers and this beat's byte count, so the
  // first-beat forwarding and subtracts never feed it. A first beat that
  // ends the segment either waits a cycle or carries no bytes.
  assign last_bytes = end_deferred ? deferred_last : {1'b0, tb_bytes};
  assign skip_done = skip_left[16:3] == 14'd0 && {1'b0, skip_left[2:0]} < tb_bytes;
  assign beat_end_seq = add_count_up(beat_seq, beat_seq_up_count, tb_bytes);

  // the segment's length wraps to zero only on a zero count at offset 0, or on
  // a count that makes up the rest of 2^17
  assign length_zero = end_deferred ? deferred_bytes == 4'd0
                     : tb_bytes == 4'd0 ? beat_offset == 17'd0
                     : beat_offset[16:4] == 13'h1FFF && beat_offset[3:0] == 4'(-tb_bytes);

  always_comb begin
    registered_passed = seg_markers && lattice && seg_in_order && tb_bytes != 4'd0 && skip_done && reach_running;
    if (end_deferred) begin
      end_expected = expected;
      segment_end = add_count(seg_seq, deferred_bytes);
    end else begin
      end_expected = seg_in_order && skip_done ? beat_end_seq : expected;
      segment_end = beat_end_seq;
    end
  end

  // Each range against the new position. The marker offset and the stretch
  // length both move with the last beat's bytes, so their compares are made
  // from registers alone. The offset has two forms, from the marker ahead
  // and from the one after it, and both are worked out before the pick.
  always_comb begin
    // The compares that decide the jump are made with both byte counts, the
    // beat's and the deferred one, and picked after, so the pick's fanout
    // stays off the count.
    processed = seg_in_order && !end_first
             && !(end_deferred ? at_most({{6{advance_base[17]}}, advance_base}, 5'(-deferred_last))
                               : at_most({{6{advance_base[17]}}, advance_base}, 5'(-{1'b0, tb_bytes})));
    offset_pick = !end_deferred && registered_passed;
    offset_base[0] = {marker_distance[19], marker_distance};
    offset_base[1] = {distance_plus[19], distance_plus};
    for (int form = 0; form < 2; form++) begin
      offset_behind[form] = below({{3{offset_base[form][20]}}, offset_base[form]}, last_bytes);
      offset_left[form] = 22'(subtract_count({{3{offset_base[form][20]}}, offset_base[form]},
                                             {last_bytes[4], last_bytes}));
      // the lead plus the bytes is the offset's low bits plus 8, give or take 16
      if ($signed({1'b0, offset_base[form][3:0] ^ 4'b1000}) < $signed(last_bytes))
        lead_wrap[form] = 2'd2;
      else if ($signed({1'b0, offset_base[form][3:0] ^ 4'b1000}) - $signed({last_bytes[4], last_bytes}) >= 6'sd16)
        lead_wrap[form] = 2'd0;
      else
        lead_wrap[form] = 2'd1;
    end
    for (int range = 0; range < OOO_RANGES; range++) begin
      start_passed[range] = end_deferred ? at_most(start_left[range], deferred_last)
                                         : at_most(start_left[range], {1'b0, tb_bytes});
      end_ahead[range] = end_deferred ? !at_most(end_left[range], deferred_last)
                                      : !at_most(end_left[range], {1'b0, tb_bytes});
      consumed[range] = processed && range_live[range] && start_passed[range];
      jumps[range] = consumed[range] && end_ahead[range];
      range_length[range] = 22'(subtract_count(end_left[range], {last_bytes[4], last_bytes}));
      range_length_short[range] = 22'(subtract_count(end_left[range], {last_bytes[4], last_bytes} + 6'd8));
      for (int form = 0; form < 2; form++) begin
        range_span[range][form] = end_left[range] - {{3{offset_base[form][20]}}, offset_base[form]};
        for (int wrap = 0; wrap < 3; wrap++)
          range_past_lead[range][form][wrap] = end_left[range] - {20'd0, offset_base[form][3:0] ^ 4'b1000}
                                             + 24'(16 * (1 - wrap));
        past_lead[range][form] = range_past_lead[range][form][lead_wrap[form]];
        two_each[range][form] = $signed({{4{offset_base[form][20]}}, offset_base[form]})
                              + $signed({6'd0, registered_period})
                              < $signed({end_left[range][23], end_left[range]});
        passes_each[range][form] = $signed({{4{offset_base[form][20]}}, offset_base[form]}) + 25'sd8
                                 <= $signed({end_left[range][23], end_left[range]});
        if (offset_behind[form])
          stretch_each[range][form] = past_lead[range][form][23] ? 22'd0 : past_lead[range][form][21:0];
        else if (!range_span[range][form][23] && range_span[range][form] != 24'd0)
          stretch_each[range][form] = range_span[range][form] < 24'd8 ? offset_left[form] : range_length_short[range];
        else
          stretch_each[range][form] = range_length[range];
      end
      range_two[range] = two_each[range][offset_pick];
      range_passes[range] = passes_each[range][offset_pick];
      range_bytes[range] = seg_markers && lattice ? stretch_each[range][offset_pick] : range_length[range];
    end
    jump = 1'b0;
    jump_target = '0;
    two_markers = 1'b0;
    marker_jump = 1'b0;
    stretch_bytes = '0;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (jumps[range]) begin
        jump = 1'b1;
        jump_target = ranges[range][63:32];
        two_markers = seg_markers && lattice && range_two[range];
        marker_jump = range_passes[range] && !(seg_markers && lattice && range_two[range]);
        stretch_bytes = range_bytes[range];
      end
  end

  // The next marker after the end, for a jump that passes one marker and
  // for none, each picked ahead so that the jump selects last.
  assign marker_far = offset_pick ? next_marker_twice : next_marker_once;
  assign marker_near = offset_pick ? next_marker_once : next_marker;

  // Out-of-order record: merge what it touches, else take a free range,
  // else widen the nearest. Each choice is a one-hot pick over compares
  // made in parallel, and no pick waits for the full-table decision.
  always_comb begin
    ooo_candidate = seg_hit && !seg_in_order && !end_first && !length_zero;
    ooo_ok = ooo_candidate && seg_window
          && !(end_deferred ? below(window_left, deferred_last) : below(window_left, {1'b0, tb_bytes}));
    for (int range = 0; range < OOO_RANGES; range++)
      touch[range] = range_live[range] && start_passed[range] && range_reaches[range];

    free_found = 1'b0;
    free_pick = '0;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (ranges[range][31:0] == ranges[range][63:32]) begin
        free_found = 1'b1;
        free_pick = '0;
        free_pick[range] = 1'b1;
      end

    // Nothing touches the segment when the table is full, so a range after
    // it starts after its end and a range before it ends before its start.
    // Between one of each, the sum of their distances from the segment start
    // against the segment length says which is nearer.
    for (int range = 0; range < OOO_RANGES; range++)
      for (int other = 0; other < OOO_RANGES; other++)
        if (range_after[range] && range_after[other]) begin
          closer[range][other] = start_below[range][other];
          level[range][other] = !start_below[range][other] && !start_below[other][range];
        end else if (!range_after[range] && !range_after[other]) begin
          closer[range][other] = end_above[range][other];
          level[range][other] = !end_above[range][other] && !end_above[other][range];
        end else if (range_after[range]) begin
          closer[range][other] = below(gap_sum[range][other], last_bytes);
          level[range][other] = equal_count(gap_sum[range][other], last_bytes);
        end else begin
          closer[range][other] = !at_most(gap_sum[other][range], last_bytes);
          level[range][other] = equal_count(gap_sum[other][range], last_bytes);
        end

    // the nearest: fewest between, then the lower start, then the lower index
    for (int range = 0; range < OOO_RANGES; range++) begin
      nearest[range] = range_live[range];
      for (int other = 0; other < OOO_RANGES; other++)
        if (other < range)
          nearest[range] = nearest[range] && (!range_live[other] || closer[range][other]
                                              || (level[range][other] && start_below[range][other]));
        else if (other > range)
          nearest[range] = nearest[range] && (!range_live[other] || closer[range][other]
                                              || (level[range][other] && !start_below[other][range]));
    end

    // the nearest widened to the segment, and any range the widened one touches
    for (int range = 0; range < OOO_RANGES; range++)
      for (int other = 0; other < OOO_RANGES; other++)
        widen_touch[range][other] = range_live[other]
                                 && (start_within[other][range] || start_passed[other])
                                 && (start_within[range][other] || range_reaches[other]);
    for (int range = 0; range < OOO_RANGES; range++) begin
      taken[range] = touch[range];
      if (!(|touch) && !free_found) begin
        taken[range] = 1'b0;
        for (int other = 0; other < OOO_RANGES; other++)
          taken[range] = taken[range] || (nearest[other] && widen_touch[other][range]);
      end
    end

    // lowest start and highest end of the segment and what it takes
    for (int range = 0; range < OOO_RANGES; range++) begin
      start_pick[range] = taken[range] && range_before[range];
      end_pick[range] = taken[range] && end_ahead[range];
      for (int other = 0; other < OOO_RANGES; other++)
        if (other < range) begin
          start_pick[range] = start_pick[range] && (!taken[other] || start_below[range][other]);
          end_pick[range] = end_pick[range] && (!taken[other] || end_above[range][other]);
        end else if (other > range) begin
          start_pick[range] = start_pick[range] && (!taken[other] || !start_below[other][range]);
          end_pick[range] = end_pick[range] && (!taken[other] || !end_above[other][range]);
        end
    end
    merged_start = |start_pick ? '0 : seg_seq;
    merged_end = |end_pick ? '0 : segment_end;
    for (int range = 0; range < OOO_RANGES; range++) begin
      if (start_pick[range])
        merged_start = merged_start | ranges[range][31:0];
      if (end_pick[range])
        merged_end = merged_end | ranges[range][63:32];
    end

    // a touched range, else a free one, else the nearest (range 0 when none is live)
    for (int range = 0; range < OOO_RANGES; range++) begin
      touch_first[range] = touch[range];
      for (int other = 0; other < range; other++)
        touch_first[range] = touch_first[range] && !touch[other];
    end
    if (|touch)
      destination = touch_first;
    else if (free_found)
      destination = free_pick;
    else if (|nearest)
      destination = nearest;
    else
      destination = OOO_RANGES'(1);
  end

  always_comb begin
    ranges_after = ranges;
    for (int range = 0; range < OOO_RANGES; range++) begin
      if (consumed[range] || (ooo_ok && taken[range]))
        ranges_after[range] = '0;
      if (ooo_ok && destination[range])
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

  // The skip is saturated when the segment starts 2^17 or more behind
  // expected or starts after it, as found above without the subtract. The window holds the bytes from the
  // segment start to 2^20 past expected, less those already taken, and
  // applies while the start is within 2^21 after expected.
  always_comb
    for (int source = 0; source < 2; source++) begin
      in_order_source[source] = source == 1 ? ahead_of(expected, lookup_seq) : |(stored_pick & ahead_each);
      window_open_source[source] = source == 1 ? window_of(expected, lookup_seq) : |(stored_pick & window_each);
      skip_next_source[source] = close_source[source] ? 17'd0
                               : saturate_source[source] ? 17'h1FFF7 : skip_source[source];
      advance_next_source[source] = saturate_source[source] ? 18'h20009 : advance_source[source];
    end

  always_ff @(posedge clk) begin
    if (tb_valid && tb_first) begin
      seg_session <= lookup_session;
      seg_seq <= lookup_seq;
      seg_declared_offset <= {1'b0, lookup_length} - 17'd8;
      seg_markers <= lookup_markers;
      seg_window <= window_open_source[carry];
      deferred_bytes <= tb_bytes;
      deferred_last <= {1'b0, tb_bytes} - 5'd8;
      for (int range = 0; range < OOO_RANGES; range++) begin
        range_live[range] <= live_source[carry_ranges[range % 2]][range];
        range_after[range] <= after_source[carry_ranges[range % 2]][range];
        range_before[range] <= before_source[carry_ranges[range % 2]][range];
        range_reaches[range] <= reaches_source[carry_ranges[range % 2]][range];
        for (int other = 0; other < OOO_RANGES; other++) begin
          start_below[range][other] <= start_below_source[carry_ranges[range % 2]][range][other];
          end_above[range][other] <= end_above_source[carry_ranges[range % 2]][range][other];
          start_within[range][other] <= start_within_source[carry_ranges[range % 2]][range][other];
        end
      end
    end
    if (tb_valid) begin
      skip_left <= tb_first ? skip_next_source[carry]
                 : skip_left[16:3] != 14'd0 ? skip_left - 17'd8 : 17'd0;
      // the sequence number and its upper parts plus one for the next beat
      beat_seq <= {increment(beat_seq_now[31:3]), beat_seq_now[2:0]};
      beat_seq_up <= {28'(increment({1'b0, beat_seq_now[31:4]})), beat_seq_now[3]};
      beat_seq_up_count <= &beat_seq_now[4:3] ? {26'(increment({3'd0, beat_seq_now[31:6]})), beat_seq_now[5]}
                                              : 27'(increment({2'd0, beat_seq_now[31:5]}));
      beat_offset <= beat_offset_now + 17'd8;
      advance_base <= tb_first ? advance_next_source[carry] : advance_base + 18'd8;
      // range ends, sums and the window against the stream position after this beat
      for (int range = 0; range < OOO_RANGES; range++) begin
        if (tb_first) begin
          start_left[range] <= start_left_source[carry_ranges[range % 2]][range];
          end_left[range] <= end_left_source[carry_ranges[range % 2]][range];
        end else begin
          start_left[range] <= start_left[range] - 24'd8;
          end_left[range] <= end_left[range] - 24'd8;
        end
        for (int other = 0; other < OOO_RANGES; other++)
          if (tb_first)
            gap_sum[range][other] <= gap_sum_source[carry_ranges[range % 2]][range][other];
          else
            gap_sum[range][other] <= gap_sum[range][other] - 24'd8;
      end
      window_left <= tb_first ? window_source[carry] : window_left - 24'd8;
      marker_distance <= distance_after;
      distance_plus <= distance_plus_next;
    end
  end

  // Marker count. Every first beat restarts it: the operands are registered
  // at A5, one quotient digit of each division at A6 to A9 and the result at
  // A10, so an end in the cycle after A3+7 or later can take it. It reads
  // registers only, which keeps it apart from the late end logic.
  always_ff @(posedge clk)
    if (!rst_n) begin
      count_stage <= '0;
      count_armed <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      count_stage <= tb_valid && tb_first ? 6'd1 : {count_stage[4:0], 1'b0};
      if (count_stage[0])
        count_armed <= count_ready;
      if (tb_valid && tb_first)
        count_valid <= 1'b0;
      else if (count_stage[5])
        count_valid <= count_armed;
    end

  // Operands, in the cycle after the first beat. The range offsets, the
  // marker distance and the start against expected are still the first
  // beat's, all taken against seq + 8, so the declared end needs only
  // seg_len. The dividends are formed in 21 bits, and the guards make sure
  // that these bits are the whole difference. Each range's sums are made
  // before the pick, which keeps the compares and the adds side by side.
  always_comb begin
    declared_offset = {{7{seg_declared_offset[16]}}, seg_declared_offset};
    declared_ahead = {{2{seg_declared_offset[16]}}, seg_declared_offset} + {advance_base[17], advance_base};
    marker_back = {marker_distance[19], marker_distance};
    for (int range = 0; range < OOO_RANGES; range++) begin
      span_each[range] = end_left[range] - declared_offset;
      from_base_each[range] = end_left[range][20:0] - marker_back + {2'd0, period};
      range_holds[range] = range_live[range] && $signed(start_left[range]) <= $signed(declared_offset)
                        && !span_each[range][23] && span_each[range] != 24'd0;
    end
    holder = '0;
    held_span = '0;
    held_from_base = '0;
    for (int range = OOO_RANGES - 1; range >= 0; range--)
      if (range_holds[range]) begin
        holder = '0;
        holder[range] = 1'b1;
        held_span = span_each[range];
        held_from_base = from_base_each[range];
      end

    // next marker within 2^19 of seq + 8, so the 20-bit distance is exact
    marker_borrow = next_marker[18:0] < beat_seq[18:0];
    marker_close = upper_equal({16'd0, next_marker[31:19]}, {16'd0, beat_seq[31:19]}, marker_borrow, 29'h1FFF)
                || upper_equal({16'd0, beat_seq[31:19]}, {16'd0, next_marker[31:19]}, !marker_borrow, 29'h1FFF);
    declared_from_base = declared_offset[20:0] - marker_back + {2'd0, period};

    // R - B is the span plus E - B, so with E - B below 2^19 and the span
    // below 3 * 2^19 it fits 21 bits. Within the interface's rules E - B is
    // below 65,535 + P + 8 and the span at most 2^20.
    count_ready = seg_hit && seg_in_order && seg_markers && lattice && interval[15:4] != 12'd0
               && !declared_ahead[18] && declared_ahead != 19'd0 && |range_holds && marker_close
               && held_span[23:21] == 3'd0 && !(held_span[20] && held_span[19])
               && declared_from_base[20:19] == 2'd0 && {12'd0, declared_from_base[18:14]} < divisor;
  end

  // The first partial remainder of each division is below the divisor D,
  // at most 7 for R - B and checked above for E - B. Each digit keeps it
  // below D, so four radix-16 digits give the whole quotient of R - B and
  // four radix-8 digits that of E - B. Within the rules E - B is below
  // 65,543 + 4 D, so (E - B) / 2^14 is at most 20, and at most 4 when D is
  // below 21. The check therefore passes for every interval of 16 or more,
  // and the quotient is at most 911.
  always_comb begin
    divisor = {1'b0, interval} + 17'd2;
    divisor_three = {3'd0, divisor} + {2'd0, divisor, 1'b0};
    divisor_five = {3'd0, divisor} + {1'd0, divisor, 2'b00};
  end

  // The interval changes only with a first beat, which restarts the count,
  // so the multiples follow it without an enable. An odd multiple's bit 0 is
  // the interval's, so it is not registered again: a register of it would
  // equal the session store's queued interval bit, and synthesis would merge
  // the two, which the frozen register names cannot allow.
  always_ff @(posedge clk) begin
    odd_upper[0] <= divisor[16:1];
    odd_upper[1] <= divisor_three[19:1];
    odd_upper[2] <= divisor_five[19:1];
    odd_upper[3] <= 19'(({divisor, 3'b000} - {3'd0, divisor}) >> 1);
    odd_upper[4] <= 19'(({divisor, 3'b000} + {3'd0, divisor}) >> 1);
    odd_upper[5] <= 19'(({divisor, 3'b000} + divisor_three) >> 1);
    odd_upper[6] <= 19'(({divisor, 3'b000} + divisor_five) >> 1);
    odd_upper[7] <= 19'(({divisor[15:0], 4'b0000} - {3'd0, divisor}) >> 1);
  end

  always_comb
    for (int index = 0; index < 8; index++)
      odd_multiple[index] = {odd_upper[index], interval[0]};

  always_ff @(posedge clk)
    if (count_stage[0]) begin
      range_remainder <= {14'd0, held_from_base[20:18]};
      range_digits <= held_from_base[17:2];
      range_low <= held_from_base[1:0];
      declared_remainder <= {12'd0, declared_from_base[18:14]};
      declared_digits <= declared_from_base[13:2];
      declared_low <= declared_from_base[1:0];
      count_span <= held_span[20:0];
      count_holder <= holder;
    end else if (|count_stage[4:1]) begin
      range_remainder <= range_remainder_next;
      range_digits <= {range_digits[11:0], range_digit};
      declared_remainder <= declared_remainder_next;
      declared_digits <= {declared_digits[8:0], declared_digit};
    end

  // Digits. The partial remainder with the next dividend digit is set
  // against every multiple of the divisor at once, and the highest that
  // fits picks the digit and the new remainder. The period is four times
  // the divisor, so the dividends' two low bits wait beside the division.
  always_comb begin
    for (int factor = 1; factor < 16; factor++) begin
      int shift;
      shift = factor % 2 != 0 ? 0 : factor % 4 != 0 ? 1 : factor % 8 != 0 ? 2 : 3;
      multiple[factor] = odd_multiple[(factor >> shift) / 2] << shift;
    end
    multiple[0] = '0;

    range_partial = {range_remainder, range_digits[15:12]};
    range_fits[0] = 1'b1;
    range_fits[16] = 1'b0;
    for (int factor = 0; factor < 16; factor++) begin
      range_candidate[factor] = {1'b0, range_partial} - {2'b00, multiple[factor]};
      if (factor > 0)
        range_fits[factor] = !range_candidate[factor][21];
    end
    range_digit = '0;
    range_remainder_next = '0;
    for (int factor = 0; factor < 16; factor++)
      if (range_fits[factor] && !range_fits[factor + 1]) begin
        range_digit = range_digit | 4'(factor);
        range_remainder_next = range_remainder_next | range_candidate[factor][16:0];
      end

    declared_partial = {declared_remainder, declared_digits[11:9]};
    declared_fits[0] = 1'b1;
    declared_fits[8] = 1'b0;
    for (int factor = 0; factor < 8; factor++) begin
      declared_candidate[factor] = {1'b0, declared_partial} - {1'b0, multiple[factor]};
      if (factor > 0)
        declared_fits[factor] = !declared_candidate[factor][20];
    end
    declared_digit = '0;
    declared_remainder_next = '0;
    for (int factor = 0; factor < 8; factor++)
      if (declared_fits[factor] && !declared_fits[factor + 1]) begin
        declared_digit = declared_digit | 3'(factor);
        declared_remainder_next = declared_remainder_next | declared_candidate[factor][16:0];
      end
  end

  // Result. Each dividend is q P + r with r = 4 remainder + low bits, and
  // 8 q + min(r, 8) marker bytes lie between B and its end. The range end
  // is read again from the range, which the segment leaves alone until its
  // end.
  always_comb begin
    lattice_offset[0] = {range_remainder, range_low};
    lattice_offset[1] = {declared_remainder, declared_low};
    past_marker[0] = range_remainder[16:1] != 16'd0;
    past_marker[1] = declared_remainder[16:1] != 16'd0;
    marker_bytes[0] = {1'b0, range_digits, 3'b000}
                    + (past_marker[0] ? 20'd8 : {17'd0, lattice_offset[0][2:0]});
    marker_bytes[1] = {5'd0, declared_digits, 3'b000}
                    + (past_marker[1] ? 20'd8 : {17'd0, lattice_offset[1][2:0]});
    held_end = '0;
    for (int range = 0; range < OOO_RANGES; range++)
      if (count_holder[range])
        held_end = held_end | ranges[range][63:32];
  end

  always_ff @(posedge clk)
    if (count_stage[5]) begin
      count_stretch <= 22'({1'b0, count_span} - {2'b00, marker_bytes[0]} + {2'b00, marker_bytes[1]});
      count_next_marker <= held_end - {13'd0, lattice_offset[0]}
                         + (past_marker[0] ? {13'd0, period} : 32'd0);
    end

  assign count_use = tb_valid && tb_end && !tb_first && !tb_framing && !deferred && count_valid;

  // the count serves exactly the jump over its range, from the declared end, with the lattice
  always_ff @(posedge clk)
    if (rst_n && count_use)
      assert (jump && jump_target == held_end && end_expected == seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset}
              && seg_markers && lattice);

  // the next marker is the one that holds the range end or the first after it, on the old lattice
  always_ff @(posedge clk)
    if (rst_n && count_use)
      assert (count_next_marker - held_end + 32'd7 < {13'd0, period}
              && ((count_next_marker - next_marker) % {13'd0, period} == 32'd0
                  || (next_marker - count_next_marker) % {13'd0, period} == 32'd0));

  // with one marker or none in the stretch, and a next marker as the rules
  // keep it, the release 1.0 forms are exact
  always_ff @(posedge clk)
    if (rst_n && count_use && !two_markers && next_marker - expected + 32'd7 < {13'd0, period})
      assert (count_stretch == stretch_bytes && count_next_marker == next_marker_legacy);

  // the operands' registers as a hit's first beat left them, and an armed
  // count's dividends whole in 21 and 19 bits
  always_ff @(posedge clk)
    if (rst_n && count_stage[0] && seg_hit) begin
      assert (beat_seq == seg_seq + 32'd8 && marker_distance == 20'(next_marker - beat_seq));
      for (int range = 0; range < OOO_RANGES; range++) begin
        if (range_live[range])
          assert (start_left[range] == 24'(ranges[range][31:0] - beat_seq)
                  && end_left[range] == 24'(ranges[range][63:32] - beat_seq));
        if (count_ready && holder[range])
          assert (ranges[range][63:32] == seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset} + {11'd0, held_span[20:0]}
                  && ranges[range][63:32] - next_marker + {13'd0, period} == {11'd0, held_from_base}
                  && seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset} - next_marker + {13'd0, period}
                     == {13'd0, declared_from_base[18:0]});
      end
      if (count_ready)
        assert ($onehot(holder));
    end

  // each remainder below the divisor
  always_ff @(posedge clk)
    if (rst_n && count_armed && |count_stage[5:1])
      assert (range_remainder < odd_multiple[0][16:0] && declared_remainder < odd_multiple[0][16:0]);

  // both divisions back at the same base, and the multiples as formed
  always_ff @(posedge clk)
    if (rst_n && count_armed && count_stage[5])
      assert ({16'd0, range_digits} * {13'd0, period} + {13'd0, lattice_offset[0]} - {11'd0, count_span}
              == {20'd0, declared_digits} * {13'd0, period} + {13'd0, lattice_offset[1]}
              && period == {odd_multiple[0][16:0], 2'b00});

  always_ff @(posedge clk)
    if (rst_n && count_stage[1])
      for (int index = 0; index < 8; index++)
        assert (odd_multiple[index] == 20'(odd_multiple[0] * (2 * index + 1)));

  // carried positional state, kept by hit segments only
  always_ff @(posedge clk)
    if (end_deferred || (end_now && !tb_first)) begin
      expected <= jump ? jump_target : end_expected;
      ranges <= ranges_after;
      if (jump)
        mark_whole <= 1'b0;
      if (tb_valid && beat_take) begin
        mark_copy <= copy_now;
        mark_equal <= equal_now;
        if (!jump)
          mark_whole <= whole_now;
      end
    end else if (tb_valid && beat_hit) begin
      if (any_taken)
        expected <= add_count_up(beat_seq_now, beat_seq_now_up_count, tb_bytes);
      else if (tb_first && !carry)
        expected <= stored_state[31:0];
      if (tb_first && !carry_state) begin
        interval <= stored_state[111:96];
        period <= {1'b0, stored_state[111:96], 2'b00} + 19'd8;
      end
      mark_copy <= beat_take ? copy_now : beat_mark_copy;
      mark_equal <= beat_take ? equal_now : beat_mark_equal;
      mark_whole <= beat_take ? whole_now : beat_mark_whole;
      if (tb_first && !carry)
        for (int range = 0; range < OOO_RANGES; range++)
          ranges[range] <= stored_from_table ? '0 : stored_ranges[range];
    end

  // release 1.0 next state, and the count's values in its place at a counted end
  always_comb begin
    next_marker_legacy = next_marker;
    if (end_deferred || (end_now && !tb_first))
      next_marker_legacy = marker_jump ? marker_far : marker_near;
    else if (tb_valid && beat_hit)
      next_marker_legacy = next_marker_after;
  end

  always_comb begin
    lattice_legacy = lattice;
    if (end_deferred || (end_now && !tb_first))
      lattice_legacy = lattice && !(jump && two_markers);
    else if (tb_valid && beat_hit)
      lattice_legacy = beat_lattice;
  end

  always_ff @(posedge clk) begin
    next_marker <= count_use ? count_next_marker : next_marker_legacy;
    lattice <= count_use ? 1'b1 : lattice_legacy;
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
    load_slot_valid = stored_slot_valid && !stored_from_table;
    // The directory entry that the lookup picked belongs to another session
    // when ours holds no slot, so an open header then takes neither its
    // need nor its distance and can only be lost.
    load_need = load_slot_valid && stored_state[122:112] >= 11'd5 ? header_length - stored_state[122:112] : 11'h7FF;
    load_data_length = padded_dsl + (lookup_data_digest && stored_dsl != 24'd0 ? 25'd4 : 25'd0);
    load_offset = subtract_span(stored_state[31:0], load_slot_valid ? stored_span : 11'd0);
    load_slot = stored_slot;
    load_itt = stored_word[31:0];
    load_dsl = stored_dsl;
    load_opcode = stored_word[61:56];
    load_lun_bad = stored_word[62];
    load_lun = stored_lun;
    load_ahs = stored_ahs;
  end

  // release 1.0 jump outputs
  always_comb pt_stretch_legacy = stretch_bytes;
  always_comb pt_two_markers_legacy = jump && two_markers;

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
    // the gap below the beat's window drives the assembler's CRC shifts and
    // picks, so a copy held inverted, which synthesis keeps apart, shares the load
    pt_gap <= 4'd8 - packed_count;
    pt_gap_n <= ~(4'd8 - packed_count);
    for (int bytes = 1; bytes <= 8; bytes++)
      pt_fill[bytes] <= packed_count >= 4'(bytes);
    pt_lane <= packed_lane;
    pt_beat_seq <= beat_seq_now;
    pt_beat_seq_up <= beat_seq_now_up;
    pt_processed_beat <= any_taken;
    pt_mark_done <= marker_done && beat_take;
    pt_mark_equal <= equal_now && whole_now && copy_now[31:25] == 7'd0;
    pt_mark_value <= copy_now[24:0];
    pt_mark_small <= copy_now[24:4] == 21'd0;
    pt_mark_index <= marker_index;
    pt_processed <= processed;
    pt_jump <= jump;
    pt_stretch <= count_use ? count_stretch : pt_stretch_legacy;
    pt_two_markers <= pt_two_markers_legacy && !count_use;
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
