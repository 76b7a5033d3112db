// Tracking core: the way compare, the session, range, straddle and LUN
// stores, and the tracker stage in two halves. Beat k of a segment is in the
// PDU boundary tracker in the cycle after A3+k and in the header assembler
// in the cycle after A4+k, and its verdict is pushed at A5+k. The core also
// serves the table bus for the session, range and LUN tables.
module track_core #(
  parameter int OOO_RANGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // lookup results, registered at A1
  input  logic         a1_valid,
  input  logic [31:0]  a1_src_ip,
  input  logic [31:0]  a1_dst_ip,
  input  logic [15:0]  a1_src_port,
  input  logic [15:0]  a1_dst_port,
  input  logic [31:0]  a1_seq,
  input  logic [15:0]  a1_len,
  input  logic [127:0] a1_way0,
  input  logic [127:0] a1_way1,

  // beats at the tracker stage, beat k at A3+k
  input  logic         tb_valid,
  input  logic         tb_first,
  input  logic         tb_end,
  input  logic         tb_framing,
  input  logic [63:0]  tb_data,
  input  logic [3:0]   tb_bytes,

  // verdicts to the queue
  output logic         vq_push,
  output logic [8:0]   vq_session,
  output logic [31:0]  vq_offset,
  output logic [5:0]   vq_opcode,
  output logic [15:0]  vq_lun,
  output logic [31:0]  vq_itt,
  output logic [23:0]  vq_length,
  output logic         vq_drop,
  output logic [3:0]   vq_reason,
  output logic         vq_second_push,
  output logic [123:0] vq_second_word,

  // table bus for the session, range and LUN tables
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]  tbl_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   tbl_word,
  input  logic [127:0] tbl_wdata,
  output logic         track_tbl_done,
  output logic [31:0]  track_tbl_rdata,

  // status and events
  output logic [6:0]   open_slots,
  output logic         ev_ignored,
  output logic         ev_ooo,

  // BIST bus; fail bits in the order sess_0..3, ooo_0, ooo_1, strad, lun
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [1:0]   bist_data,
  input  logic [1:0]   bist_mask,
  input  logic         bist_compare,
  input  logic [1:0]   bist_expect,
  input  logic         bist_clear,
  output logic [7:0]   track_bist_fail
);

  // lookup record
  logic         lookup_hit0;
  logic         lookup_hit;
  logic [8:0]   lookup_session0;
  logic [8:0]   lookup_session1;
  logic [8:0]   lookup_session;
  logic [7:0]   lookup_initiator;
  logic         lookup_header_digest;
  logic         lookup_data_digest;
  logic         lookup_markers;
  logic         second_hit;
  logic [8:0]   second_session;
  logic [31:0]  second_seq;
  logic [15:0]  second_len;
  logic [2:0]   second_flags;
  logic         third_hit;
  logic [8:0]   third_session;
  logic [31:0]  third_seq;
  logic [15:0]  third_len;
  logic [31:3]  third_seq_up;
  logic [31:5]  third_seq_up_count;
  logic [31:0]  third_back;
  logic [19:0]  third_negated;
  logic [19:0]  third_ahead;
  logic [23:0]  third_window;
  logic [23:0]  third_gap;
  logic [2:0]   third_flags;

  // stores
  logic [127:0]                 stored_state;
  logic                         stored_from_table;
  logic [2:0]                   stored_pick;
  logic [2:0][31:0]             stored_expected;
  logic [2:0][19:0]             stored_marker;
  logic [OOO_RANGES-1:0][63:0]  stored_ranges;
  logic                         slot_valid;
  logic [5:0]                   slot;
  logic [63:0]                  slot_word;
  logic [15:0]                  slot_lun;
  logic [7:0]                   slot_ahs;
  logic [10:0]                  slot_span;
  logic                         slot_stale;
  logic                         evict_loaded;
  logic [5:0]                   save_slot;
  logic [63:0]                  lun_row;
  logic                         landing_from_table;
  logic [8:0]                   landing_session;
  logic                         next_landing_from_table;
  logic [8:0]                   next_landing_session;
  logic [2:0]                   range_fail;

  // tracker halves
  logic                         range_write_valid;
  logic [8:0]                   range_write_session;
  logic [OOO_RANGES-1:0][63:0]  range_write_ranges;
  logic                         pt_valid;
  logic                         pt_beat;
  logic                         pt_first;
  logic                         pt_end;
  logic                         pt_framing;
  logic                         pt_hit;
  logic                         pt_carry;
  logic [8:0]                   pt_session;
  logic [31:0]                  pt_seq;
  logic                         pt_header_digest;
  logic                         pt_data_digest;
  logic [63:0]                  pt_data;
  logic [3:0]                   pt_count;
  logic [3:0]                   pt_gap;
  logic [3:0]                   pt_gap_n;
  logic [8:1]                   pt_fill;
  logic [7:0][2:0]              pt_lane;
  logic [31:0]                  pt_beat_seq;
  logic [31:3]                  pt_beat_seq_up;
  logic                         pt_processed_beat;
  logic                         pt_mark_done;
  logic                         pt_mark_equal;
  logic [24:0]                  pt_mark_value;
  logic                         pt_mark_small;
  logic [3:0]                   pt_mark_index;
  logic                         pt_processed;
  logic                         pt_jump;
  logic [21:0]                  pt_stretch;
  logic                         pt_two_markers;
  logic [31:0]                  pt_stretch_seq;
  logic [10:0]                  pt_end_expected;
  logic                         load_valid;
  logic                         load_sync;
  logic                         load_open;
  logic [24:0]                  load_remaining;
  logic [31:0]                  load_crc;
  logic [10:0]                  load_header_bytes;
  logic [10:0]                  load_need;
  logic [24:0]                  load_data_length;
  logic [31:0]                  load_offset;
  logic                         load_slot_valid;
  logic [5:0]                   load_slot;
  logic [5:0]                   load_opcode;
  logic [7:0]                   load_ahs;
  logic [23:0]                  load_dsl;
  logic [15:0]                  load_lun;
  logic                         load_lun_bad;
  logic [31:0]                  load_itt;
  logic [31:0]                  final_expected;
  logic [31:0]                  final_next_marker;
  logic [15:0]                  final_interval;
  logic                         final_lattice;
  logic [31:0]                  final_mark_copy;
  logic                         final_mark_equal;
  logic                         final_mark_whole;
  logic [1:0]                   verdict_valid;
  logic [1:0][123:0]            verdict_data;
  logic                         writeback_valid;
  logic [8:0]                   writeback_session;
  logic [127:0]                 writeback_data;
  logic                         writeback_open;
  logic                         writeback_sync;
  logic [31:0]                  writeback_crc;
  logic [10:0]                  writeback_bytes;
  logic [24:0]                  writeback_remaining;
  logic                         save_valid;
  logic                         free_valid;
  logic [8:0]                   op_session;
  logic                         op_slot_valid;
  logic [5:0]                   op_slot;
  logic                         op_fresh;
  logic [63:0]                  op_word;
  logic [15:0]                  op_lun;
  logic [7:0]                   op_ahs;
  logic [10:0]                  op_span;
  logic [123:0]                 queue_data;

  // table bus
  logic         request_valid;
  logic         request_write;
  logic [1:0]   request_table;
  logic [8:0]   request_index;
  logic [1:0]   request_word;
  logic [127:0] request_wdata;
  logic         session_grant;
  logic         lun_grant;
  logic [127:0] session_rdata;
  logic         granted;
  logic [1:0]   return_delay;
  logic         return_read;

  // way compare and lookup, addresses for the A2 edge
  way_compare u_way_compare (
    .src_ip        (a1_src_ip),
    .dst_ip        (a1_dst_ip),
    .src_port      (a1_src_port),
    .dst_port      (a1_dst_port),
    .way0          (a1_way0),
    .way1          (a1_way1),
    .hit0          (lookup_hit0),
    .hit           (lookup_hit),
    .session0      (lookup_session0),
    .session1      (lookup_session1),
    .session       (lookup_session),
    .initiator     (lookup_initiator),
    .header_digest (lookup_header_digest),
    .data_digest   (lookup_data_digest),
    .markers       (lookup_markers)
  );

  // The tracker counts the bytes of the beats, which also gives the shorter
  // length of a framing error, and seg_len serves only the marker count.
  // The start's negated forms are registered beside it, so the tracker adds
  // them to the stored state without a subtract of its own.
  always_ff @(posedge clk) begin
    second_hit <= lookup_hit;
    second_session <= lookup_session;
    second_seq <= a1_seq;
    second_len <= a1_len;
    second_flags <= {lookup_markers, lookup_data_digest, lookup_header_digest};
    third_hit <= second_hit;
    third_session <= second_session;
    third_seq <= second_seq;
    third_len <= second_len;
    third_seq_up <= second_seq[31:3] + 29'd1;
    third_seq_up_count <= second_seq[31:5] + 27'd1;
    third_back <= 32'd0 - second_seq - 32'd8;
    third_negated <= 20'd0 - second_seq[19:0];
    third_ahead <= 20'd8 - second_seq[19:0];
    third_window <= 24'h0FFFF8 - second_seq[23:0];
    third_gap <= 24'd0 - {second_seq[22:0], 1'b0} - 24'd8;
    third_flags <= second_flags;
  end

  session_store u_session_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .lookup_read         (a1_valid),
    .lookup_session      (lookup_session),
    .lookup_hit0         (lookup_hit0),
    .lookup_session0     (lookup_session0),
    .lookup_session1     (lookup_session1),
    .lookup_state        (stored_state),
    .lookup_from_table   (stored_from_table),
    .lookup_pick         (stored_pick),
    .lookup_expected     (stored_expected),
    .lookup_marker       (stored_marker),
    .writeback_valid     (writeback_valid),
    .writeback_session   (writeback_session),
    .writeback_data      (writeback_data),
    .writeback_open      (writeback_open),
    .writeback_sync      (writeback_sync),
    .writeback_crc       (writeback_crc),
    .writeback_bytes     (writeback_bytes),
    .writeback_remaining (writeback_remaining),
    .table_request       (request_valid && request_table == 2'd1),
    .table_write         (request_write),
    .table_session       (request_index[8:0]),
    .table_wdata         (request_wdata),
    .table_grant         (session_grant),
    .table_rdata         (session_rdata),
    .landing_from_table  (landing_from_table),
    .landing_session     (landing_session),
    .next_landing_from_table (next_landing_from_table),
    .next_landing_session (next_landing_session),
    .bist_enable         (bist_enable),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_mask           (bist_mask),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .bist_clear          (bist_clear),
    .bist_fail           (track_bist_fail[3:0])
  );

  range_store #(
    .OOO_RANGES (OOO_RANGES)
  ) u_range_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .lookup_read    (a1_valid),
    .lookup_session (lookup_session),
    .lookup_hit0    (lookup_hit0),
    .lookup_session0 (lookup_session0),
    .lookup_session1 (lookup_session1),
    .lookup_ranges  (stored_ranges),
    .write_valid    (range_write_valid),
    .write_session  (range_write_session),
    .write_ranges   (range_write_ranges),
    .clear_valid    (landing_from_table),
    .clear_session  (landing_session),
    .table_request  (1'b0),
    .table_write    (1'b0),
    .table_range    (2'd0),
    .table_session  (9'd0),
    .table_wdata    (64'd0),
    .table_grant    (),
    .table_rdata    (),
    .bist_enable    (bist_enable),
    .bist_access    (bist_access),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (range_fail)
  );

  // a third range macro has no bit of its own and shares the ooo_1 bit
  assign track_bist_fail[4] = range_fail[0];
  assign track_bist_fail[5] = range_fail[1] || range_fail[2];

  straddle_store u_straddle_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lookup_read     (a1_valid),
    .lookup_hit0     (lookup_hit0),
    .lookup_session0 (lookup_session0),
    .lookup_session1 (lookup_session1),
    .lookup_session  (lookup_session),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .slot_word       (slot_word),
    .slot_lun        (slot_lun),
    .slot_ahs        (slot_ahs),
    .slot_span       (slot_span),
    .slot_stale      (slot_stale),
    .evict_loaded    (evict_loaded),
    .save_valid      (save_valid),
    .free_valid      (free_valid),
    .op_session      (op_session),
    .op_slot_valid   (op_slot_valid),
    .op_slot         (op_slot),
    .op_fresh        (op_fresh),
    .op_word         (op_word),
    .op_lun          (op_lun),
    .op_ahs          (op_ahs),
    .op_span         (op_span),
    .clear_valid     (landing_from_table),
    .clear_session   (landing_session),
    .save_slot       (save_slot),
    .open_slots      (open_slots),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_mask       (bist_mask),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (track_bist_fail[6])
  );

  // A slot change of the loaded session on A3 could only come from a segment
  // it follows, and then the tracker carries the slot instead of loading it.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(load_valid && slot_stale));

  lun_store u_lun_store (
    .clk              (clk),
    .test_mode        (test_mode),
    .lookup_read      (a1_valid),
    .lookup_initiator (lookup_initiator),
    .read_data        (lun_row),
    .table_request    (request_valid && request_table == 2'd3),
    .table_write      (request_write),
    .table_initiator  (request_index[7:0]),
    .table_wdata      (request_wdata[63:0]),
    .table_grant      (lun_grant),
    .bist_enable      (bist_enable),
    .bist_access      (bist_access),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_mask        (bist_mask),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (track_bist_fail[7])
  );

  // tracker stage
  pdu_tracker #(
    .OOO_RANGES (OOO_RANGES)
  ) u_pdu_tracker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tb_valid             (tb_valid),
    .tb_first             (tb_first),
    .tb_end               (tb_end),
    .tb_framing           (tb_framing),
    .tb_data              (tb_data),
    .tb_bytes             (tb_bytes),
    .lookup_hit           (third_hit),
    .lookup_session       (third_session),
    .lookup_seq           (third_seq),
    .lookup_length        (third_len),
    .lookup_seq_up        (third_seq_up),
    .lookup_seq_up_count  (third_seq_up_count),
    .lookup_back          (third_back),
    .lookup_negated       (third_negated),
    .lookup_ahead         (third_ahead),
    .lookup_window        (third_window),
    .lookup_gap           (third_gap),
    .lookup_header_digest (third_flags[0]),
    .lookup_data_digest   (third_flags[1]),
    .lookup_markers       (third_flags[2]),
    .stored_state         (stored_state),
    .stored_from_table    (stored_from_table),
    .stored_pick          (stored_pick),
    .stored_expected      (stored_expected),
    .stored_marker        (stored_marker),
    .stored_ranges        (stored_ranges),
    .stored_slot_valid    (slot_valid),
    .stored_slot          (slot),
    .stored_word          (slot_word),
    .stored_lun           (slot_lun),
    .stored_ahs           (slot_ahs),
    .stored_span          (slot_span),
    .landing_from_table   (landing_from_table),
    .landing_session      (landing_session),
    .next_landing_from_table (next_landing_from_table),
    .next_landing_session (next_landing_session),
    .next_session         (second_session),
    .range_write_valid    (range_write_valid),
    .range_write_session  (range_write_session),
    .range_write_ranges   (range_write_ranges),
    .ev_ignored           (ev_ignored),
    .ev_ooo               (ev_ooo),
    .pt_valid             (pt_valid),
    .pt_beat              (pt_beat),
    .pt_first             (pt_first),
    .pt_end               (pt_end),
    .pt_framing           (pt_framing),
    .pt_hit               (pt_hit),
    .pt_carry             (pt_carry),
    .pt_session           (pt_session),
    .pt_seq               (pt_seq),
    .pt_header_digest     (pt_header_digest),
    .pt_data_digest       (pt_data_digest),
    .pt_data              (pt_data),
    .pt_count             (pt_count),
    .pt_gap               (pt_gap),
    .pt_gap_n             (pt_gap_n),
    .pt_fill              (pt_fill),
    .pt_lane              (pt_lane),
    .pt_beat_seq          (pt_beat_seq),
    .pt_beat_seq_up       (pt_beat_seq_up),
    .pt_processed_beat    (pt_processed_beat),
    .pt_mark_done         (pt_mark_done),
    .pt_mark_equal        (pt_mark_equal),
    .pt_mark_value        (pt_mark_value),
    .pt_mark_small        (pt_mark_small),
    .pt_mark_index        (pt_mark_index),
    .pt_processed         (pt_processed),
    .pt_jump              (pt_jump),
    .pt_stretch           (pt_stretch),
    .pt_two_markers       (pt_two_markers),
    .pt_stretch_seq       (pt_stretch_seq),
    .pt_end_expected      (pt_end_expected),
    .load_valid           (load_valid),
    .load_sync            (load_sync),
    .load_open            (load_open),
    .load_remaining       (load_remaining),
    .load_crc             (load_crc),
    .load_header_bytes    (load_header_bytes),
    .load_need            (load_need),
    .load_data_length     (load_data_length),
    .load_offset          (load_offset),
    .load_slot_valid      (load_slot_valid),
    .load_slot            (load_slot),
    .load_opcode          (load_opcode),
    .load_ahs             (load_ahs),
    .load_dsl             (load_dsl),
    .load_lun             (load_lun),
    .load_lun_bad         (load_lun_bad),
    .load_itt             (load_itt),
    .final_expected       (final_expected),
    .final_next_marker    (final_next_marker),
    .final_interval       (final_interval),
    .final_lattice        (final_lattice),
    .final_mark_copy      (final_mark_copy),
    .final_mark_equal     (final_mark_equal),
    .final_mark_whole     (final_mark_whole)
  );

  header_assembler u_header_assembler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pt_valid            (pt_valid),
    .pt_beat             (pt_beat),
    .pt_first            (pt_first),
    .pt_end              (pt_end),
    .pt_framing          (pt_framing),
    .pt_hit              (pt_hit),
    .pt_carry            (pt_carry),
    .pt_session          (pt_session),
    .pt_seq              (pt_seq),
    .pt_header_digest    (pt_header_digest),
    .pt_data_digest      (pt_data_digest),
    .pt_data             (pt_data),
    .pt_count            (pt_count),
    .pt_gap              (pt_gap),
    .pt_gap_n            (pt_gap_n),
    .pt_fill             (pt_fill),
    .pt_lane             (pt_lane),
    .pt_beat_seq         (pt_beat_seq),
    .pt_beat_seq_up      (pt_beat_seq_up),
    .pt_processed_beat   (pt_processed_beat),
    .pt_mark_done        (pt_mark_done),
    .pt_mark_equal       (pt_mark_equal),
    .pt_mark_value       (pt_mark_value),
    .pt_mark_small       (pt_mark_small),
    .pt_mark_index       (pt_mark_index),
    .pt_processed        (pt_processed),
    .pt_jump             (pt_jump),
    .pt_stretch          (pt_stretch),
    .pt_two_markers      (pt_two_markers),
    .pt_stretch_seq      (pt_stretch_seq),
    .pt_end_expected     (pt_end_expected),
    .load_valid          (load_valid),
    .load_sync           (load_sync),
    .load_open           (load_open),
    .load_remaining      (load_remaining),
    .load_crc            (load_crc),
    .load_header_bytes   (load_header_bytes),
    .load_need           (load_need),
    .load_data_length    (load_data_length),
    .load_offset         (load_offset),
    .load_slot_valid     (load_slot_valid),
    .load_slot           (load_slot),
    .load_opcode         (load_opcode),
    .load_ahs            (load_ahs),
    .load_dsl            (load_dsl),
    .load_lun            (load_lun),
    .load_lun_bad        (load_lun_bad),
    .load_itt            (load_itt),
    .final_expected      (final_expected),
    .final_next_marker   (final_next_marker),
    .final_interval      (final_interval),
    .final_lattice       (final_lattice),
    .final_mark_copy     (final_mark_copy),
    .final_mark_equal    (final_mark_equal),
    .final_mark_whole    (final_mark_whole),
    .lun_row             (lun_row),
    .evict_loaded        (evict_loaded),
    .save_slot           (save_slot),
    .landing_from_table  (landing_from_table),
    .landing_session     (landing_session),
    .verdict_valid       (verdict_valid),
    .verdict_data        (verdict_data),
    .writeback_valid     (writeback_valid),
    .writeback_session   (writeback_session),
    .writeback_data      (writeback_data),
    .writeback_open      (writeback_open),
    .writeback_sync      (writeback_sync),
    .writeback_crc       (writeback_crc),
    .writeback_bytes     (writeback_bytes),
    .writeback_remaining (writeback_remaining),
    .save_valid          (save_valid),
    .free_valid          (free_valid),
    .op_session          (op_session),
    .op_slot_valid       (op_slot_valid),
    .op_slot             (op_slot),
    .op_fresh            (op_fresh),
    .op_word             (op_word),
    .op_lun              (op_lun),
    .op_ahs              (op_ahs),
    .op_span             (op_span)
  );

  verdict_buffer u_verdict_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (verdict_valid),
    .in_data   (verdict_data),
    .out_valid ({vq_second_push, vq_push}),
    .out_data  ({vq_second_word, queue_data})
  );

  assign {vq_session, vq_offset, vq_opcode, vq_lun, vq_itt, vq_length, vq_drop, vq_reason} = queue_data;

  // Table bus: one request at a time, taken in a cycle its macro is free.
  // Read data is in the store's read register two cycles after the grant.
  // The range table has no window on the bus, so a request for it ends at
  // once and reads 0. Taking it to the range macros would only tie the
  // grant to the tracker's range write-back in the same cycle.
  assign granted = session_grant || lun_grant || (request_valid && request_table == 2'd2);

  always_ff @(posedge clk)
    if (!rst_n) begin
      request_valid <= 1'b0;
      return_delay <= '0;
      return_read <= 1'b0;
    end else begin
      if (tbl_req && tbl_table != 2'd0)
        request_valid <= 1'b1;
      else if (granted)
        request_valid <= 1'b0;
      return_delay <= {return_delay[0], granted};
      if (granted)
        return_read <= !request_write;
    end

  always_ff @(posedge clk)
    if (tbl_req) begin
      request_write <= tbl_write;
      request_table <= tbl_table;
      request_index <= tbl_index[8:0];
      request_word <= tbl_word;
      request_wdata <= tbl_wdata;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      track_tbl_done <= 1'b0;
      track_tbl_rdata <= '0;
    end else begin
      track_tbl_done <= return_delay[1];
      track_tbl_rdata <= '0;
      if (return_delay[1] && return_read) begin
        case (request_table)
          2'd1: track_tbl_rdata <= session_rdata[32 * request_word +: 32];
          2'd2: track_tbl_rdata <= '0;
          default: track_tbl_rdata <= request_word[0] ? lun_row[63:32] : lun_row[31:0];
        endcase
      end
    end

endmodule
