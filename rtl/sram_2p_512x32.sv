// 512 x 32 two-port SRAM, port A reads and port B writes
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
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

  logic [31:0] macro_dout;
  logic [31:0] unused_port_b_dout;
  logic        fail_flag;

  // BIST writes go through port B and reads through port A, so both
  // ports and both address decoders are tested.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable & ~test_mode),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access & ~bist_write & ~test_mode),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable & ~test_mode),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_dout),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_access & bist_write & ~test_mode),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({16{bist_data}}),
    .B_BIST_BM   ({16{bist_mask}})
  );

  // DOUT holds between reads, so we capture it on every edge and keep
  // the register's D pin free of logic for the slow-corner access time.
  always_ff @(posedge clk)
    read_data <= macro_dout;

  // sticky compare
  always_ff @(posedge clk)
    if (bist_clear)
      fail_flag <= 1'b0;
    else if (bist_compare && (read_data != {16{bist_expect}}))
      fail_flag <= 1'b1;

  assign bist_fail = fail_flag;

endmodule
