// CRC32C update over byte lanes first to last-1 of a 64-bit word, lane 0
// first in stream order, without the final inversion. We fold crc_in into
// the window's first four bytes and shift the window to the top lanes, so
// one 64-bit zero-start matrix serves every window.
module crc32c_64 (
  input  logic [31:0] crc_in,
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

  logic [3:0]  length;
  logic [63:0] seeded;
  logic [63:0] window;
  logic [63:0] aligned;
  logic [31:0] carry_out;

  assign length = last - first;

  // seed and window
  always_comb begin
    seeded = data ^ ({32'h0, crc_in} << {first[2:0], 3'b000});
    for (int lane = 0; lane < 8; lane++)
      window[8 * lane +: 8] = (lane >= first && lane < last) ? seeded[8 * lane +: 8] : 8'h00;
  end

  // window end to lane 7
  always_comb begin
    aligned = window;
    if (last[3] == 1'b0)
      aligned = window << {4'd8 - last, 3'b000};
  end

  // register bytes past a short window
  always_comb begin
    case (length)
      4'd0:    carry_out = crc_in;
      4'd1:    carry_out = {8'h00, crc_in[31:8]};
      4'd2:    carry_out = {16'h0000, crc_in[31:16]};
      4'd3:    carry_out = {24'h000000, crc_in[31:24]};
      default: carry_out = 32'h0;
    endcase
  end

  always_comb
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc_out[bit_index] = ^(aligned & MATRIX[bit_index]) ^ carry_out[bit_index];

endmodule
