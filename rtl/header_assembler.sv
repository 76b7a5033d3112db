// Header assembler, the parse half of the tracker stage, one cycle behind
// the PDU boundary tracker. It follows the bytes to the next header, the
// open header's bytes, fields and running CRC32C, and makes the verdicts.
// The digest is checked by running the CRC over the digest bytes too and
// comparing with the CRC32C residue. At the segment end it applies the
// range jump, writes the session back and saves or frees the straddle slot.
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
  input  logic [7:0][2:0]     pt_lane,
  input  logic [31:0]         pt_beat_seq,
  input  logic                pt_processed_beat,
  input  logic                pt_mark_done,
  input  logic                pt_mark_equal,
  input  logic [24:0]         pt_mark_value,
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
  input  logic                evict_valid,
  input  logic [5:0]          evict_slot,
  input  logic [5:0]          save_slot,

  // session write landing on the coming edge
  input  logic                landing_from_table,
  input  logic [8:0]          landing_session,

  // verdicts of this cycle, in order
  output logic [1:0]          verdict_valid,
  output logic [1:0][123:0]   verdict_data,

  // session write-back
  output logic                writeback_valid,
  output logic [8:0]          writeback_session,
  output logic [127:0]        writeback_data,

  // straddle slot at the segment end
  output logic                save_valid,
  output logic                free_valid,
  output logic [8:0]          op_session,
  output logic                op_slot_valid,
  output logic [5:0]          op_slot,
  output logic [63:0]         op_word,
  output logic [15:0]         op_lun,
  output logic [7:0]          op_ahs,
  output logic [10:0]         op_span
);

  localparam logic [31:0] RESIDUE = 32'hB798_B438;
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

  // state at the start of the beat
  logic         in_sync;
  logic         in_open;
  logic         in_lost_pending;
  logic [24:0]  in_remaining;
  logic [31:0]  in_crc;
  logic [10:0]  in_header_bytes;
  logic [10:0]  in_need;
  logic [24:0]  in_length;
  logic [31:0]  in_offset;
  logic         in_slot_valid;
  logic [5:0]   in_slot;
  logic [5:0]   in_opcode;
  logic [7:0]   in_ahs;
  logic [23:0]  in_dsl;
  logic [15:0]  in_lun;
  logic         in_lun_bad;
  logic [31:0]  in_itt;
  logic         in_header_digest;
  logic         in_data_digest;
  logic [63:0]  in_row;

  // beat
  logic         beat_active;
  logic         lost_now;
  logic         parse_sync;
  logic         regain;
  logic [3:0]   base;
  logic [24:0]  to_header;
  logic         continuing;
  logic         start_first;
  logic [3:0]   first_start;
  logic         ends;
  logic [3:0]   end_lane;
  logic         digest_bad;
  logic         start_second;
  logic [3:0]   second_start;
  logic         starting;
  logic         start_after_end;
  logic         window_start;
  logic [3:0]   start_lane;
  logic [31:0]  crc_all;
  logic [31:0]  crc_to_end;
  logic [31:0]  crc_new;
  logic [19:0]  take;
  logic [19:0][7:0] field_byte;
  logic [10:0]  new_length;

  // state after the beat
  logic         beat_sync;
  logic         beat_open;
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
  logic [24:0]  beat_length;
  logic [31:0]  beat_offset;
  logic [5:0]   beat_opcode;
  logic [7:0]   beat_ahs;
  logic [23:0]  beat_dsl;
  logic [15:0]  beat_lun;
  logic         beat_lun_bad;
  logic [31:0]  beat_itt;

  // header verdict
  logic         opcode_ok;
  logic         lun_checked;
  logic         lun_method_high;
  logic         lun_format_bad;
  logic [5:0]   lun_number;
  logic [3:0]   header_reason;
  logic         beat_verdict;
  logic [123:0] beat_verdict_data;

  // segment end
  logic         end_sync;
  logic         end_open;
  logic [24:0]  end_remaining;
  logic         jump_lost;
  logic         end_lost;
  logic [31:0]  end_lost_offset;
  logic         final_verdict;
  logic [3:0]   final_reason;
  logic         last_sync;
  logic         last_open;
  logic [24:0]  last_remaining;
  logic         cancel_now;
  logic         landing_here;
  logic         keep_slot;

  assign landing_here = landing_from_table && landing_session == pt_session;

  // state at the start of the beat
  always_comb begin
    in_sync = sync;
    in_open = open;
    in_lost_pending = lost_pending;
    in_remaining = remaining;
    in_crc = crc;
    in_header_bytes = header_bytes;
    in_need = need;
    in_length = length;
    in_offset = offset;
    in_slot_valid = slot_valid;
    in_slot = slot;
    in_opcode = opcode;
    in_ahs = ahs;
    in_dsl = dsl;
    in_lun = lun;
    in_lun_bad = lun_bad;
    in_itt = itt;
    in_header_digest = pt_header_digest;
    in_data_digest = pt_data_digest;
    in_row = pt_first ? lun_row : seg_row;
    // a slot evicted on the edge that ended the first tracker cycle
    if (pt_first && !pt_carry && evict_valid && evict_slot == slot) begin
      in_slot_valid = 1'b0;
      in_lost_pending = sync && open;
    end
  end

  assign beat_active = pt_valid && pt_beat && pt_hit;

  // An open header without its slot is lost at the first byte we reach.
  assign lost_now = beat_active && in_lost_pending && pt_processed_beat;
  assign parse_sync = in_sync && !lost_now;

  // out of sync, an equal marker gives the distance to the next header
  assign regain = beat_active && !parse_sync && pt_mark_done && pt_mark_equal;
  assign base = regain ? pt_mark_index : 4'd0;
  assign to_header = regain ? pt_mark_value : in_remaining;

  always_comb begin
    continuing = beat_active && parse_sync && in_open && !lost_now;
    start_first = beat_active && (parse_sync || regain) && !(parse_sync && in_open)
               && to_header < {21'd0, pt_count - base};
    first_start = base + to_header[3:0];
    ends = continuing && in_need[10:4] == 7'd0 && in_need[3:0] <= pt_count;
    end_lane = in_need[3:0];
    digest_bad = ends && in_header_digest && crc_to_end != RESIDUE;
    // The next header's window is formed without waiting for the digest
    // check. A bad digest only stops the new header from opening.
    start_after_end = ends && in_length < {21'd0, pt_count - end_lane};
    start_second = start_after_end && !digest_bad;
    second_start = end_lane + in_length[3:0];
    starting = start_first || start_second;
    window_start = start_first || start_after_end;
    start_lane = start_first ? first_start : second_start;
  end

  // CRC windows
  crc32c_64 u_crc_all (
    .crc_in  (in_crc),
    .data    (pt_data),
    .first   (4'd0),
    .last    (pt_count),
    .crc_out (crc_all)
  );

  crc32c_64 u_crc_to_end (
    .crc_in  (in_crc),
    .data    (pt_data),
    .first   (4'd0),
    .last    (end_lane),
    .crc_out (crc_to_end)
  );

  crc32c_tail u_crc_new (
    .data    (pt_data),
    .first   (start_lane),
    .last    (pt_count),
    .crc_out (crc_new)
  );

  // header bytes 0 to 19 found in this beat
  always_comb
    for (int index = 0; index < 20; index++) begin
      logic [4:0] position;
      position = '0;
      take[index] = 1'b0;
      field_byte[index] = 8'h00;
      if (continuing && in_header_bytes <= 11'(index)) begin
        position = 5'(index) - in_header_bytes[4:0];
        if (position < {1'b0, pt_count}) begin
          take[index] = 1'b1;
          field_byte[index] = pt_data[8 * position[2:0] +: 8];
        end
      end else if (window_start && index < 8) begin
        position = {1'b0, start_lane} + 5'(index);
        if (position < {1'b0, pt_count}) begin
          take[index] = 1'b1;
          field_byte[index] = pt_data[8 * position[2:0] +: 8];
        end
      end
    end

  // fields after the beat
  always_comb begin
    beat_opcode = take[0] ? field_byte[0][5:0] : in_opcode;
    beat_ahs = take[4] ? field_byte[4] : in_ahs;
    beat_dsl = in_dsl;
    if (take[5])
      beat_dsl[23:16] = field_byte[5];
    if (take[6])
      beat_dsl[15:8] = field_byte[6];
    if (take[7])
      beat_dsl[7:0] = field_byte[7];
    beat_lun = in_lun;
    if (take[8])
      beat_lun[15:8] = field_byte[8];
    if (take[9])
      beat_lun[7:0] = field_byte[9];
    beat_lun_bad = in_lun_bad && !starting;
    for (int index = 10; index < 16; index++)
      if (take[index] && field_byte[index] != 8'h00)
        beat_lun_bad = 1'b1;
    beat_itt = in_itt;
    for (int index = 16; index < 20; index++)
      if (take[index])
        beat_itt[8 * (19 - index) +: 8] = field_byte[index];
  end

  assign new_length = 11'd48 + {1'b0, beat_ahs, 2'b00} + (in_header_digest ? 11'd4 : 11'd0);

  // parse state after the beat
  always_comb begin
    beat_sync = parse_sync || regain;
    beat_open = in_open && parse_sync;
    beat_lost_pending = in_lost_pending && !lost_now;
    remaining_code = KEEP;
    // CRC chosen without the digest check, which comes late
    if (window_start)
      beat_crc = crc_new;
    else if (ends)
      beat_crc = crc_to_end;
    else if (continuing)
      beat_crc = crc_all;
    else
      beat_crc = in_crc;
    beat_header_bytes = in_header_bytes;
    beat_need = in_need;
    beat_length = take[7] ? data_length(beat_dsl, in_data_digest) : in_length;
    beat_offset = in_offset;
    if (lost_now && !regain) begin
      beat_open = 1'b0;
      beat_header_bytes = '0;
    end
    if (beat_active && (parse_sync || regain)) begin
      if (starting) begin
        beat_open = 1'b1;
        beat_header_bytes = {7'd0, pt_count - start_lane};
        beat_need = take[4] ? new_length - {7'd0, pt_count - start_lane} : 11'h7FF;
        beat_offset = pt_beat_seq + {29'd0, pt_lane[start_lane[2:0]]};
        remaining_code = ZERO;
      end else if (continuing && !ends) begin
        beat_header_bytes = in_header_bytes + {7'd0, pt_count};
        if (take[4])
          beat_need = new_length - in_header_bytes - {7'd0, pt_count};
        else if (in_need != 11'h7FF)
          beat_need = in_need - {7'd0, pt_count};
      end else if (ends) begin
        beat_open = 1'b0;
        beat_header_bytes = '0;
        remaining_code = DATA;
        if (digest_bad)
          beat_sync = 1'b0;
      end else if (!in_open || regain) begin
        remaining_code = FREE;
      end
    end
  end

  // Remaining bytes after the beat, also less a jump's stretch and compared
  // with it, for every case at once so that the late case select comes last.
  always_comb begin
    remaining_case[KEEP] = pt_beat ? in_remaining : remaining;
    remaining_case[ZERO] = '0;
    remaining_case[DATA] = in_length - {21'd0, pt_count - end_lane};
    remaining_case[FREE] = to_header - {21'd0, pt_count - base};
    for (int index = 0; index < 4; index++) begin
      remaining_less[index] = remaining_case[index] - {3'd0, pt_stretch};
      remaining_short[index] = remaining_case[index] < {3'd0, pt_stretch};
    end
    end_code = pt_beat ? remaining_code : KEEP;
  end

  assign beat_remaining = remaining_case[remaining_code];

  // checks, in the order digest, opcode, LUN format, LUN masked
  always_comb begin
    case (in_opcode)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h10: opcode_ok = 1'b1;
      default: opcode_ok = 1'b0;
    endcase
    lun_checked = in_opcode == 6'h01 || in_opcode == 6'h02 || in_opcode == 6'h05;
    lun_method_high = in_lun[15];
    // methods 00 and 01 both leave a LUN below 64 in byte 9 only
    lun_number = in_lun[5:0];
    lun_format_bad = in_lun_bad || lun_method_high || in_lun[13:8] != 6'd0 || in_lun[7:6] != 2'b00;
    if (digest_bad)
      header_reason = REASON_DIGEST;
    else if (!opcode_ok)
      header_reason = REASON_OPCODE;
    else if (lun_checked && lun_format_bad)
      header_reason = REASON_FORMAT;
    else if (lun_checked && !in_row[lun_number])
      header_reason = REASON_MASKED;
    else
      header_reason = REASON_PASS;
  end

  always_comb begin
    beat_verdict = ends || lost_now;
    if (ends)
      beat_verdict_data = verdict(pt_session, in_offset, in_opcode, in_lun,
                                  in_itt, in_dsl, header_reason);
    else
      beat_verdict_data = verdict(pt_session, pt_seq,
                                  6'd0, 16'd0, 32'd0, 24'd0, REASON_LOST);
  end

  // segment end: range jump, framing
  always_comb begin
    end_sync = pt_beat ? beat_sync : sync;
    end_open = pt_beat ? beat_open : open;
    end_remaining = remaining_case[end_code];
    jump_lost = pt_end && pt_hit && pt_processed && pt_jump && end_sync
             && (end_open || remaining_short[end_code] || pt_two_markers);
    end_lost = jump_lost;
    end_lost_offset = pt_stretch_seq;
    final_verdict = pt_end && (pt_framing || !pt_hit);
    final_reason = pt_framing ? REASON_FRAMING : REASON_NO_CONNECTION;
    last_sync = end_sync && !end_lost && !pt_framing;
    last_open = end_open && last_sync;
    last_remaining = end_remaining;
    if (pt_end && pt_hit && pt_processed && pt_jump && !end_lost)
      last_remaining = remaining_less[end_code];
  end

  // verdicts in order, two at most in one cycle
  always_comb begin
    logic [123:0] lost_data;
    logic [123:0] final_data;
    lost_data = verdict(pt_session, end_lost_offset, 6'd0, 16'd0, 32'd0, 24'd0, REASON_LOST);
    final_data = verdict(pt_hit ? pt_session : 9'd0, pt_seq,
                         6'd0, 16'd0, 32'd0, 24'd0, final_reason);
    verdict_valid = '0;
    verdict_data[0] = beat_verdict_data;
    verdict_data[1] = lost_data;
    if (beat_verdict) begin
      verdict_valid[0] = 1'b1;
      if (end_lost)
        verdict_valid[1] = 1'b1;
      else if (final_verdict) begin
        verdict_valid[1] = 1'b1;
        verdict_data[1] = final_data;
      end
    end else if (end_lost) begin
      verdict_valid[0] = 1'b1;
      verdict_data[0] = lost_data;
      if (final_verdict) begin
        verdict_valid[1] = 1'b1;
        verdict_data[1] = final_data;
      end
    end else if (final_verdict) begin
      verdict_valid[0] = 1'b1;
      verdict_data[0] = final_data;
    end
  end

  // write-back and slot, dropped when a table write to the session got in
  assign cancel_now = (pt_first ? 1'b0 : seg_cancel) || landing_here;
  assign keep_slot = pt_beat ? in_slot_valid : slot_valid;

  always_comb begin
    writeback_valid = pt_valid && pt_end && pt_hit && !cancel_now;
    writeback_session = pt_session;
    writeback_data[31:0] = final_expected;
    if (last_open)
      writeback_data[63:32] = pt_beat ? beat_crc : crc;
    else if (last_sync)
      writeback_data[63:32] = {7'd0, last_remaining};
    else
      writeback_data[63:32] = final_mark_copy;
    writeback_data[95:64] = final_next_marker;
    writeback_data[111:96] = final_interval;
    if (last_open)
      writeback_data[122:112] = pt_beat ? beat_header_bytes : header_bytes;
    else if (last_sync)
      writeback_data[122:112] = '0;
    else
      writeback_data[122:112] = {9'd0, final_mark_whole, final_mark_equal};
    writeback_data[127:123] = {1'b0, final_lattice, last_open, last_sync, 1'b0};
  end

  always_comb begin
    logic [10:0] save_offset;
    save_offset = pt_beat ? beat_offset[10:0] : offset[10:0];
    save_valid = writeback_valid && last_open && pt_processed;
    free_valid = writeback_valid && keep_slot && !last_open;
    op_session = writeback_session;
    op_slot_valid = keep_slot;
    op_slot = pt_beat ? in_slot : slot;
    op_word = pt_beat ? {1'b0, beat_lun_bad, beat_opcode, beat_dsl, beat_itt}
                      : {1'b0, lun_bad, opcode, dsl, itt};
    op_lun = pt_beat ? beat_lun : lun;
    op_ahs = pt_beat ? beat_ahs : ahs;
    op_span = pt_end_expected[10:0] - save_offset[10:0];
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
      length <= load_data_length;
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
        length <= beat_length;
        offset <= beat_offset;
        slot <= in_slot;
        opcode <= beat_opcode;
        ahs <= beat_ahs;
        dsl <= beat_dsl;
        lun <= beat_lun;
        lun_bad <= beat_lun_bad;
        itt <= beat_itt;
        remaining <= beat_remaining;
      end
      if (pt_end) begin
        remaining <= last_remaining;
        if (save_valid)
          slot <= save_slot;
      end
    end

endmodule
