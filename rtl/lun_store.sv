// LUN mask rows in one single-port 256x64 macro. The lookup registers the
// initiator at A2 and reads the row at A3, so the row is in the read register
// when the header assembler takes it in the cycle after A4. Table accesses
// take the port in any other cycle and read their row from the same register
// two cycles after the grant.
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

  logic       row_read;
  logic [7:0] row_initiator;

  // A row read at A2 would be replaced by a table read granted at A3 before
  // the assembler takes it, so the lookup reads a cycle later. The read flag
  // needs no reset because it follows lookup_read, which a core reset clears
  // on its first edge.
  always_ff @(posedge clk) begin
    row_read <= lookup_read;
    row_initiator <= lookup_initiator;
  end

  assign table_grant = table_request && !row_read;

  sram_1p_256x64 u_lun (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (row_read || table_request),
    .write        (!row_read && table_write),
    .address      (row_read ? row_initiator : table_initiator),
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
