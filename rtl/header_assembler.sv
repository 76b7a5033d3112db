// Header assembler, the parse half of the tracker stage, one cycle behind
// the PDU boundary tracker. It follows the bytes to the next header, the
// open header's bytes, fields and running CRC32C, and makes the verdicts.
// At the segment end it applies the range jump, writes the session back
// and saves or frees the straddle slot. Everything a new header needs is
// formed for each place it can start, and the digest check, which comes
// last, only gates the few results that a bad digest changes.
module header_assembler (
  input  logic                clk,
  input  logic                rst_n,

  // from the PDU boundary tracker
  input  logic                pt_valid,
  input  logic                pt_beat,
  input  logic                pt_first,
  input  logic                pt_end,
  input  logic                pt_framing,
  input  logic                pt_hit,
  input  logic                pt_carry,
  input  logic [8:0]          pt_session,
  input  logic [31:0]         pt_seq,
  input  logic                pt_header_digest,
  input  logic                pt_data_digest,
  input  logic [63:0]         pt_data,
  input  logic [3:0]          pt_count,
  input  logic [3:0]          pt_gap,
  input  logic [3:0]          pt_gap_n,
  input  logic [8:1]          pt_fill,
  input  logic [7:0][2:0]     pt_lane,
  input  logic [31:0]         pt_beat_seq,
  input  logic [31:3]         pt_beat_seq_up,
  input  logic                pt_processed_beat,
  input  logic                pt_mark_done,
  input  logic                pt_mark_equal,
  input  logic [24:0]         pt_mark_value,
  input  logic                pt_mark_small,
  input  logic [3:0]          pt_mark_index,
  input  logic                pt_processed,
  input  logic                pt_jump,
  input  logic [21:0]         pt_stretch,
  input  logic                pt_two_markers,
  input  logic [31:0]         pt_stretch_seq,
  input  logic [10:0]         pt_end_expected,
  input  logic                load_valid,
  input  logic                load_sync,
  input  logic                load_open,
  input  logic [24:0]         load_remaining,
  input  logic [31:0]         load_crc,
  input  logic [10:0]         load_header_bytes,
  input  logic [10:0]         load_need,
  input  logic [24:0]         load_data_length,
  input  logic [31:0]         load_offset,
  input  logic                load_slot_valid,
  input  logic [5:0]          load_slot,
  input  logic [5:0]          load_opcode,
  input  logic [7:0]          load_ahs,
  input  logic [23:0]         load_dsl,
  input  logic [15:0]         load_lun,
  input  logic                load_lun_bad,
  input  logic [31:0]         load_itt,

  // positional state after the segment
  input  logic [31:0]         final_expected,
  input  logic [31:0]         final_next_marker,
  input  logic [15:0]         final_interval,
  input  logic                final_lattice,
  input  logic [31:0]         final_mark_copy,
  input  logic                final_mark_equal,
  input  logic                final_mark_whole,

  // LUN mask row read for this segment, held until the edge after A4
  input  logic [63:0]         lun_row,

  // straddle slot events
  input  logic                evict_loaded,
  input  logic [5:0]          save_slot,

  // session write landing on the coming edge
  input  logic                landing_from_table,
  input  logic [8:0]          landing_session,

  // verdicts of this cycle, in order
  output logic [1:0]          verdict_valid,
  output logic [1:0][123:0]   verdict_data,

  // session write-back, with the parse fields picked in the session store
  output logic                writeback_valid,
  output logic [8:0]          writeback_session,
  output logic [127:0]        writeback_data,
  output logic                writeback_open,
  output logic                writeback_sync,
  output logic [31:0]         writeback_crc,
  output logic [10:0]         writeback_bytes,
  output logic [24:0]         writeback_remaining,

  // straddle slot at the segment end
  output logic                save_valid,
  output logic                free_valid,
  output logic [8:0]          op_session,
  output logic                op_slot_valid,
  output logic [5:0]          op_slot,
  output logic                op_fresh,
  output logic [63:0]         op_word,
  output logic [15:0]         op_lun,
  output logic [7:0]          op_ahs,
  output logic [10:0]         op_span
);

  localparam logic [1:0]  KEEP = 2'd0;
  localparam logic [1:0]  ZERO = 2'd1;
  localparam logic [1:0]  DATA = 2'd2;
  localparam logic [1:0]  FREE = 2'd3;
  localparam logic [3:0]  REASON_PASS = 4'd0;
  localparam logic [3:0]  REASON_DIGEST = 4'd1;
  localparam logic [3:0]  REASON_MASKED = 4'd2;
  localparam logic [3:0]  REASON_FORMAT = 4'd3;
  localparam logic [3:0]  REASON_NO_CONNECTION = 4'd4;
  localparam logic [3:0]  REASON_LOST = 4'd5;
  localparam logic [3:0]  REASON_FRAMING = 4'd6;
  localparam logic [3:0]  REASON_OPCODE = 4'd7;

  function automatic logic [24:0] data_length(input logic [23:0] dsl, input logic digest);
    data_length = (({1'b0, dsl} + 25'd3) & ~25'd3) + (digest && dsl != 24'd0 ? 25'd4 : 25'd0);
  endfunction

  // value + lane, with the upper part picked by the carry out of the low three bits
  // between the value and its upper part plus one, which the tracker registers
  function automatic logic [31:0] add_lane(input logic [31:0] value, input logic [31:3] value_up,
                                           input logic [2:0] lane);
    logic [3:0] low;
    low = {1'b0, value[2:0]} + {1'b0, lane};
    add_lane = {low[3] ? value_up : value[31:3], low[2:0]};
  endfunction

  function automatic logic [123:0] verdict(input logic [8:0] session, input logic [31:0] offset,
                                           input logic [5:0] opcode, input logic [15:0] lun,
                                           input logic [31:0] itt, input logic [23:0] length,
                                           input logic [3:0] reason);
    verdict = {session, offset, opcode, lun, itt, length, reason != REASON_PASS, reason};
  endfunction

  // segment
  logic         seg_cancel;
  logic [63:0]  seg_row;

  // parse state
  logic         sync;
  logic         open;
  logic         lost_pending;
  logic [24:0]  remaining;
  logic [31:0]  crc;
  logic [10:0]  header_bytes;
  logic [10:0]  need;
  logic [24:0]  length;
  logic [31:0]  offset;
  logic         slot_valid;
  logic [5:0]   slot;
  logic [5:0]   opcode;
  logic [7:0]   ahs;
  logic [23:0]  dsl;
  logic [15:0]  lun;
  logic         lun_bad;
  logic [31:0]  itt;
  logic         opened;

  // byte count as flags, bit n set when the beat holds n bytes or more
  logic [31:0]  fill;

  // beat start
  logic         evicted;
  logic         in_slot_valid;
  logic         in_lost_pending;
  logic [63:0]  in_row;

  // where headers end and start in this beat
  logic         beat_active;
  logic         lost_now;
  logic         parse_sync;
  logic         regain;
  logic         continuing;
  logic         start_first;
  logic [3:0]   first_start;
  logic [3:0]   marker_start;
  logic         ends;
  logic [3:0]   end_lane;
  logic         start_after_end;
  logic [3:0]   second_start;
  logic         window_start;
  logic [2:0]   start_lane;
  logic [3:0]   first_count;
  logic [3:0]   second_count;
  logic [3:0]   start_count;
  logic         residue_match;
  logic         digest_bad;
  logic         bad_beat;

  // header bytes 0 to 19 found in this beat
  logic [19:0]       continue_reach;
  logic [19:0]       take;
  logic [19:0][7:0]  field_byte;
  logic [63:0]       window_data;

  // values a new header starts with, for each place it can start
  logic [3:0][10:0]  lane_need;
  logic [10:0]       fresh_need;
  logic [10:0]       marker_need;
  logic [10:0]       second_need;
  logic [31:0]       fresh_offset;
  logic [31:0]       marker_offset;
  logic [31:0]       second_offset;
  logic [10:0]       fresh_span;
  logic [10:0]       marker_span;
  logic [10:0]       second_span;
  logic [63:0]       aligned_data;
  logic [31:0]       crc_all;
  logic [31:0]       crc_fresh;
  logic [31:0]       crc_marker;
  logic [31:0]       crc_second;
  logic [10:0]       continue_need;

  // state after the beat
  logic         beat_sync;
  logic         beat_sync_good;
  logic         beat_open;
  logic         beat_open_good;
  logic         beat_lost_pending;
  logic [24:0]  beat_remaining;
  logic [1:0]   remaining_code;
  logic [1:0]   end_code;
  logic [3:0][24:0] remaining_case;
  logic [3:0][24:0] remaining_less;
  logic [3:0]   remaining_short;
  logic [31:0]  beat_crc;
  logic [10:0]  beat_header_bytes;
  logic [10:0]  beat_need;
  logic         beat_length_due;
  logic         length_due;
  logic         length_digest;
  logic [31:0]  beat_offset;
  logic [5:0]   beat_opcode;
  logic [7:0]   beat_ahs;
  logic [23:0]  beat_dsl;
  logic [15:0]  beat_lun;
  logic         beat_lun_bad;
  logic [31:0]  beat_itt;
  logic         beat_opened;

  // header verdict
  logic         opcode_ok;
  logic         lun_checked;
  logic         lun_format_bad;
  logic [3:0]   field_reason;
  logic [3:0]   header_reason;
  logic         beat_verdict;
  logic [123:0] beat_verdict_data;
  logic [123:0] lost_data;
  logic [123:0] final_data;

  // segment end
  logic         end_sync_good;
  logic         end_open_good;
  logic         jump_here;
  logic         jump_lost_good;
  logic         short_pick;
  logic         jump_lost;
  logic         final_verdict;
  logic         last_sync_good;
  logic         last_sync;
  logic         last_open;
  logic [24:0]  last_remaining;
  logic         cancel_now;
  logic         landing_here;
  logic         keep_slot;
  logic         remaining_lost;

  assign landing_here = landing_from_table && landing_session == pt_session;

  // a slot evicted on the edge that loaded it
  assign evicted = pt_first && !pt_carry && evict_loaded;
  assign in_slot_valid = slot_valid && !evicted;
  assign in_lost_pending = evicted ? sync && open : lost_pending;
  assign in_row = pt_first ? lun_row : seg_row;

  assign beat_active = pt_valid && pt_beat && pt_hit;

  // An open header without its slot is lost at the first byte we reach.
  assign lost_now = beat_active && in_lost_pending && pt_processed_beat;
  assign parse_sync = sync && !lost_now;

  // out of sync, an equal marker gives the distance to the next header
  assign regain = beat_active && !parse_sync && pt_mark_done && pt_mark_equal;
  assign continuing = beat_active && parse_sync && open;

  // A header starts at the remaining count in sync, or at the marker's
  // value after a regain. Both are measured before the pick. The compares
  // with the byte count read the fill flags at the other operand's low
  // bits, so no subtract stands before them. Whether the marker's value
  // fits in a beat at all comes registered from the tracker (pt_mark_small),
  // since a wide compare here would stand in front of every field.
  // The flag for no bytes is the beat's processed flag, so an open header
  // never ends in a beat that takes none of its bytes.
  assign fill = {23'd0, pt_fill, pt_processed_beat};

  always_comb begin
    logic fresh_fits;
    logic marker_fits;
    fresh_fits = remaining[24:4] == 21'd0 && fill[{1'b0, remaining[3:0]} + 5'd1];
    marker_fits = pt_mark_small && pt_mark_value[3:0] < 4'(pt_count - pt_mark_index);
    start_first = beat_active && (parse_sync ? !open && fresh_fits : regain && marker_fits);
    marker_start = pt_mark_index + pt_mark_value[3:0];
    first_start = regain ? marker_start : remaining[3:0];
    ends = continuing && need[10:4] == 7'd0 && fill[{1'b0, need[3:0]}];
    end_lane = need[3:0];
    // The next header's window is formed without waiting for the digest
    // check. A bad digest only stops the new header from opening.
    start_after_end = ends && length[24:4] == 21'd0 && fill[{1'b0, end_lane} + {1'b0, length[3:0]} + 5'd1];
    second_start = end_lane + length[3:0];
    window_start = start_first || start_after_end;
    start_lane = start_first ? first_start[2:0] : second_start[2:0];
    first_count = pt_count - first_start;
    second_count = pt_count - second_start;
    start_count = start_first ? first_count : second_count;
  end

  crc32c_residue u_residue (
    .crc_in (crc),
    .data   (pt_data),
    .last   (end_lane),
    .match  (residue_match)
  );

  assign digest_bad = ends && pt_header_digest && !residue_match;
  assign bad_beat = pt_beat && digest_bad;

  // CRC windows, on the beat shifted to end at lane 7
  assign aligned_data = pt_data << {pt_gap, 3'b000};

  crc32c_64 u_crc_all (
    .crc_in  (crc),
    .aligned (aligned_data),
    .gap     (pt_gap),
    .crc_out (crc_all)
  );

  // the CRC of a new header from each place it can start, picked late
  crc32c_tail u_crc_fresh (
    .aligned (aligned_data),
    .gap     (~pt_gap_n),
    .first   (remaining[3:0]),
    .crc_out (crc_fresh)
  );

  crc32c_tail u_crc_marker (
    .aligned (aligned_data),
    .gap     (~pt_gap_n),
    .first   (marker_start),
    .crc_out (crc_marker)
  );

  crc32c_tail u_crc_second (
    .aligned (aligned_data),
    .gap     (~pt_gap_n),
    .first   (second_start),
    .crc_out (crc_second)
  );

  // header bytes 0 to 19 found in this beat, from the open header or from
  // the window of a new one
  assign window_data = pt_data >> {start_lane, 3'b000};

  always_comb
    for (int index = 0; index < 20; index++) begin
      logic [4:0] position;
      position = 5'(index) - header_bytes[4:0];
      continue_reach[index] = continuing && header_bytes <= 11'(index);
      take[index] = 1'b0;
      field_byte[index] = pt_data[8 * position[2:0] +: 8];
      if (continue_reach[index])
        take[index] = position < {1'b0, pt_count};
      else if (index < 8) begin
        take[index] = window_start && 4'(index) < start_count;
        field_byte[index] = window_data[8 * (index % 8) +: 8];
      end
    end

  // fields after the beat
  always_comb begin
    beat_opcode = take[0] ? field_byte[0][5:0] : opcode;
    beat_ahs = take[4] ? field_byte[4] : ahs;
    beat_dsl = dsl;
    if (take[5])
      beat_dsl[23:16] = field_byte[5];
    if (take[6])
      beat_dsl[15:8] = field_byte[6];
    if (take[7])
      beat_dsl[7:0] = field_byte[7];
    beat_lun = lun;
    if (take[8])
      beat_lun[15:8] = field_byte[8];
    if (take[9])
      beat_lun[7:0] = field_byte[9];
    beat_lun_bad = lun_bad && !window_start;
    for (int index = 10; index < 16; index++)
      if (take[index] && field_byte[index] != 8'h00)
        beat_lun_bad = 1'b1;
    beat_itt = itt;
    for (int index = 16; index < 20; index++)
      if (take[index])
        beat_itt[8 * (19 - index) +: 8] = field_byte[index];
  end

  // Bytes still needed by a new header, for each start lane that leaves
  // its TotalAHSLength in this beat, and by the open header.
  // The header length less the beat's count is 40 plus the gap (and the
  // digest), so each lane's need is that base plus the byte and the lane
  // side by side, one add of registers. The open header's base takes off
  // its bytes so far before its late TotalAHSLength byte comes in.
  always_comb begin
    logic [10:0] need_base;
    logic [10:0] continue_base;
    need_base = 11'd40 + {7'd0, pt_gap} + (pt_header_digest ? 11'd4 : 11'd0);
    continue_base = need_base - header_bytes;
    for (int lane = 0; lane < 4; lane++)
      lane_need[lane] = need_base + {1'b0, pt_data[8 * (lane + 4) +: 8], 2'(lane)};
    fresh_need = pt_count - remaining[3:0] > 4'd4 ? lane_need[remaining[1:0]] : 11'h7FF;
    marker_need = pt_count - marker_start > 4'd4 ? lane_need[marker_start[1:0]] : 11'h7FF;
    second_need = second_count > 4'd4 ? lane_need[second_start[1:0]] : 11'h7FF;
    if (continue_reach[4] && take[4])
      continue_need = continue_base + {1'b0, field_byte[4], 2'b00};
    else if (need != 11'h7FF)
      continue_need = need - {7'd0, pt_count};
    else
      continue_need = need;
  end

  // The data length is formed on the edge after the one that takes header
  // byte 7, from the registered DataSegmentLength. A header ends 40 or more
  // bytes after byte 7, so the length is read at the earliest five beats
  // later, and an assertion checks that it never is while it is still due.
  assign beat_length_due = (window_start && start_count == 4'd8) || (continue_reach[7] && take[7]);

  // header start offsets and the distance from there to the segment end,
  // for each place a header can start
  always_comb begin
    logic [2:0]  fresh_lane;
    logic [2:0]  marker_lane;
    logic [2:0]  second_lane;
    logic [10:0] end_distance;
    fresh_lane = pt_lane[remaining[2:0]];
    marker_lane = pt_lane[marker_start[2:0]];
    second_lane = pt_lane[second_start[2:0]];
    end_distance = pt_end_expected - pt_beat_seq[10:0];
    fresh_offset = add_lane(pt_beat_seq, pt_beat_seq_up, fresh_lane);
    marker_offset = add_lane(pt_beat_seq, pt_beat_seq_up, marker_lane);
    second_offset = add_lane(pt_beat_seq, pt_beat_seq_up, second_lane);
    fresh_span = end_distance - {8'd0, fresh_lane};
    marker_span = end_distance - {8'd0, marker_lane};
    second_span = end_distance - {8'd0, second_lane};
  end

  // Parse state after the beat, as if the digest were good. A bad digest
  // can only close the header that ends here, and the state it leaves out
  // of sync is not read again, so it gates sync and open alone.
  always_comb begin
    beat_sync_good = parse_sync || regain;
    beat_open_good = window_start || (!ends && open && parse_sync);
    beat_sync = beat_sync_good && !digest_bad;
    beat_open = start_first || (start_after_end && !digest_bad) || (!ends && open && parse_sync);
    beat_lost_pending = in_lost_pending && !lost_now;
    beat_opened = (opened && !pt_first) || window_start;
    if (window_start)
      beat_crc = !start_first ? crc_second : regain ? crc_marker : crc_fresh;
    else if (continuing)
      beat_crc = crc_all;
    else
      beat_crc = crc;
    if (window_start) begin
      beat_header_bytes = {7'd0, start_count};
      beat_need = !start_first ? second_need : regain ? marker_need : fresh_need;
      beat_offset = !start_first ? second_offset : regain ? marker_offset : fresh_offset;
      remaining_code = ZERO;
    end else if (continuing && !ends) begin
      beat_header_bytes = header_bytes + {7'd0, pt_count};
      beat_need = continue_need;
      beat_offset = offset;
      remaining_code = KEEP;
    end else begin
      beat_header_bytes = ends || (lost_now && !regain) ? 11'd0 : header_bytes;
      beat_need = need;
      beat_offset = offset;
      if (ends)
        remaining_code = DATA;
      else if (beat_active && ((parse_sync && !open) || regain))
        remaining_code = FREE;
      else
        remaining_code = KEEP;
    end
  end

  // Remaining bytes after the beat, also less a jump's stretch and compared
  // with it, for every case at once so that the late case select comes last.
  // A count less the stretch and the bytes taken is one three-operand
  // subtract, which synthesis builds as a carry-save row and one adder.
  // Whether a count less the stretch falls below the bytes this beat takes
  // is found from the borrow of the whole compare, a carry-free test of bits
  // 24 to 4 and a four-bit difference, so no wide subtract comes first and
  // the need and the byte count meet it only at the end.
  function automatic logic short_of(input logic [24:0] value, input logic [21:0] stretch, input logic [3:0] count);
    logic [3:0] low;
    logic       upper_zero;
    low = value[3:0] - stretch[3:0];
    upper_zero = upper_equal({8'd0, value[24:4]}, {11'd0, stretch[21:4]}, value[3:0] < stretch[3:0],
                             29'h001FFFFF);
    short_of = value < {3'd0, stretch} || (upper_zero && low < count);
  endfunction

  // a - b - borrow is zero, tested without a carry chain
  function automatic logic upper_equal(input logic [28:0] a, input logic [28:0] b, input logic borrow,
                                       input logic [28:0] width_mask);
    logic [28:0] carries;
    carries = {b[27:0] & ~a[27:0], borrow};
    upper_equal = ((a ^ b ^ carries) & width_mask) == 29'd0;
  endfunction

  // value - amount for an amount of four bits, the upper part picked by the
  // borrow of the low four, so the late amount meets no wide carry chain
  function automatic logic [25:0] less_small(input logic [25:0] value, input logic [3:0] amount);
    logic [4:0] low;
    low = {1'b0, value[3:0]} - {1'b0, amount};
    less_small = {low[4] ? value[25:4] - 22'd1 : value[25:4], low[3:0]};
  endfunction

  always_comb begin
    logic [3:0]  data_taken;
    logic [3:0]  marker_taken;
    logic [25:0] keep_diff;
    logic [24:0] data_diff;
    logic [24:0] fresh_diff;
    logic [25:0] marker_diff;
    data_taken = pt_count - end_lane;
    marker_taken = pt_count - pt_mark_index;
    remaining_case[KEEP] = remaining;
    remaining_case[ZERO] = '0;
    remaining_case[DATA] = 25'(less_small({1'b0, length}, data_taken));
    remaining_case[FREE] = regain ? 25'(less_small({1'b0, pt_mark_value}, marker_taken))
                                  : 25'(less_small({1'b0, remaining}, pt_count));
    keep_diff = {1'b0, remaining} - {4'd0, pt_stretch};
    data_diff = 25'({1'b0, length} - {4'd0, pt_stretch} - {22'd0, data_taken});
    fresh_diff = 25'({1'b0, remaining} - {4'd0, pt_stretch} - {22'd0, pt_count});
    marker_diff = {1'b0, pt_mark_value} - {4'd0, pt_stretch} - {22'd0, marker_taken};
    remaining_less[KEEP] = keep_diff[24:0];
    remaining_less[ZERO] = 25'(-{3'd0, pt_stretch});
    remaining_less[DATA] = data_diff;
    remaining_less[FREE] = regain ? marker_diff[24:0] : fresh_diff;
    remaining_short[KEEP] = remaining < {3'd0, pt_stretch};
    remaining_short[ZERO] = pt_stretch != 22'd0;
    remaining_short[DATA] = short_of(length, pt_stretch, data_taken);
    remaining_short[FREE] = regain ? marker_diff[25] : short_of(remaining, pt_stretch, pt_count);
    end_code = pt_beat ? remaining_code : KEEP;
  end

  assign beat_remaining = remaining_case[remaining_code];

  // checks, in the order digest, opcode, LUN format, LUN masked
  always_comb begin
    case (opcode)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h10: opcode_ok = 1'b1;
      default: opcode_ok = 1'b0;
    endcase
    lun_checked = opcode == 6'h01 || opcode == 6'h02 || opcode == 6'h05;
    // methods 00 and 01 both leave a LUN below 64 in byte 9 only
    lun_format_bad = lun_bad || lun[15] || lun[13:8] != 6'd0 || lun[7:6] != 2'b00;
    if (!opcode_ok)
      field_reason = REASON_OPCODE;
    else if (lun_checked && lun_format_bad)
      field_reason = REASON_FORMAT;
    else if (lun_checked && !in_row[lun[5:0]])
      field_reason = REASON_MASKED;
    else
      field_reason = REASON_PASS;
    header_reason = digest_bad ? REASON_DIGEST : field_reason;
  end

  assign beat_verdict = ends || lost_now;
  assign beat_verdict_data = ends ? verdict(pt_session, offset, opcode, lun, itt, dsl, header_reason)
                                  : verdict(pt_session, pt_seq, 6'd0, 16'd0, 32'd0, 24'd0, REASON_LOST);

  // Segment end: range jump and framing. A bad digest leaves the session
  // out of sync, which clears the jump loss and the open header at the end.
  always_comb begin
    end_sync_good = pt_beat ? beat_sync_good : sync;
    end_open_good = pt_beat ? beat_open_good : open;
    jump_here = pt_end && pt_hit && pt_processed && pt_jump;
    // A header opened in the beat is lost at the jump whatever the count, so
    // the count's compare is picked without the window start.
    short_pick = !pt_beat ? remaining_short[KEEP]
               : ends ? remaining_short[DATA]
               : beat_active && ((parse_sync && !open) || regain) ? remaining_short[FREE]
               : remaining_short[KEEP];
    jump_lost_good = jump_here && end_sync_good && (end_open_good || short_pick || pt_two_markers);
    jump_lost = jump_lost_good && !bad_beat;
    final_verdict = pt_end && (pt_framing || !pt_hit);
    last_sync_good = end_sync_good && !jump_lost_good && !pt_framing;
    last_sync = last_sync_good && !bad_beat;
    last_open = end_open_good && last_sync;
    // A lost jump leaves the session out of sync, where the remaining count
    // is never read, so its pick does not wait for the loss.
    last_remaining = jump_here ? remaining_less[end_code] : remaining_case[end_code];
  end

  // verdicts in order, two at most in one cycle
  assign lost_data = verdict(pt_session, pt_stretch_seq, 6'd0, 16'd0, 32'd0, 24'd0, REASON_LOST);
  assign final_data = verdict(pt_hit ? pt_session : 9'd0, pt_seq, 6'd0, 16'd0, 32'd0, 24'd0,
                              pt_framing ? REASON_FRAMING : REASON_NO_CONNECTION);

  always_comb begin
    verdict_valid[0] = beat_verdict || jump_lost || final_verdict;
    verdict_valid[1] = beat_verdict ? jump_lost || final_verdict : jump_lost && final_verdict;
    if (beat_verdict)
      verdict_data[0] = beat_verdict_data;
    else if (jump_lost_good)
      verdict_data[0] = lost_data;
    else
      verdict_data[0] = final_data;
    verdict_data[1] = beat_verdict && jump_lost ? lost_data : final_data;
  end

  // write-back and slot, dropped when a table write to the session got in
  assign cancel_now = (pt_first ? 1'b0 : seg_cancel) || landing_here;
  assign keep_slot = pt_beat ? in_slot_valid : slot_valid;

  // The digest check decides between the open header, the remaining count
  // and the marker search, so the session store makes that pick a cycle
  // later from the registered pieces.
  always_comb begin
    writeback_valid = pt_valid && pt_end && pt_hit && !cancel_now;
    writeback_session = pt_session;
    writeback_data[31:0] = final_expected;
    writeback_data[63:32] = final_mark_copy;
    writeback_data[95:64] = final_next_marker;
    writeback_data[111:96] = final_interval;
    writeback_data[122:112] = {9'd0, final_mark_whole, final_mark_equal};
    writeback_data[127:123] = {1'b0, final_lattice, last_open, last_sync, 1'b0};
    writeback_open = end_open_good && last_sync_good && !bad_beat;
    writeback_sync = !end_open_good && last_sync_good && !bad_beat;
    writeback_crc = pt_beat ? beat_crc : crc;
    writeback_bytes = pt_beat ? beat_header_bytes : header_bytes;
    writeback_remaining = last_remaining;
  end

  always_comb begin
    save_valid = writeback_valid && last_open && pt_processed;
    free_valid = writeback_valid && keep_slot && !last_open;
    op_session = writeback_session;
    op_slot_valid = keep_slot;
    op_slot = slot;
    op_fresh = pt_beat ? beat_opened : opened;
    op_word = pt_beat ? {1'b0, beat_lun_bad, beat_opcode, beat_dsl, beat_itt}
                      : {1'b0, lun_bad, opcode, dsl, itt};
    op_lun = pt_beat ? beat_lun : lun;
    op_ahs = pt_beat ? beat_ahs : ahs;
    if (pt_beat && window_start)
      op_span = !start_first ? second_span : regain ? marker_span : fresh_span;
    else
      op_span = pt_end_expected - offset[10:0];
  end

  // The remaining count that a lost jump leaves is picked without the loss
  // and is wrong then. It stands until a load or a beat gives a new count,
  // and the session must stay out of sync for as long as it does.
  always_ff @(posedge clk)
    if (!rst_n)
      remaining_lost <= 1'b0;
    else if (load_valid)
      remaining_lost <= 1'b0;
    else if (pt_valid && pt_hit)
      if (pt_end)
        remaining_lost <= (jump_here && jump_lost_good) || (remaining_lost && end_code == KEEP);
      else if (pt_beat)
        remaining_lost <= remaining_lost && remaining_code == KEEP;

  // A write-back that takes the directory's pick without saving it leaves
  // the slot's valid bit low, so the slot it holds is never read.
  always_ff @(posedge clk)
    if (rst_n && !load_valid && pt_valid && pt_hit && pt_end && writeback_valid && pt_processed && !save_valid)
      assert (!(last_open && (keep_slot || pt_processed)));

  // the marker value's upper part is zero exactly when the tracker says so
  always_ff @(posedge clk)
    if (rst_n)
      assert (pt_mark_small == (pt_mark_value[24:4] == 21'd0));

  // Parse-state checks. A new header's CRC window starts below lane 8 of
  // the aligned beat, so every tail sum picked is one of the nine.
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(remaining_lost && beat_active && parse_sync));
      assert (end_open_good || short_pick == remaining_short[end_code]);
      assert (!(beat_active && window_start)
              || {1'b0, pt_gap} + {1'b0, start_first ? first_start : second_start} <= 5'd8);
    end

  // registers, kept by hit segments only
  always_ff @(posedge clk)
    if (!rst_n)
      seg_cancel <= 1'b0;
    else if (pt_valid && pt_first)
      seg_cancel <= landing_here;
    else if (landing_here)
      seg_cancel <= 1'b1;

  always_ff @(posedge clk)
    if (pt_valid && pt_first) begin
      seg_row <= lun_row;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      length_due <= 1'b0;
    else
      length_due <= !load_valid && pt_valid && pt_hit && pt_beat && beat_length_due;

  always_ff @(posedge clk)
    length_digest <= pt_data_digest;

  always_ff @(posedge clk)
    if (load_valid)
      length <= load_data_length;
    else if (length_due)
      length <= data_length(dsl, length_digest);

  // the data length is never read on the edge after byte 7
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(length_due && ends));

  // a header started in this segment, which renews the slot's age
  always_ff @(posedge clk)
    if (!rst_n)
      opened <= 1'b0;
    else if (pt_valid && pt_beat)
      opened <= beat_opened;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sync <= 1'b0;
      open <= 1'b0;
      lost_pending <= 1'b0;
      slot_valid <= 1'b0;
    end else if (load_valid) begin
      sync <= load_sync;
      open <= load_open;
      lost_pending <= load_sync && load_open && !load_slot_valid;
      slot_valid <= load_slot_valid;
    end else if (pt_valid && pt_hit) begin
      if (pt_end) begin
        sync <= last_sync;
        open <= last_open;
        lost_pending <= (pt_beat ? beat_lost_pending : lost_pending) && last_open;
        slot_valid <= last_open && (keep_slot || pt_processed);
      end else if (pt_beat) begin
        sync <= beat_sync;
        open <= beat_open;
        lost_pending <= beat_lost_pending;
        slot_valid <= in_slot_valid;
      end
    end

  always_ff @(posedge clk)
    if (load_valid) begin
      crc <= load_crc;
      header_bytes <= load_header_bytes;
      need <= load_need;
      offset <= load_offset;
      slot <= load_slot;
      opcode <= load_opcode;
      ahs <= load_ahs;
      dsl <= load_dsl;
      lun <= load_lun;
      lun_bad <= load_lun_bad;
      itt <= load_itt;
      remaining <= load_remaining;
    end else if (pt_valid && pt_hit) begin
      if (pt_beat) begin
        crc <= beat_crc;
        header_bytes <= beat_header_bytes;
        need <= beat_need;
        offset <= beat_offset;
        opcode <= beat_opcode;
        ahs <= beat_ahs;
        dsl <= beat_dsl;
        lun <= beat_lun;
        lun_bad <= beat_lun_bad;
        itt <= beat_itt;
        remaining <= beat_remaining;
      end
      // The slot is taken at every write-back that can save, since one that
      // closes the header also clears slot_valid. The enable thus waits for
      // neither the digest nor the jump.
      if (pt_end) begin
        remaining <= last_remaining;
        if (writeback_valid && pt_processed)
          slot <= save_slot;
      end
    end

endmodule
