// CRC32C from the start value over byte lanes first to the window end, for a
// header that starts inside a beat. The start lane comes late, so we take
// the beat already aligned on last, form each lane's share and sum the lanes
// from every possible start in a three-level scan, each with the start
// value's constant for its length folded in. The start lane then only picks
// one of nine sums, by its index from the gap below the window and first.
module crc32c_tail (
  input  logic [63:0] aligned,
  input  logic [3:0]  gap,
  input  logic [3:0]  first,
  output logic [31:0] crc_out
);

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

  localparam logic [31:0][63:0] MATRIX = byte8_matrix();
  localparam logic [8:0][31:0]  START_SHARE = {
    32'hFFFF_FFFF, 32'hAD82_ACAE, 32'h0E9E_882D, 32'h9F9B_5C85, 32'hB798_B438,
    32'hBA8D_89CA, 32'hA8D5_8375, 32'h44C1_9592, 32'h73D7_4D75
  };

  logic [8:0][31:0]  share;
  logic [8:0][31:0]  pair;
  logic [8:0][31:0]  quad;
  logic [8:0][31:0]  sum;
  logic [8:0][31:0]  tail;

  // share of each lane, then sums from lane q to lane 7
  always_comb begin
    share = '0;
    for (int lane = 0; lane < 8; lane++)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        share[lane][bit_index] = ^(aligned[8 * lane +: 8] & MATRIX[bit_index][8 * lane +: 8]);
    for (int lane = 0; lane < 9; lane++) begin
      pair[lane] = share[lane] ^ (lane + 1 < 9 ? share[lane + 1] : 32'h0);
      quad[lane] = pair[lane] ^ (lane + 2 < 9 ? pair[lane + 2] : 32'h0);
    end
    for (int lane = 0; lane < 9; lane++)
      sum[lane] = quad[lane] ^ (lane + 4 < 9 ? quad[lane + 4] : 32'h0);
  end

  // start value 0xFFFFFFFF carried over the window, whose length is 8 less its start in the sums
  always_comb
    for (int start = 0; start < 9; start++)
      tail[start] = sum[start] ^ START_SHARE[start];

  assign crc_out = tail[gap + first];

endmodule
