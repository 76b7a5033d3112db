// Session state table in four two-port 512x32 macros, one 32-bit word each.
// Port A serves the lookup read at A2 and table reads in free cycles. Port B
// takes the segment write-back, or a table write when no write-back is due.
// Because a write can land on or after the lookup's read edge, the store
// compares every landing write with the looked-up session up to the edge
// that ends the tracker's first cycle and returns the newest one.
module session_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // lookup: address in the cycle before A2, state in the cycle after A3
  input  logic         lookup_read,
  input  logic [8:0]   lookup_session,
  output logic [127:0] lookup_state,
  output logic         lookup_from_table,

  // segment write-back, loaded into the port B registers
  input  logic         writeback_valid,
  input  logic [8:0]   writeback_session,
  input  logic [127:0] writeback_data,

  // table access
  input  logic         table_request,
  input  logic         table_write,
  input  logic [8:0]   table_session,
  input  logic [127:0] table_wdata,
  output logic         table_grant,
  output logic [127:0] table_rdata,

  // the write that lands on the coming edge
  output logic         landing_from_table,
  output logic [8:0]   landing_session,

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
  logic         third_valid;
  logic [8:0]   third_session;
  logic         forward_valid;
  logic         forward_from_table;
  logic [127:0] forward_data;

  logic         table_read_go;
  logic         table_write_go;

  // port A
  assign table_read_go = table_request && !table_write && !lookup_read;
  assign read_enable = lookup_read || table_read_go;
  assign read_address = lookup_read ? lookup_session : table_session;

  // port B registers
  assign table_write_go = table_request && table_write && !writeback_valid;
  assign table_grant = table_read_go || table_write_go;

  always_ff @(posedge clk)
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= writeback_valid || table_write_go;

  always_ff @(posedge clk) begin
    write_from_table <= !writeback_valid;
    write_session <= writeback_valid ? writeback_session : table_session;
    write_data <= writeback_valid ? writeback_data : table_wdata;
  end

  assign landing_from_table = write_valid && write_from_table;
  assign landing_session = write_session;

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

  // lookup session at A2 and A3
  always_ff @(posedge clk)
    if (!rst_n) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= lookup_read;
      third_valid <= second_valid;
    end

  always_ff @(posedge clk) begin
    second_session <= lookup_session;
    third_session <= second_session;
  end

  // Writes landing on A2 and A3 are caught here, the newest kept. A write on
  // the read edge itself gives undefined read data on the two-port macro.
  always_ff @(posedge clk)
    if (!rst_n)
      forward_valid <= 1'b0;
    else if (lookup_read)
      forward_valid <= write_valid && write_session == lookup_session;
    else if (second_valid && write_valid && write_session == second_session)
      forward_valid <= 1'b1;

  always_ff @(posedge clk)
    if ((lookup_read && write_valid && write_session == lookup_session)
        || (second_valid && write_valid && write_session == second_session)) begin
      forward_data <= write_data;
      forward_from_table <= write_from_table;
    end

  // a write landing at the end of the first tracker cycle is the newest
  always_comb begin
    lookup_state = read_data;
    lookup_from_table = 1'b0;
    if (third_valid && write_valid && write_session == third_session) begin
      lookup_state = write_data;
      lookup_from_table = write_from_table;
    end else if (forward_valid) begin
      lookup_state = forward_data;
      lookup_from_table = forward_from_table;
    end
  end

endmodule
