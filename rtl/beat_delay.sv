// Beat delay line from the input register to the tracker stage, three stages deep, so that beat
// 0 meets its session state at A3. It also counts the verdicts that the beats taken can still
// make until the tracker forms them, VERDICT_LAG cycles after the tracker stage, for the
// seg_ready back-pressure.
module beat_delay #(
  parameter int VERDICT_LAG = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_end,
  input  logic        in_framing,
  input  logic [3:0]  in_bytes,
  input  logic [63:0] in_data,

  output logic        tb_valid,
  output logic        tb_first,
  output logic        tb_end,
  output logic        tb_framing,
  output logic [63:0] tb_data,
  output logic [3:0]  tb_bytes,

  output logic [4:0]  pending_verdicts,
  output logic [2:0]  forming_verdicts
);

  localparam int STAGES = 3;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_end;
  logic [STAGES-1:0] stage_framing;
  logic [3:0]        stage_bytes [STAGES];
  logic [63:0]       stage_data [STAGES];

  // beats past the tracker stage, the last one only for a deferred one-beat segment
  localparam int TRAIL = VERDICT_LAG + 1;

  logic [TRAIL-1:0]  trail_valid;
  logic [TRAIL-1:0]  trail_end;
  logic [TRAIL-1:0]  trail_single;
  logic [2:0]        forming_weight;
  logic [2:0]        deferred_weight;

  // The valid bits reach the tracker's write enables, so they are reset on the edge.
  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:0], in_first};
    stage_end <= {stage_end[STAGES-2:0], in_end};
    stage_framing <= {stage_framing[STAGES-2:0], in_framing};
    stage_bytes[0] <= in_bytes;
    stage_data[0] <= in_data;
    for (int i = 1; i < STAGES; i++) begin
      stage_bytes[i] <= stage_bytes[i-1];
      stage_data[i] <= stage_data[i-1];
    end
  end

  assign tb_valid = stage_valid[STAGES-1];
  assign tb_first = stage_first[STAGES-1];
  assign tb_end = stage_end[STAGES-1];
  assign tb_framing = stage_framing[STAGES-1];
  assign tb_bytes = stage_bytes[STAGES-1];
  assign tb_data = stage_data[STAGES-1];

  // verdict count
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trail_valid <= '0;
      trail_end <= '0;
      trail_single <= '0;
    end else begin
      trail_valid[0] <= tb_valid;
      trail_end[0] <= tb_end;
      trail_single[0] <= tb_first & tb_end;
      for (int i = 1; i < TRAIL; i++) begin
        trail_valid[i] <= trail_valid[i-1];
        trail_end[i] <= trail_end[i-1];
        trail_single[i] <= trail_single[i-1];
      end
    end

  // Each beat can make one verdict and a segment end one more. The tracker finishes a one-beat
  // segment a cycle late, in the gap that follows it, so we keep its count one cycle longer.
  function automatic logic [2:0] weight(input logic valid, input logic last);
    return valid ? (last ? 3'd2 : 3'd1) : 3'd0;
  endfunction

  assign deferred_weight = (trail_valid[TRAIL-1] & trail_single[TRAIL-1]) ? 3'd2 : 3'd0;

  if (VERDICT_LAG == 0) begin : g_form_tracker
    assign forming_weight = weight(stage_valid[STAGES-1], stage_end[STAGES-1]);
  end else begin : g_form_trail
    assign forming_weight = weight(trail_valid[TRAIL-2], trail_end[TRAIL-2]);
  end

  assign forming_verdicts = forming_weight + deferred_weight;

  always_comb begin
    pending_verdicts = {2'd0, weight(in_valid, in_end)} + {2'd0, deferred_weight};
    for (int i = 0; i < STAGES; i++)
      pending_verdicts += {2'd0, weight(stage_valid[i], stage_end[i])};
    for (int i = 0; i < TRAIL - 1; i++)
      pending_verdicts += {2'd0, weight(trail_valid[i], trail_end[i])};
  end

endmodule
