// CRC32C from the start value over byte lanes first to last-1, for a
// header that starts inside a beat. The start lane comes late, so we form
// each lane's share of a window aligned on last and sum the lanes from every
// possible start in a three-level scan. The start lane then only picks one
// of nine sums, and the start value adds a constant per window length.
module crc32c_tail (
  input  logic [63:0] data,
  input  logic [3:0]  first,
  input  logic [3:0]  last,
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

  logic [63:0]       aligned;
  logic [8:0][31:0]  share;
  logic [8:0][31:0]  pair;
  logic [8:0][31:0]  quad;
  logic [8:0][31:0]  sum;
  logic [3:0]        length;
  logic [31:0]       start_share;

  // window end to lane 7
  always_comb begin
    aligned = data;
    if (last[3] == 1'b0)
      aligned = data << {4'd8 - last, 3'b000};
  end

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

  assign length = last - first;

  // start value 0xFFFFFFFF carried over length zero bytes
  always_comb
    case (length)
      4'd0:    start_share = 32'hFFFF_FFFF;
      4'd1:    start_share = 32'hAD82_ACAE;
      4'd2:    start_share = 32'h0E9E_882D;
      4'd3:    start_share = 32'h9F9B_5C85;
      4'd4:    start_share = 32'hB798_B438;
      4'd5:    start_share = 32'hBA8D_89CA;
      4'd6:    start_share = 32'hA8D5_8375;
      4'd7:    start_share = 32'h44C1_9592;
      default: start_share = 32'h73D7_4D75;
    endcase

  assign crc_out = sum[4'd8 - length] ^ start_share;

endmodule
