// LUN mask rows in one single-port 256x64 macro, read at A2 by initiator
module lun_store (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        lookup_read,
  input  logic [7:0]  lookup_initiator,
  output logic [63:0] read_data,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_initiator,
  input  logic [63:0] table_wdata,
  output logic        table_grant,

  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic [1:0]  bist_mask,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  assign table_grant = table_request && !lookup_read;

  sram_1p_256x64 u_lun (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (lookup_read || table_request),
    .write        (!lookup_read && table_write),
    .address      (lookup_read ? lookup_initiator : table_initiator),
    .write_data   (table_wdata),
    .write_mask   ('1),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
