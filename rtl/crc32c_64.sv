// CRC32C update over byte lanes 0 to 7 - gap of a 64-bit word, lane 0 first
// in stream order, without the final inversion. The beat comes already
// shifted so that its window ends at lane 7, with gap lanes of zeros below
// it. We fold crc_in into the window's first four bytes by the same shift,
// so one 64-bit zero-start matrix serves every window.
module crc32c_64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] aligned,
  input  logic [3:0]  gap,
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

  logic [63:0] window;
  logic [31:0] carry_out;

  // start value under the window's first bytes, the bytes past its end shifted out
  assign window = aligned ^ ({32'h0, crc_in} << {gap, 3'b000});

  // register bytes past a short window, of 8 less gap lanes
  always_comb begin
    case (gap)
      4'd8:    carry_out = crc_in;
      4'd7:    carry_out = {8'h00, crc_in[31:8]};
      4'd6:    carry_out = {16'h0000, crc_in[31:16]};
      4'd5:    carry_out = {24'h000000, crc_in[31:24]};
      default: carry_out = 32'h0;
    endcase
  end

  always_comb
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc_out[bit_index] = ^(window & MATRIX[bit_index]) ^ carry_out[bit_index];

endmodule
