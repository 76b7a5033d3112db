RTL of release 1.1, made with diff -u against the frozen rtl/: the marker count in the position stage
(pdu_tracker) and seg_len carried to it from A1 (track_core).

diff -ru a/rtl/pdu_tracker.sv b/rtl/pdu_tracker.sv
--- a/rtl/pdu_tracker.sv	2026-12-26 22:33:33.545955415 +0000
+++ b/rtl/pdu_tracker.sv	2026-12-26 22:33:33.554086915 +0000
@@ -5,7 +5,9 @@
 // merge, consume and jump. The session's state comes from the segment before
 // when that was the same session, else from the stores. The range compares
 // are made at the first beat and moved along with the beats, so the end
-// only compares them with the last beat's byte count.
+// only compares them with the last beat's byte count. A division that runs
+// beside the beats counts the markers of a jump for segments of eight beats
+// or more.
 module pdu_tracker #(
   parameter int OOO_RANGES = 2
 ) (
@@ -20,11 +22,12 @@
   input  logic [63:0]                 tb_data,
   input  logic [3:0]                  tb_bytes,
 
-  // lookup of the segment, registered at A3, with -(seq + 8), -seq, 8 - seq,
-  // 2^20 - 8 - seq and -(2 seq + 8)
+  // lookup of the segment, registered at A3, with seg_len, -(seq + 8), -seq,
+  // 8 - seq, 2^20 - 8 - seq and -(2 seq + 8)
   input  logic                        lookup_hit,
   input  logic [8:0]                  lookup_session,
   input  logic [31:0]                 lookup_seq,
+  input  logic [15:0]                 lookup_length,
   input  logic [31:3]                 lookup_seq_up,
   input  logic [31:5]                 lookup_seq_up_count,
   input  logic [31:0]                 lookup_back,
@@ -147,6 +150,7 @@
   logic                        seg_hit;
   logic [8:0]                  seg_session;
   logic [31:0]                 seg_seq;
+  logic [16:0]                 seg_declared_offset;
   logic                        seg_markers;
   logic                        seg_in_order;
   logic                        seg_window;
@@ -324,6 +328,65 @@
   logic [31:0]                 marker_near;
   logic [21:0]                 stretch_bytes;
 
+  // release 1.0 next state of the registers that the marker count overrides
+  (* keep *) logic [31:0]      next_marker_legacy;
+  (* keep *) logic             lattice_legacy;
+  (* keep *) logic [21:0]      pt_stretch_legacy;
+  (* keep *) logic             pt_two_markers_legacy;
+
+  // marker count: operands
+  logic [5:0]                  count_stage;
+  logic [23:0]                 declared_offset;
+  logic [18:0]                 declared_ahead;
+  logic [20:0]                 marker_back;
+  logic [OOO_RANGES-1:0][23:0] span_each;
+  logic [OOO_RANGES-1:0][20:0] from_base_each;
+  logic [OOO_RANGES-1:0]       range_holds;
+  logic [OOO_RANGES-1:0]       holder;
+  logic [23:0]                 held_span;
+  logic [20:0]                 declared_from_base;
+  logic [20:0]                 held_from_base;
+  logic                        marker_borrow;
+  logic                        marker_close;
+  logic [16:0]                 divisor;
+  logic [19:0]                 divisor_three;
+  logic [19:0]                 divisor_five;
+  logic                        count_ready;
+  logic                        count_armed;
+  logic [OOO_RANGES-1:0]       count_holder;
+
+  // marker count: R - B in radix 16 and E - B in radix 8, by interval + 2
+  logic [7:0][19:1]            odd_upper;
+  logic [7:0][19:0]            odd_multiple;
+  logic [15:0][19:0]           multiple;
+  logic [16:0]                 range_remainder;
+  logic [15:0]                 range_digits;
+  logic [1:0]                  range_low;
+  logic [20:0]                 range_partial;
+  logic [15:0][21:0]           range_candidate;
+  logic [16:0]                 range_fits;
+  logic [3:0]                  range_digit;
+  logic [16:0]                 range_remainder_next;
+  logic [16:0]                 declared_remainder;
+  logic [11:0]                 declared_digits;
+  logic [1:0]                  declared_low;
+  logic [19:0]                 declared_partial;
+  logic [7:0][20:0]            declared_candidate;
+  logic [8:0]                  declared_fits;
+  logic [2:0]                  declared_digit;
+  logic [16:0]                 declared_remainder_next;
+
+  // marker count: result
+  logic [20:0]                 count_span;
+  logic [31:0]                 held_end;
+  logic [1:0]                  past_marker;
+  logic [1:0][18:0]            lattice_offset;
+  logic [1:0][19:0]            marker_bytes;
+  logic [21:0]                 count_stretch;
+  logic [31:0]                 count_next_marker;
+  logic                        count_valid;
+  logic                        count_use;
+
   // out-of-order record
   logic                        ooo_candidate;
   logic                        ooo_ok;
@@ -1137,6 +1200,7 @@
     if (tb_valid && tb_first) begin
       seg_session <= lookup_session;
       seg_seq <= lookup_seq;
+      seg_declared_offset <= {1'b0, lookup_length} - 17'd8;
       seg_markers <= lookup_markers;
       seg_window <= window_open_source[carry];
       deferred_bytes <= tb_bytes;
@@ -1184,12 +1248,249 @@
     end
   end
 
+  // Marker count. Every first beat restarts it: the operands are registered
+  // at A5, one quotient digit of each division at A6 to A9 and the result at
+  // A10, so an end in the cycle after A3+7 or later can take it. It reads
+  // registers only, which keeps it apart from the late end logic.
+  always_ff @(posedge clk)
+    if (!rst_n) begin
+      count_stage <= '0;
+      count_armed <= 1'b0;
+      count_valid <= 1'b0;
+    end else begin
+      count_stage <= tb_valid && tb_first ? 6'd1 : {count_stage[4:0], 1'b0};
+      if (count_stage[0])
+        count_armed <= count_ready;
+      if (tb_valid && tb_first)
+        count_valid <= 1'b0;
+      else if (count_stage[5])
+        count_valid <= count_armed;
+    end
+
+  // Operands, in the cycle after the first beat. The range offsets, the
+  // marker distance and the start against expected are still the first
+  // beat's, all taken against seq + 8, so the declared end needs only
+  // seg_len. The dividends are formed in 21 bits, and the guards make sure
+  // that these bits are the whole difference. Each range's sums are made
+  // before the pick, which keeps the compares and the adds side by side.
+  always_comb begin
+    declared_offset = {{7{seg_declared_offset[16]}}, seg_declared_offset};
+    declared_ahead = {{2{seg_declared_offset[16]}}, seg_declared_offset} + {advance_base[17], advance_base};
+    marker_back = {marker_distance[19], marker_distance};
+    for (int range = 0; range < OOO_RANGES; range++) begin
+      span_each[range] = end_left[range] - declared_offset;
+      from_base_each[range] = end_left[range][20:0] - marker_back + {2'd0, period};
+      range_holds[range] = range_live[range] && $signed(start_left[range]) <= $signed(declared_offset)
+                        && !span_each[range][23] && span_each[range] != 24'd0;
+    end
+    holder = '0;
+    held_span = '0;
+    held_from_base = '0;
+    for (int range = OOO_RANGES - 1; range >= 0; range--)
+      if (range_holds[range]) begin
+        holder = '0;
+        holder[range] = 1'b1;
+        held_span = span_each[range];
+        held_from_base = from_base_each[range];
+      end
+
+    // next marker within 2^19 of seq + 8, so the 20-bit distance is exact
+    marker_borrow = next_marker[18:0] < beat_seq[18:0];
+    marker_close = upper_equal({16'd0, next_marker[31:19]}, {16'd0, beat_seq[31:19]}, marker_borrow, 29'h1FFF)
+                || upper_equal({16'd0, beat_seq[31:19]}, {16'd0, next_marker[31:19]}, !marker_borrow, 29'h1FFF);
+    declared_from_base = declared_offset[20:0] - marker_back + {2'd0, period};
+
+    // R - B is the span plus E - B, so with E - B below 2^19 and the span
+    // below 3 * 2^19 it fits 21 bits. Within the interface's rules E - B is
+    // below 65,535 + P + 8 and the span at most 2^20.
+    count_ready = seg_hit && seg_in_order && seg_markers && lattice && interval[15:4] != 12'd0
+               && !declared_ahead[18] && declared_ahead != 19'd0 && |range_holds && marker_close
+               && held_span[23:21] == 3'd0 && !(held_span[20] && held_span[19])
+               && declared_from_base[20:19] == 2'd0 && {12'd0, declared_from_base[18:14]} < divisor;
+  end
+
+  // The first partial remainder of each division is below the divisor D,
+  // at most 7 for R - B and checked above for E - B. Each digit keeps it
+  // below D, so four radix-16 digits give the whole quotient of R - B and
+  // four radix-8 digits that of E - B. Within the rules E - B is below
+  // 65,543 + 4 D, so (E - B) / 2^14 is at most 20, and at most 4 when D is
+  // below 21. The check therefore passes for every interval of 16 or more,
+  // and the quotient is at most 911.
+  always_comb begin
+    divisor = {1'b0, interval} + 17'd2;
+    divisor_three = {3'd0, divisor} + {2'd0, divisor, 1'b0};
+    divisor_five = {3'd0, divisor} + {1'd0, divisor, 2'b00};
+  end
+
+  // The interval changes only with a first beat, which restarts the count,
+  // so the multiples follow it without an enable. An odd multiple's bit 0 is
+  // the interval's, so it is not registered again: a register of it would
+  // equal the session store's queued interval bit, and synthesis would merge
+  // the two, which the frozen register names cannot allow.
+  always_ff @(posedge clk) begin
+    odd_upper[0] <= divisor[16:1];
+    odd_upper[1] <= divisor_three[19:1];
+    odd_upper[2] <= divisor_five[19:1];
+    odd_upper[3] <= 19'(({divisor, 3'b000} - {3'd0, divisor}) >> 1);
+    odd_upper[4] <= 19'(({divisor, 3'b000} + {3'd0, divisor}) >> 1);
+    odd_upper[5] <= 19'(({divisor, 3'b000} + divisor_three) >> 1);
+    odd_upper[6] <= 19'(({divisor, 3'b000} + divisor_five) >> 1);
+    odd_upper[7] <= 19'(({divisor[15:0], 4'b0000} - {3'd0, divisor}) >> 1);
+  end
+
+  always_comb
+    for (int index = 0; index < 8; index++)
+      odd_multiple[index] = {odd_upper[index], interval[0]};
+
+  always_ff @(posedge clk)
+    if (count_stage[0]) begin
+      range_remainder <= {14'd0, held_from_base[20:18]};
+      range_digits <= held_from_base[17:2];
+      range_low <= held_from_base[1:0];
+      declared_remainder <= {12'd0, declared_from_base[18:14]};
+      declared_digits <= declared_from_base[13:2];
+      declared_low <= declared_from_base[1:0];
+      count_span <= held_span[20:0];
+      count_holder <= holder;
+    end else if (|count_stage[4:1]) begin
+      range_remainder <= range_remainder_next;
+      range_digits <= {range_digits[11:0], range_digit};
+      declared_remainder <= declared_remainder_next;
+      declared_digits <= {declared_digits[8:0], declared_digit};
+    end
+
+  // Digits. The partial remainder with the next dividend digit is set
+  // against every multiple of the divisor at once, and the highest that
+  // fits picks the digit and the new remainder. The period is four times
+  // the divisor, so the dividends' two low bits wait beside the division.
+  always_comb begin
+    for (int factor = 1; factor < 16; factor++) begin
+      int shift;
+      shift = factor % 2 != 0 ? 0 : factor % 4 != 0 ? 1 : factor % 8 != 0 ? 2 : 3;
+      multiple[factor] = odd_multiple[(factor >> shift) / 2] << shift;
+    end
+    multiple[0] = '0;
+
+    range_partial = {range_remainder, range_digits[15:12]};
+    range_fits[0] = 1'b1;
+    range_fits[16] = 1'b0;
+    for (int factor = 0; factor < 16; factor++) begin
+      range_candidate[factor] = {1'b0, range_partial} - {2'b00, multiple[factor]};
+      if (factor > 0)
+        range_fits[factor] = !range_candidate[factor][21];
+    end
+    range_digit = '0;
+    range_remainder_next = '0;
+    for (int factor = 0; factor < 16; factor++)
+      if (range_fits[factor] && !range_fits[factor + 1]) begin
+        range_digit = range_digit | 4'(factor);
+        range_remainder_next = range_remainder_next | range_candidate[factor][16:0];
+      end
+
+    declared_partial = {declared_remainder, declared_digits[11:9]};
+    declared_fits[0] = 1'b1;
+    declared_fits[8] = 1'b0;
+    for (int factor = 0; factor < 8; factor++) begin
+      declared_candidate[factor] = {1'b0, declared_partial} - {1'b0, multiple[factor]};
+      if (factor > 0)
+        declared_fits[factor] = !declared_candidate[factor][20];
+    end
+    declared_digit = '0;
+    declared_remainder_next = '0;
+    for (int factor = 0; factor < 8; factor++)
+      if (declared_fits[factor] && !declared_fits[factor + 1]) begin
+        declared_digit = declared_digit | 3'(factor);
+        declared_remainder_next = declared_remainder_next | declared_candidate[factor][16:0];
+      end
+  end
+
+  // Result. Each dividend is q P + r with r = 4 remainder + low bits, and
+  // 8 q + min(r, 8) marker bytes lie between B and its end. The range end
+  // is read again from the range, which the segment leaves alone until its
+  // end.
+  always_comb begin
+    lattice_offset[0] = {range_remainder, range_low};
+    lattice_offset[1] = {declared_remainder, declared_low};
+    past_marker[0] = range_remainder[16:1] != 16'd0;
+    past_marker[1] = declared_remainder[16:1] != 16'd0;
+    marker_bytes[0] = {1'b0, range_digits, 3'b000}
+                    + (past_marker[0] ? 20'd8 : {17'd0, lattice_offset[0][2:0]});
+    marker_bytes[1] = {5'd0, declared_digits, 3'b000}
+                    + (past_marker[1] ? 20'd8 : {17'd0, lattice_offset[1][2:0]});
+    held_end = '0;
+    for (int range = 0; range < OOO_RANGES; range++)
+      if (count_holder[range])
+        held_end = held_end | ranges[range][63:32];
+  end
+
+  always_ff @(posedge clk)
+    if (count_stage[5]) begin
+      count_stretch <= 22'({1'b0, count_span} - {2'b00, marker_bytes[0]} + {2'b00, marker_bytes[1]});
+      count_next_marker <= held_end - {13'd0, lattice_offset[0]}
+                         + (past_marker[0] ? {13'd0, period} : 32'd0);
+    end
+
+  assign count_use = tb_valid && tb_end && !tb_first && !tb_framing && !deferred && count_valid;
+
+  // the count serves exactly the jump over its range, from the declared end, with the lattice
+  always_ff @(posedge clk)
+    if (rst_n && count_use)
+      assert (jump && jump_target == held_end && end_expected == seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset}
+              && seg_markers && lattice);
+
+  // the next marker is the one that holds the range end or the first after it, on the old lattice
+  always_ff @(posedge clk)
+    if (rst_n && count_use)
+      assert (count_next_marker - held_end + 32'd7 < {13'd0, period}
+              && ((count_next_marker - next_marker) % {13'd0, period} == 32'd0
+                  || (next_marker - count_next_marker) % {13'd0, period} == 32'd0));
+
+  // with one marker or none in the stretch, and a next marker as the rules
+  // keep it, the release 1.0 forms are exact
+  always_ff @(posedge clk)
+    if (rst_n && count_use && !two_markers && next_marker - expected + 32'd7 < {13'd0, period})
+      assert (count_stretch == stretch_bytes && count_next_marker == next_marker_legacy);
+
+  // the operands' registers as a hit's first beat left them, and an armed
+  // count's dividends whole in 21 and 19 bits
+  always_ff @(posedge clk)
+    if (rst_n && count_stage[0] && seg_hit) begin
+      assert (beat_seq == seg_seq + 32'd8 && marker_distance == 20'(next_marker - beat_seq));
+      for (int range = 0; range < OOO_RANGES; range++) begin
+        if (range_live[range])
+          assert (start_left[range] == 24'(ranges[range][31:0] - beat_seq)
+                  && end_left[range] == 24'(ranges[range][63:32] - beat_seq));
+        if (count_ready && holder[range])
+          assert (ranges[range][63:32] == seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset} + {11'd0, held_span[20:0]}
+                  && ranges[range][63:32] - next_marker + {13'd0, period} == {11'd0, held_from_base}
+                  && seg_seq + 32'd8 + {{15{seg_declared_offset[16]}}, seg_declared_offset} - next_marker + {13'd0, period}
+                     == {13'd0, declared_from_base[18:0]});
+      end
+      if (count_ready)
+        assert ($onehot(holder));
+    end
+
+  // each remainder below the divisor
+  always_ff @(posedge clk)
+    if (rst_n && count_armed && |count_stage[5:1])
+      assert (range_remainder < odd_multiple[0][16:0] && declared_remainder < odd_multiple[0][16:0]);
+
+  // both divisions back at the same base, and the multiples as formed
+  always_ff @(posedge clk)
+    if (rst_n && count_armed && count_stage[5])
+      assert ({16'd0, range_digits} * {13'd0, period} + {13'd0, lattice_offset[0]} - {11'd0, count_span}
+              == {20'd0, declared_digits} * {13'd0, period} + {13'd0, lattice_offset[1]}
+              && period == {odd_multiple[0][16:0], 2'b00});
+
+  always_ff @(posedge clk)
+    if (rst_n && count_stage[1])
+      for (int index = 0; index < 8; index++)
+        assert (odd_multiple[index] == 20'(odd_multiple[0] * (2 * index + 1)));
+
   // carried positional state, kept by hit segments only
   always_ff @(posedge clk)
     if (end_deferred || (end_now && !tb_first)) begin
       expected <= jump ? jump_target : end_expected;
-      next_marker <= marker_jump ? marker_far : marker_near;
-      lattice <= lattice && !(jump && two_markers);
       ranges <= ranges_after;
       if (jump)
         mark_whole <= 1'b0;
@@ -1204,12 +1505,10 @@
         expected <= add_count_up(beat_seq_now, beat_seq_now_up_count, tb_bytes);
       else if (tb_first && !carry)
         expected <= stored_state[31:0];
-      next_marker <= next_marker_after;
       if (tb_first && !carry_state) begin
         interval <= stored_state[111:96];
         period <= {1'b0, stored_state[111:96], 2'b00} + 19'd8;
       end
-      lattice <= beat_lattice;
       mark_copy <= beat_in_order ? copy_now : beat_mark_copy;
       mark_equal <= beat_in_order ? equal_now : beat_mark_equal;
       mark_whole <= beat_in_order ? whole_now : beat_mark_whole;
@@ -1218,6 +1517,28 @@
           ranges[range] <= stored_from_table ? '0 : stored_ranges[range];
     end
 
+  // release 1.0 next state, and the count's values in its place at a counted end
+  always_comb begin
+    next_marker_legacy = next_marker;
+    if (end_deferred || (end_now && !tb_first))
+      next_marker_legacy = marker_jump ? marker_far : marker_near;
+    else if (tb_valid && beat_hit)
+      next_marker_legacy = next_marker_after;
+  end
+
+  always_comb begin
+    lattice_legacy = lattice;
+    if (end_deferred || (end_now && !tb_first))
+      lattice_legacy = lattice && !(jump && two_markers);
+    else if (tb_valid && beat_hit)
+      lattice_legacy = beat_lattice;
+  end
+
+  always_ff @(posedge clk) begin
+    next_marker <= count_use ? count_next_marker : next_marker_legacy;
+    lattice <= count_use ? 1'b1 : lattice_legacy;
+  end
+
   assign final_expected = expected;
   assign final_next_marker = next_marker;
   assign final_interval = interval;
@@ -1256,6 +1577,10 @@
     load_ahs = stored_ahs;
   end
 
+  // release 1.0 jump outputs
+  always_comb pt_stretch_legacy = stretch_bytes;
+  always_comb pt_two_markers_legacy = jump && two_markers;
+
   // to the header assembler
   always_ff @(posedge clk)
     if (!rst_n) begin
@@ -1290,8 +1615,8 @@
     pt_mark_index <= marker_index;
     pt_processed <= processed;
     pt_jump <= jump;
-    pt_stretch <= stretch_bytes;
-    pt_two_markers <= jump && two_markers;
+    pt_stretch <= count_use ? count_stretch : pt_stretch_legacy;
+    pt_two_markers <= pt_two_markers_legacy && !count_use;
     pt_stretch_seq <= end_expected;
     pt_end_expected <= jump ? jump_target[10:0] : end_expected[10:0];
     if (tb_valid && tb_first) begin
diff -ru a/rtl/track_core.sv b/rtl/track_core.sv
--- a/rtl/track_core.sv	2026-12-26 22:33:33.546942863 +0000
+++ b/rtl/track_core.sv	2026-12-26 22:33:33.552654013 +0000
@@ -17,9 +17,7 @@
   input  logic [15:0]  a1_src_port,
   input  logic [15:0]  a1_dst_port,
   input  logic [31:0]  a1_seq,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic [15:0]  a1_len,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [127:0] a1_way0,
   input  logic [127:0] a1_way1,
 
@@ -87,10 +85,12 @@
   logic         second_hit;
   logic [8:0]   second_session;
   logic [31:0]  second_seq;
+  logic [15:0]  second_len;
   logic [2:0]   second_flags;
   logic         third_hit;
   logic [8:0]   third_session;
   logic [31:0]  third_seq;
+  logic [15:0]  third_len;
   logic [31:3]  third_seq_up;
   logic [31:5]  third_seq_up_count;
   logic [31:0]  third_back;
@@ -237,18 +237,20 @@
     .markers       (lookup_markers)
   );
 
-  // The segment length is not needed: the tracker counts the bytes of the
-  // beats, which also gives the shorter length of a framing error. The
-  // start's negated forms are registered beside it, so the tracker adds
+  // The tracker counts the bytes of the beats, which also gives the shorter
+  // length of a framing error, and seg_len serves only the marker count.
+  // The start's negated forms are registered beside it, so the tracker adds
   // them to the stored state without a subtract of its own.
   always_ff @(posedge clk) begin
     second_hit <= lookup_hit;
     second_session <= lookup_session;
     second_seq <= a1_seq;
+    second_len <= a1_len;
     second_flags <= {lookup_markers, lookup_data_digest, lookup_header_digest};
     third_hit <= second_hit;
     third_session <= second_session;
     third_seq <= second_seq;
+    third_len <= second_len;
     third_seq_up <= second_seq[31:3] + 29'd1;
     third_seq_up_count <= second_seq[31:5] + 27'd1;
     third_back <= 32'd0 - second_seq - 32'd8;
@@ -430,6 +432,7 @@
     .lookup_hit           (third_hit),
     .lookup_session       (third_session),
     .lookup_seq           (third_seq),
+    .lookup_length        (third_len),
     .lookup_seq_up        (third_seq_up),
     .lookup_seq_up_count  (third_seq_up_count),
     .lookup_back          (third_back),
