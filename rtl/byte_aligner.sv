// Packs the selected byte lanes of a beat into the low lanes, in order
module byte_aligner (
  input  logic [63:0]     data,
  input  logic [7:0]      keep,
  output logic [63:0]     packed_data,
  output logic [3:0]      count,
  output logic [7:0][2:0] source_lane,
  output logic [7:0][3:0] kept_ahead
);

  // lanes kept ahead of each lane
  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      kept_ahead[lane] = 4'd0;
      for (int earlier = 0; earlier < lane; earlier++)
        kept_ahead[lane] = kept_ahead[lane] + {3'd0, keep[earlier]};
    end

  assign count = kept_ahead[7] + {3'd0, keep[7]};

  // output lane j takes the kept lane with j lanes ahead of it
  always_comb begin
    packed_data = '0;
    source_lane = '0;
    for (int position = 0; position < 8; position++)
      for (int lane = position; lane < 8; lane++)
        if (keep[lane] && kept_ahead[lane] == position[3:0]) begin
          packed_data[8 * position +: 8] = packed_data[8 * position +: 8] | data[8 * lane +: 8];
          source_lane[position] = source_lane[position] | lane[2:0];
        end
  end

endmodule
