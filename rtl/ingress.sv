// Segment ingress. We take beats into the input register, hash the 4-tuple straight from the
// pins so that the connection table samples its bucket on the edge that takes the first beat,
// and check each beat against seg_len to find framing errors. seg_ready is registered and falls
// for one cycle after a one-beat segment and whenever the verdict queue reports no room.
module ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,
  input  logic        seg_last,
  input  logic [31:0] seg_src_ip,
  input  logic [31:0] seg_dst_ip,
  input  logic [15:0] seg_src_port,
  input  logic [15:0] seg_dst_port,
  input  logic [31:0] seg_seq,
  input  logic [15:0] seg_len,

  input  logic        ctl_enable,
  input  logic        mbist_active,
  output logic [1:0]  beat_weight,
  input  logic        verdict_room,

  output logic        lookup,
  output logic [8:0]  lookup_bucket,

  output logic        in_valid,
  output logic        in_first,
  output logic        in_end,
  output logic        in_framing,
  output logic [3:0]  in_bytes,
  output logic [63:0] in_data,
  output logic [31:0] desc_src_ip,
  output logic [31:0] desc_dst_ip,
  output logic [15:0] desc_src_port,
  output logic [15:0] desc_dst_port,
  output logic [31:0] desc_seq,
  output logic [15:0] desc_len,

  output logic        ev_segment,
  output logic        ev_beat
);

  logic        seg_ready_sram;
  logic        in_segment;
  logic        discarding;
  logic        last_due;
  logic [12:0] beats_to_last;
  logic [3:0]  tail_bytes;

  logic        taken;
  logic        first;
  logic        len_zero;
  logic        len_short;
  logic        at_last;
  logic        beat_end;
  logic        beat_framing;
  logic        beat_kept;
  logic [3:0]  len_tail_bytes;
  logic [31:0] key_hash;
  logic        ready_next;

  // key hash, an XOR tree on the pins
  assign key_hash = seg_src_ip ^ seg_dst_ip ^ {seg_src_port, seg_dst_port};
  assign lookup_bucket = key_hash[8:0] ^ key_hash[17:9] ^ key_hash[26:18] ^ {4'b0, key_hash[31:27]};

  // The table enable must not move when core_rst_n falls, so it is built only from the
  // synchronously reset copies of seg_ready and the segment flag.
  assign lookup = seg_valid & seg_ready_sram & ~in_segment;

  // beat classification
  assign taken = seg_valid & seg_ready;
  assign first = ~in_segment;
  assign len_zero = seg_len == 16'd0;
  assign len_short = ~len_zero & ((seg_len[15:3] == 13'd0) | (seg_len == 16'd8));
  assign at_last = first ? len_short : last_due;
  assign beat_end = seg_last | at_last | (first & len_zero);
  assign beat_framing = (first & len_zero) | (seg_last ^ at_last);
  assign beat_kept = taken & ~discarding;
  assign len_tail_bytes = (seg_len[2:0] == 3'd0) ? 4'd8 : {1'b0, seg_len[2:0]};

  // Each beat can still make one verdict and a segment end one more.
  assign beat_weight = beat_kept ? (beat_end ? 2'd2 : 2'd1) : 2'd0;

  // segment state, also behind the table enable
  always_ff @(posedge clk)
    if (!rst_n)
      in_segment <= 1'b0;
    else if (taken)
      in_segment <= ~seg_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      discarding <= 1'b0;
    else if (taken)
      discarding <= ~seg_last & (discarding | beat_framing);

  // beat count to the last index of seg_len
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_due <= 1'b0;
      beats_to_last <= 13'd0;
      tail_bytes <= 4'd0;
    end else if (beat_kept) begin
      if (first) begin
        last_due <= (seg_len > 16'd8) & (seg_len <= 16'd16);
        beats_to_last <= 13'((seg_len - 16'd9) >> 3);
        tail_bytes <= len_tail_bytes;
      end else begin
        last_due <= beats_to_last == 13'd1;
        beats_to_last <= beats_to_last - 13'd1;
      end
    end

  // input register, valid reset on the edge since it reaches the tracker's table writes
  always_ff @(posedge clk)
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= beat_kept;

  always_ff @(posedge clk) begin
    in_first <= first;
    in_end <= beat_end;
    in_framing <= beat_framing;
    in_data <= seg_data;
    if (beat_framing)
      in_bytes <= 4'd0;
    else if (at_last)
      in_bytes <= first ? len_tail_bytes : tail_bytes;
    else
      in_bytes <= 4'd8;
  end

  always_ff @(posedge clk)
    if (taken && first) begin
      desc_src_ip <= seg_src_ip;
      desc_dst_ip <= seg_dst_ip;
      desc_src_port <= seg_src_port;
      desc_dst_port <= seg_dst_port;
      desc_seq <= seg_seq;
      desc_len <= seg_len;
    end

  // seg_ready
  assign ready_next = ctl_enable & ~mbist_active & verdict_room & ~(taken & first & seg_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      seg_ready <= 1'b0;
    else
      seg_ready <= ready_next;

  always_ff @(posedge clk)
    if (!rst_n)
      seg_ready_sram <= 1'b0;
    else
      seg_ready_sram <= ready_next;

  // counter events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_segment <= 1'b0;
      ev_beat <= 1'b0;
    end else begin
      ev_segment <= taken & first;
      ev_beat <= taken;
    end

endmodule
