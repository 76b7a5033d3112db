// The tracking core's verdict register, two verdicts wide, pushed whole into the queue.
module verdict_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         in_valid,
  input  logic [1:0][123:0]  in_data,
  output logic [1:0]         out_valid,
  output logic [1:0][123:0]  out_data
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= in_valid;

  always_ff @(posedge clk)
    out_data <= in_data;

  // The queue relies on the first place being filled first.
  always_ff @(posedge clk)
    assert (!(in_valid[1] && !in_valid[0]));

endmodule
