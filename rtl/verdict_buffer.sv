// Verdicts to the queue, one a cycle, from a small buffer whose head drives
// the push. A segment end can add a second verdict in one cycle.
module verdict_buffer #(
  parameter int DEPTH = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         in_valid,
  input  logic [1:0][123:0]  in_data,
  output logic               out_valid,
  output logic [123:0]       out_data
);

  logic [DEPTH-1:0]          valid;
  logic [DEPTH-1:0][123:0]   data;
  logic [DEPTH-1:0]          next_valid;
  logic [DEPTH-1:0][123:0]   next_data;

  // drop the head that went out, then append this cycle's verdicts
  always_comb begin
    int kept;
    next_valid = '0;
    next_data = data;
    kept = 0;
    for (int entry = 1; entry < DEPTH; entry++)
      if (valid[entry]) begin
        next_valid[kept] = 1'b1;
        next_data[kept] = data[entry];
        kept = kept + 1;
      end
    for (int slot = 0; slot < 2; slot++)
      if (in_valid[slot] && kept < DEPTH) begin
        next_valid[kept] = 1'b1;
        next_data[kept] = in_data[slot];
        kept = kept + 1;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= '0;
    else
      valid <= next_valid;

  always_ff @(posedge clk)
    data <= next_data;

  assign out_valid = valid[0];
  assign out_data = data[0];

  // Two verdicts come only at a segment end, and the head leaves every
  // cycle. Only a long run of short segments that each end with two
  // verdicts after a header verdict could fill the buffer, so we flag it.
  always_ff @(posedge clk)
    assert (!(in_valid[1] && valid[DEPTH - 2]));

endmodule
