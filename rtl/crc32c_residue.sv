// CRC32C residue check over byte lanes 0 to last-1 of a 64-bit word,
// starting from crc_in. Running the CRC on over zero bytes to lane 7 maps
// the CRC after the window and the residue alike, one-to-one, so we run
// every window over all eight lanes with the lanes past it cleared and
// compare with the residue carried over the same zero bytes. The window
// end then only clears lanes, and no shift follows it.
module crc32c_residue (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  last,
  output logic        match
);

  localparam logic [31:0] RESIDUE = 32'hB798_B438;

  // zero-start matrix of eight bytes, one 64-bit input mask per output bit
  function automatic logic [31:0][63:0] byte8_matrix();
    logic [31:0][63:0] state;
    logic [63:0]       feedback;
    for (int j = 0; j < 32; j++)
      state[j] = '0;
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ (64'h1 << i);
      for (int j = 0; j < 32; j++)
        state[j] = ((j < 31) ? state[j + 1] : 64'h0) ^ (((32'h82F63B78 >> j) & 32'h1) != 32'h0 ? feedback : 64'h0);
    end
    return state;
  endfunction

  // residue after 8 - length zero bytes, for every window length
  function automatic logic [8:0][31:0] residue_table();
    logic [8:0][31:0] table_value;
    logic [31:0]      value;
    for (int length = 0; length < 9; length++) begin
      value = RESIDUE;
      for (int bit_index = 0; bit_index < 8 * (8 - length); bit_index++)
        value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
      table_value[length] = value;
    end
    return table_value;
  endfunction

  localparam logic [31:0][63:0] MATRIX = byte8_matrix();
  localparam logic [8:0][31:0]  EXPECTED = residue_table();

  logic [7:0][31:0] share;
  logic [31:0]      start_part;
  logic [31:0]      expected;
  logic [31:0]      sum;

  // Each data lane's share and the start value's are formed from the data
  // alone, and the window end only clears whole shares, so it meets the
  // sum three levels from the compare.
  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        share[lane][bit_index] = ^(data[8 * lane +: 8] & MATRIX[bit_index][8 * lane +: 8]);
    for (int bit_index = 0; bit_index < 32; bit_index++)
      start_part[bit_index] = ^({32'h0, crc_in} & MATRIX[bit_index]);
  end

  always_comb begin
    expected = EXPECTED[8];
    for (int length = 0; length < 8; length++)
      if (int'(last) == length)
        expected = EXPECTED[length];
  end

  always_comb begin
    sum = start_part;
    for (int lane = 0; lane < 8; lane++)
      if (lane < int'(last))
        sum = sum ^ share[lane];
  end

  assign match = sum == expected;

endmodule
