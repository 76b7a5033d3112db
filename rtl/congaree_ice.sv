// Congaree-ICE top level
module congaree_ice #(
  parameter int OOO_RANGES = 2
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         test_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [63:0]  seg_data,
  input  logic         seg_last,
  input  logic [31:0]  seg_src_ip,
  input  logic [31:0]  seg_dst_ip,
  input  logic [15:0]  seg_src_port,
  input  logic [15:0]  seg_dst_port,
  input  logic [31:0]  seg_seq,
  input  logic [15:0]  seg_len,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [8:0]   vrd_session,
  output logic [31:0]  vrd_offset,
  output logic [5:0]   vrd_opcode,
  output logic [15:0]  vrd_lun,
  output logic [31:0]  vrd_itt,
  output logic [23:0]  vrd_length,
  output logic         vrd_drop,
  output logic [3:0]   vrd_reason,

  input  logic [127:0] pt_in_data,
  input  logic [15:0]  pt_in_check,
  input  logic         pt_in_valid,
  input  logic         pt_in_last,
  output logic [127:0] pt_out_data,
  output logic [15:0]  pt_out_check,
  output logic         pt_out_valid,
  output logic         pt_out_last,

  input  logic         ahb_hsel,
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // clocks and resets
  logic core_clk_int;
  logic fabric_clk_int;
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;

  // ingress to the lookup, delay line and queue
  logic        lookup;
  logic [8:0]  lookup_bucket;
  logic        in_valid;
  logic        in_first;
  logic        in_end;
  logic        in_framing;
  logic [3:0]  in_bytes;
  logic [63:0] in_data;
  logic [1:0]  beat_weight;
  logic [4:0]  pending_verdicts;
  logic        verdict_room;

  // A1 lookup results
  logic         a1_valid;
  logic [31:0]  a1_src_ip;
  logic [31:0]  a1_dst_ip;
  logic [15:0]  a1_src_port;
  logic [15:0]  a1_dst_port;
  logic [31:0]  a1_seq;
  logic [15:0]  a1_len;
  logic [127:0] a1_way0;
  logic [127:0] a1_way1;

  // tracker stage
  logic        tb_valid;
  logic        tb_first;
  logic        tb_end;
  logic        tb_framing;
  logic [63:0] tb_data;
  logic [3:0]  tb_bytes;

  // verdicts
  logic        vq_push;
  logic [8:0]  vq_session;
  logic [31:0] vq_offset;
  logic [5:0]  vq_opcode;
  logic [15:0] vq_lun;
  logic [31:0] vq_itt;
  logic [23:0] vq_length;
  logic        vq_drop;
  logic [3:0]  vq_reason;
  logic        vq_second_push;
  logic [123:0] vq_second_word;
  logic [3:0]  vq_level;

  // table bus
  logic         tbl_req;
  logic         tbl_write;
  logic [1:0]   tbl_table;
  logic [10:0]  tbl_index;
  logic [1:0]   tbl_word;
  logic [127:0] tbl_wdata;
  logic         front_tbl_done;
  logic [31:0]  front_tbl_rdata;
  logic         track_tbl_done;
  logic [31:0]  track_tbl_rdata;

  // AHB crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [1:0]  xfer_kind;
  logic [1:0]  xfer_table;
  logic [10:0] xfer_index;
  logic [1:0]  xfer_word;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        core_in_reset;

  // registers
  logic        reg_access;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [1:0]  reg_wdata;
  logic [31:0] reg_rdata;
  logic        ctl_enable;

  // events and status
  logic        ev_segment;
  logic        ev_beat;
  logic        ev_verdict;
  logic [3:0]  ev_reason;
  logic        ev_ignored;
  logic        ev_ooo;
  logic [6:0]  open_slots;

  // memory BIST
  logic        mbist_active;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [1:0]  bist_data;
  logic [1:0]  bist_mask;
  logic        bist_compare;
  logic [1:0]  bist_expect;
  logic        bist_clear;
  logic [3:0]  conn_bist_fail;
  logic [7:0]  track_bist_fail;
  logic [11:0] mbist_fail_bits;

  // The chains are stitched in layout.
  assign scan_out = 16'd0;

  // clocks and resets
  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk_int)
  );

  clock_mux u_fabric_clock_mux (
    .clk0    (fabric_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (fabric_clk_int)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk_int),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk_int),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_sync)
  );

  // segment ingress and connection lookup
  ingress u_ingress (
    .clk           (core_clk_int),
    .rst_n         (core_rst_n_sync),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .seg_last      (seg_last),
    .seg_src_ip    (seg_src_ip),
    .seg_dst_ip    (seg_dst_ip),
    .seg_src_port  (seg_src_port),
    .seg_dst_port  (seg_dst_port),
    .seg_seq       (seg_seq),
    .seg_len       (seg_len),
    .ctl_enable    (ctl_enable),
    .mbist_active  (mbist_active),
    .beat_weight   (beat_weight),
    .verdict_room  (verdict_room),
    .lookup        (lookup),
    .lookup_bucket (lookup_bucket),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_end        (in_end),
    .in_framing    (in_framing),
    .in_bytes      (in_bytes),
    .in_data       (in_data),
    .desc_src_ip   (a1_src_ip),
    .desc_dst_ip   (a1_dst_ip),
    .desc_src_port (a1_src_port),
    .desc_dst_port (a1_dst_port),
    .desc_seq      (a1_seq),
    .desc_len      (a1_len),
    .ev_segment    (ev_segment),
    .ev_beat       (ev_beat)
  );

  conn_table u_conn_table (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n_sync),
    .test_mode       (test_mode),
    .lookup          (lookup),
    .lookup_bucket   (lookup_bucket),
    .a1_valid        (a1_valid),
    .a1_way0         (a1_way0),
    .a1_way1         (a1_way1),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .front_tbl_done  (front_tbl_done),
    .front_tbl_rdata (front_tbl_rdata),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_mask       (bist_mask),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (conn_bist_fail)
  );

  // The tracker forms its verdicts a cycle after the tracker stage.
  beat_delay #(
    .VERDICT_LAG (1)
  ) u_beat_delay (
    .clk              (core_clk_int),
    .rst_n            (core_rst_n_sync),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_end           (in_end),
    .in_framing       (in_framing),
    .in_bytes         (in_bytes),
    .in_data          (in_data),
    .tb_valid         (tb_valid),
    .tb_first         (tb_first),
    .tb_end           (tb_end),
    .tb_framing       (tb_framing),
    .tb_data          (tb_data),
    .tb_bytes         (tb_bytes),
    .pending_verdicts (pending_verdicts),
    .forming_verdicts ()
  );

  // tracking core
  track_core #(
    .OOO_RANGES (OOO_RANGES)
  ) u_track_core (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n_sync),
    .test_mode       (test_mode),
    .a1_valid        (a1_valid),
    .a1_src_ip       (a1_src_ip),
    .a1_dst_ip       (a1_dst_ip),
    .a1_src_port     (a1_src_port),
    .a1_dst_port     (a1_dst_port),
    .a1_seq          (a1_seq),
    .a1_len          (a1_len),
    .a1_way0         (a1_way0),
    .a1_way1         (a1_way1),
    .tb_valid        (tb_valid),
    .tb_first        (tb_first),
    .tb_end          (tb_end),
    .tb_framing      (tb_framing),
    .tb_data         (tb_data),
    .tb_bytes        (tb_bytes),
    .vq_push         (vq_push),
    .vq_session      (vq_session),
    .vq_offset       (vq_offset),
    .vq_opcode       (vq_opcode),
    .vq_lun          (vq_lun),
    .vq_itt          (vq_itt),
    .vq_length       (vq_length),
    .vq_drop         (vq_drop),
    .vq_reason       (vq_reason),
    .vq_second_push  (vq_second_push),
    .vq_second_word  (vq_second_word),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .track_tbl_done  (track_tbl_done),
    .track_tbl_rdata (track_tbl_rdata),
    .open_slots      (open_slots),
    .ev_ignored      (ev_ignored),
    .ev_ooo          (ev_ooo),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_mask       (bist_mask),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .track_bist_fail (track_bist_fail)
  );

  // verdicts east
  verdict_queue u_verdict_queue (
    .clk              (core_clk_int),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .vq_push          (vq_push),
    .vq_session       (vq_session),
    .vq_offset        (vq_offset),
    .vq_opcode        (vq_opcode),
    .vq_lun           (vq_lun),
    .vq_itt           (vq_itt),
    .vq_length        (vq_length),
    .vq_drop          (vq_drop),
    .vq_reason        (vq_reason),
    .vq_second_push   (vq_second_push),
    .vq_second_word   (vq_second_word),
    .vrd_valid        (vrd_valid),
    .vrd_ready        (vrd_ready),
    .vrd_session      (vrd_session),
    .vrd_offset       (vrd_offset),
    .vrd_opcode       (vrd_opcode),
    .vrd_lun          (vrd_lun),
    .vrd_itt          (vrd_itt),
    .vrd_length       (vrd_length),
    .vrd_drop         (vrd_drop),
    .vrd_reason       (vrd_reason),
    .pending_verdicts (pending_verdicts),
    .beat_weight      (beat_weight),
    .verdict_room     (verdict_room),
    .vq_level         (vq_level),
    .ev_verdict       (ev_verdict),
    .ev_reason        (ev_reason)
  );

  pass_through u_pass_through (
    .clk          (core_clk_int),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_check  (pt_in_check),
    .pt_in_valid  (pt_in_valid),
    .pt_in_last   (pt_in_last),
    .pt_out_data  (pt_out_data),
    .pt_out_check (pt_out_check),
    .pt_out_valid (pt_out_valid),
    .pt_out_last  (pt_out_last)
  );

  // AHB slave and crossing
  ahb_slave u_ahb_slave (
    .clk           (fabric_clk_int),
    .rst_n         (fabric_rst_n_sync),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_kind     (xfer_kind),
    .xfer_table    (xfer_table),
    .xfer_index    (xfer_index),
    .xfer_word     (xfer_word),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .core_in_reset (core_in_reset)
  );

  ahb_crossing u_ahb_crossing (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n_sync),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_kind       (xfer_kind),
    .xfer_table      (xfer_table),
    .xfer_index      (xfer_index),
    .xfer_word       (xfer_word),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .core_in_reset   (core_in_reset),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .front_tbl_done  (front_tbl_done),
    .front_tbl_rdata (front_tbl_rdata),
    .track_tbl_done  (track_tbl_done),
    .track_tbl_rdata (track_tbl_rdata)
  );

  // registers and counters
  regs u_regs (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n_sync),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .ctl_enable      (ctl_enable),
    .ev_segment      (ev_segment),
    .ev_beat         (ev_beat),
    .ev_verdict      (ev_verdict),
    .ev_reason       (ev_reason),
    .ev_ignored      (ev_ignored),
    .ev_ooo          (ev_ooo),
    .vq_level        (vq_level),
    .open_slots      (open_slots),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_bits (mbist_fail_bits)
  );

  // memory BIST, fail bits in STATUS order with conn_w0_lo at bit 0
  assign mbist_fail_bits = {track_bist_fail, conn_bist_fail};

  mbist u_mbist (
    .clk             (core_clk_int),
    .rst_n           (core_rst_n_sync),
    .mbist_en        (mbist_en),
    .mbist_fail_bits (mbist_fail_bits),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_mask       (bist_mask),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear)
  );

endmodule
