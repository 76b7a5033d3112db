// Connection table: two ways of 128 bits per bucket in four 512x64 macros. A lookup reads all
// four at the bucket hashed from the pins, and the wrappers' read registers are the A1 registers
// that the way compare works from. Table-bus accesses take a cycle without a lookup, which always
// comes within two cycles because first beats are at least two cycles apart.
module conn_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         lookup,
  input  logic [8:0]   lookup_bucket,
  output logic         a1_valid,
  output logic [127:0] a1_way0,
  output logic [127:0] a1_way1,

  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [1:0]   tbl_table,
  input  logic [10:0]  tbl_index,
  input  logic [1:0]   tbl_word,
  input  logic [127:0] tbl_wdata,
  output logic         front_tbl_done,
  output logic [31:0]  front_tbl_rdata,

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

  logic         pending;
  logic         lookup_done;
  logic [1:0]   read_wait;

  logic         access;
  logic         access_low;
  logic         access_high;
  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [8:0]   macro_address;
  logic [127:0] way_data;
  logic [31:0]  word_data;

  // The table-bus fields stay put until we answer, so only the request is kept here.
  always_ff @(posedge clk)
    if (!rst_n)
      pending <= 1'b0;
    else if (tbl_req && tbl_table == 2'd0)
      pending <= 1'b1;
    else if (access)
      pending <= 1'b0;

  // macro pins
  assign access = pending & ~lookup;
  assign access_low = access & (tbl_write | ~tbl_word[1]);
  assign access_high = access & (tbl_write | tbl_word[1]);

  assign macro_enable[0] = lookup | (access_low & ~tbl_index[9]);
  assign macro_enable[1] = lookup | (access_high & ~tbl_index[9]);
  assign macro_enable[2] = lookup | (access_low & tbl_index[9]);
  assign macro_enable[3] = lookup | (access_high & tbl_index[9]);
  assign macro_write = access & tbl_write;
  assign macro_address = lookup ? lookup_bucket : tbl_index[8:0];

  sram_1p_512x64 u_conn_w0_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (macro_enable[0]),
    .write        (macro_write),
    .address      (macro_address),
    .write_data   (tbl_wdata[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_data    (a1_way0[63:0]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  sram_1p_512x64 u_conn_w0_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (macro_enable[1]),
    .write        (macro_write),
    .address      (macro_address),
    .write_data   (tbl_wdata[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_data    (a1_way0[127:64]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  sram_1p_512x64 u_conn_w1_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (macro_enable[2]),
    .write        (macro_write),
    .address      (macro_address),
    .write_data   (tbl_wdata[63:0]),
    .write_mask   ({64{1'b1}}),
    .read_data    (a1_way1[63:0]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  sram_1p_512x64 u_conn_w1_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (macro_enable[3]),
    .write        (macro_write),
    .address      (macro_address),
    .write_data   (tbl_wdata[127:64]),
    .write_mask   ({64{1'b1}}),
    .read_data    (a1_way1[127:64]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  // The wrappers register DOUT on the edge after the access, so a1_valid follows lookup by two.
  always_ff @(posedge clk)
    if (!rst_n) begin
      lookup_done <= 1'b0;
      a1_valid <= 1'b0;
    end else begin
      lookup_done <= lookup;
      a1_valid <= lookup_done;
    end

  // table-bus answer
  always_ff @(posedge clk)
    if (!rst_n)
      read_wait <= 2'b00;
    else
      read_wait <= {read_wait[0], access & ~tbl_write};

  assign way_data = tbl_index[9] ? a1_way1 : a1_way0;
  assign word_data = way_data[32*tbl_word +: 32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      front_tbl_done <= 1'b0;
      front_tbl_rdata <= 32'd0;
    end else begin
      front_tbl_done <= read_wait[1] | macro_write;
      front_tbl_rdata <= read_wait[1] ? word_data : 32'd0;
    end

endmodule
