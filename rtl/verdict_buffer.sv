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

  // Drop the head that went out, then append this cycle's verdicts. The
  // buffer stays packed and a second verdict never comes without a first,
  // so each entry picks its data by the valid bits alone and the late
  // verdict valids only reach the valid bits.
  always_comb begin
    int kept;
    kept = 0;
    for (int entry = 1; entry < DEPTH; entry++)
      if (valid[entry])
        kept = kept + 1;
    next_valid = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_valid[entry] = entry < kept || (entry == kept && in_valid[0])
                       || (entry == kept + 1 && in_valid[1]);
      if (entry + 1 < DEPTH && valid[entry + 1])
        next_data[entry] = data[entry + 1];
      else if (entry == kept)
        next_data[entry] = in_data[0];
      else
        next_data[entry] = in_data[1];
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
  always_ff @(posedge clk) begin
    assert (!(in_valid[1] && valid[DEPTH - 2]));
    assert (!(in_valid[1] && !in_valid[0]));
  end

endmodule
