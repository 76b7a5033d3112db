// Session state in four two-port 512x32 macros, word k in u_sess_k. Port A
// serves the lookup read at A2 and table reads in free cycles, port B the
// segment write-back and table writes. A write can land on or after the
// lookup's read edge, so every write landing up to the end of the tracker's
// first cycle is compared with the looked-up session and the newest wins.
module session_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // lookup: address in the cycle before A2, state in the cycle after A3
  input  logic         lookup_read,
  input  logic [8:0]   lookup_session,
  input  logic         lookup_hit0,
  input  logic [8:0]   lookup_session0,
  input  logic [8:0]   lookup_session1,
  output logic [127:0] lookup_state,
  output logic         lookup_from_table,
  output logic [2:0]   lookup_pick,
  output logic [2:0][31:0] lookup_expected,
  output logic [2:0][19:0] lookup_marker,

  // segment write-back, loaded into the port B registers
  input  logic         writeback_valid,
  input  logic [8:0]   writeback_session,
  input  logic [127:0] writeback_data,
  input  logic         writeback_open,
  input  logic         writeback_sync,
  input  logic [31:0]  writeback_crc,
  input  logic [10:0]  writeback_bytes,
  input  logic [24:0]  writeback_remaining,

  // table access
  input  logic         table_request,
  input  logic         table_write,
  input  logic [8:0]   table_session,
  input  logic [127:0] table_wdata,
  output logic         table_grant,
  output logic [127:0] table_rdata,

  // the write that lands on the coming edge, and a table write landing on the edge after
  output logic         landing_from_table,
  output logic [8:0]   landing_session,
  output logic         next_landing_from_table,
  output logic [8:0]   next_landing_session,

  // BIST
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [1:0]   bist_data,
  input  logic [1:0]   bist_mask,
  input  logic         bist_compare,
  input  logic [1:0]   bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  logic         write_valid;
  logic         write_from_table;
  logic [8:0]   write_session;
  logic [127:0] write_data;

  logic         read_enable;
  logic [8:0]   read_address;
  logic [127:0] read_data;

  logic         second_valid;
  logic [8:0]   second_session;
  logic         late_match;
  logic         late_match_next;
  logic         forward_hit0;
  logic [1:0]   forward_way;
  logic         forward_valid;
  logic         forward_valid_next;
  logic [7:0]   pick_write;
  logic [7:0]   pick_forward;
  logic [7:0]   pick_read;
  logic         forward_from_table;
  logic [127:0] forward_data;

  logic         queued_valid;
  logic [8:0]   queued_session;
  logic [127:0] queued_data;
  logic         queued_open;
  logic         queued_sync;
  logic [31:0]  queued_crc;
  logic [10:0]  queued_bytes;
  logic [24:0]  queued_remaining;
  logic [127:0] queued_state;
  logic         queued_go;

  logic         table_read_go;
  logic         table_write_go;

  // port A
  assign table_read_go = table_request && !table_write && !lookup_read;
  assign read_enable = lookup_read || table_read_go;
  assign read_address = lookup_read ? lookup_session : table_session;

  // Port B: the write-back waits one cycle in its own register and then
  // takes the port registers ahead of any table write. A table write to the
  // same session landing meanwhile is newer, so the write-back is dropped.
  always_ff @(posedge clk)
    if (!rst_n)
      queued_valid <= 1'b0;
    else
      queued_valid <= writeback_valid;

  always_ff @(posedge clk) begin
    queued_session <= writeback_session;
    queued_data <= writeback_data;
    queued_open <= writeback_open;
    queued_sync <= writeback_sync;
    queued_crc <= writeback_crc;
    queued_bytes <= writeback_bytes;
    queued_remaining <= writeback_remaining;
  end

  // parse fields from the open header, the remaining count or the marker search
  always_comb begin
    queued_state = queued_data;
    if (queued_open) begin
      queued_state[63:32] = queued_crc;
      queued_state[122:112] = queued_bytes;
    end else if (queued_sync) begin
      queued_state[63:32] = {7'd0, queued_remaining};
      queued_state[122:112] = '0;
    end
  end

  assign queued_go = queued_valid && !(write_valid && write_from_table && write_session == queued_session);
  assign table_write_go = table_request && table_write && !queued_valid;
  assign table_grant = table_read_go || table_write_go;

  always_ff @(posedge clk)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= queued_go || table_write_go;

  always_ff @(posedge clk) begin
    write_from_table <= !queued_valid;
    write_session <= queued_valid ? queued_session : table_session;
    write_data <= queued_valid ? queued_state : table_wdata;
  end

  assign landing_from_table = write_valid && write_from_table;
  assign landing_session = write_session;
  assign next_landing_from_table = table_write_go;
  assign next_landing_session = table_session;

  // macros, word k in u_sess_k
  sram_2p_512x32 u_sess_0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0]),
    .write_enable  (write_valid),
    .write_address (write_session),
    .write_data    (write_data[31:0]),
    .write_mask    (32'hFFFF_FFFF),
    .bist_enable   (bist_enable),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0])
  );

  sram_2p_512x32 u_sess_1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32]),
    .write_enable  (write_valid),
    .write_address (write_session),
    .write_data    (write_data[63:32]),
    .write_mask    (32'hFFFF_FFFF),
    .bist_enable   (bist_enable),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1])
  );

  sram_2p_512x32 u_sess_2 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[95:64]),
    .write_enable  (write_valid),
    .write_address (write_session),
    .write_data    (write_data[95:64]),
    .write_mask    (32'hFFFF_FFFF),
    .bist_enable   (bist_enable),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2])
  );

  sram_2p_512x32 u_sess_3 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:96]),
    .write_enable  (write_valid),
    .write_address (write_session),
    .write_data    (write_data[127:96]),
    .write_mask    (32'hFFFF_FFFF),
    .bist_enable   (bist_enable),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3])
  );

  assign table_rdata = read_data;

  // lookup session at A2
  always_ff @(posedge clk)
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= lookup_read;

  always_ff @(posedge clk)
    second_session <= lookup_session;

  // Writes landing on A2 and A3 are caught here, the newest kept. A write on
  // the read edge itself gives undefined read data on the two-port macro.
  // The write on the read edge is compared with both ways' sessions and the
  // way is picked on A2, so the way compare stays a register away from the
  // source picks below.
  always_ff @(posedge clk)
    if (!rst_n)
      forward_way <= '0;
    else if (lookup_read)
      forward_way <= {write_valid && write_session == lookup_session1,
                      write_valid && write_session == lookup_session0};

  always_ff @(posedge clk)
    if (lookup_read)
      forward_hit0 <= lookup_hit0;

  assign forward_valid_next = second_valid
                            ? (forward_hit0 ? forward_way[0] : forward_way[1])
                              || (write_valid && write_session == second_session)
                            : forward_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      forward_valid <= 1'b0;
    else
      forward_valid <= forward_valid_next;

  // Lookups are at least two edges apart, so A2 never reads a new address.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(lookup_read && second_valid));

  // The write on the read edge is taken whether it matches or not, since
  // forward_valid tells which, and the session compare stays off the enables.
  always_ff @(posedge clk)
    if (lookup_read || (second_valid && write_valid && write_session == second_session)) begin
      forward_data <= write_data;
      forward_from_table <= write_from_table;
    end

  // A write landing at the end of the first tracker cycle is the newest.
  // Its match is found a cycle early, when the port B registers load.
  assign late_match_next = second_valid && (queued_go || table_write_go)
                        && (queued_valid ? queued_session : table_session) == second_session;

  always_ff @(posedge clk)
    if (!rst_n)
      late_match <= 1'b0;
    else
      late_match <= late_match_next;

  // The state's source is registered one-hot, in eight kept copies of 16
  // bits each, so the pick is a single and-or level with a small load
  // instead of two muxes behind one flop that drives all 128 bits. The
  // tracker's copy of the pick is registered the same way.
  for (genvar group = 0; group < 8; group++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk)
      if (!rst_n) begin
        pick_write[group] <= 1'b0;
        pick_forward[group] <= 1'b0;
        pick_read[group] <= 1'b1;
      end else begin
        pick_write[group] <= late_match_next;
        pick_forward[group] <= !late_match_next && forward_valid_next;
        pick_read[group] <= !late_match_next && !forward_valid_next;
      end

    assign lookup_state[16 * group +: 16] = ({16{pick_write[group]}} & write_data[16 * group +: 16])
                                          | ({16{pick_forward[group]}} & forward_data[16 * group +: 16])
                                          | ({16{pick_read[group]}} & read_data[16 * group +: 16]);
  end

  (* keep *)
  always_ff @(posedge clk)
    if (!rst_n)
      lookup_pick <= 3'b001;
    else
      lookup_pick <= {late_match_next, !late_match_next && forward_valid_next,
                      !late_match_next && !forward_valid_next};

  // expected and next marker of each source, for a subtract ahead of the pick
  assign lookup_expected = {write_data[31:0], forward_data[31:0], read_data[31:0]};
  assign lookup_marker = {write_data[83:64], forward_data[83:64], read_data[83:64]};
  assign lookup_from_table = late_match ? write_from_table : forward_valid && forward_from_table;

  always_ff @(posedge clk)
    if (rst_n)
      assert (pick_write == {8{late_match}} && pick_forward == {8{!late_match && forward_valid}}
              && pick_read == {8{!late_match && !forward_valid}}
              && lookup_pick == {late_match, !late_match && forward_valid, !late_match && !forward_valid});

endmodule
