// Pass-through register stage between the west and east neighbours
module pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] pt_in_data,
  input  logic [15:0]  pt_in_check,
  input  logic         pt_in_valid,
  input  logic         pt_in_last,

  output logic [127:0] pt_out_data,
  output logic [15:0]  pt_out_check,
  output logic         pt_out_valid,
  output logic         pt_out_last
);

  logic gated_clk;

  // The valid bit stays on the free-running clock so that it falls after an isolated beat.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pt_out_valid <= 1'b0;
    else
      pt_out_valid <= pt_in_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Data holds through a core reset, only the valid bit is cleared.
  always_ff @(posedge gated_clk) begin
    pt_out_data <= pt_in_data;
    pt_out_check <= pt_in_check;
    pt_out_last <= pt_in_last;
  end

endmodule
