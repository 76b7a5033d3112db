// Out-of-order ranges, one single-port 512x64 macro per range, all at the
// session address. The lookup read at A2 always gets the port, and segment
// write-backs wait in a two-entry queue that the lookup reads forward from.
// A session write from the table bus marks the session stale instead of
// writing the macros, so the commit never waits for the port. The forwarding
// choice is registered a cycle ahead, and a write-back clears its stale flag
// on the edge after it is written to the macros, with the reads looking past
// the pending clear, so the late write-back from the tracker reaches neither
// the output select nor the 512 flags.
module range_store #(
  parameter int OOO_RANGES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // lookup: address in the cycle before A2, ranges in the cycle after A3
  input  logic                        lookup_read,
  input  logic [8:0]                  lookup_session,
  input  logic                        lookup_hit0,
  input  logic [8:0]                  lookup_session0,
  input  logic [8:0]                  lookup_session1,
  output logic [OOO_RANGES-1:0][63:0] lookup_ranges,

  // segment write-back
  input  logic                        write_valid,
  input  logic [8:0]                  write_session,
  input  logic [OOO_RANGES-1:0][63:0] write_ranges,

  // session write from the table bus, on the coming edge
  input  logic                        clear_valid,
  input  logic [8:0]                  clear_session,

  // table access
  input  logic                        table_request,
  input  logic                        table_write,
  input  logic [1:0]                  table_range,
  input  logic [8:0]                  table_session,
  input  logic [63:0]                 table_wdata,
  output logic                        table_grant,
  output logic [63:0]                 table_rdata,

  // BIST
  input  logic                        bist_enable,
  input  logic                        bist_access,
  input  logic                        bist_write,
  input  logic [8:0]                  bist_address,
  input  logic [1:0]                  bist_data,
  input  logic [1:0]                  bist_mask,
  input  logic                        bist_compare,
  input  logic [1:0]                  bist_expect,
  input  logic                        bist_clear,
  output logic [2:0]                  bist_fail
);

  logic [1:0]                        queue_valid;
  logic [1:0][8:0]                   queue_session;
  logic [1:0][OOO_RANGES-1:0][63:0]  queue_ranges;
  logic [1:0]                        next_valid;
  logic [1:0][8:0]                   next_session;
  logic [1:0][OOO_RANGES-1:0][63:0]  next_ranges;
  logic                              queue_drain;

  logic [511:0]                      stale;
  logic                              table_stale;
  logic                              clean_valid;
  logic [8:0]                        clean_session;

  logic                              macro_enable;
  logic                              macro_write;
  logic [8:0]                        macro_address;
  logic [OOO_RANGES-1:0][63:0]       macro_wdata;
  logic [OOO_RANGES-1:0][63:0]       macro_mask;
  logic [OOO_RANGES-1:0][63:0]       read_data;

  logic                              table_go;
  logic [1:0]                        table_read_range;
  logic                              table_read_stale;

  logic                              second_valid;
  logic [8:0]                        second_session;
  logic                              second_stale;
  logic                              caught_valid;
  logic [OOO_RANGES-1:0][63:0]       caught_ranges;
  logic                              caught_next;
  logic [1:0]                        match_next;
  logic [1:0]                        pick_queue;
  logic                              pick_caught;
  logic                              pick_read;
  logic [1:0]                        pick_queue_n;
  logic                              pick_caught_n;
  logic                              pick_read_n;

  // port use: lookup, then the queue head, then the table
  assign queue_drain = queue_valid[0] && !lookup_read;
  assign table_go = table_request && !lookup_read && !queue_valid[0] && !write_valid;
  assign table_grant = table_go;
  assign table_stale = stale[table_session] && !(clean_valid && clean_session == table_session);

  always_comb begin
    macro_enable = lookup_read || queue_drain || table_go;
    macro_write = !lookup_read && (queue_drain || table_write);
    macro_address = lookup_read ? lookup_session : queue_drain ? queue_session[0] : table_session;
    for (int range = 0; range < OOO_RANGES; range++) begin
      macro_wdata[range] = '0;
      macro_mask[range] = '1;
      if (queue_drain)
        macro_wdata[range] = queue_ranges[0][range];
      else if (range == int'(table_range))
        macro_wdata[range] = table_wdata;
      else if (!table_stale)
        macro_mask[range] = '0;
    end
  end

  // macros
  sram_1p_512x64 u_ooo_0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (macro_enable),
    .write        (macro_write),
    .address      (macro_address),
    .write_data   (macro_wdata[0]),
    .write_mask   (macro_mask[0]),
    .read_data    (read_data[0]),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  if (OOO_RANGES > 1) begin : g_ooo_1
    sram_1p_512x64 u_ooo_1 (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (macro_enable),
      .write        (macro_write),
      .address      (macro_address),
      .write_data   (macro_wdata[1]),
      .write_mask   (macro_mask[1]),
      .read_data    (read_data[1]),
      .bist_enable  (bist_enable),
      .bist_access  (bist_access),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_mask    (bist_mask),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[1])
    );
  end else begin : g_no_ooo_1
    assign bist_fail[1] = 1'b0;
  end

  if (OOO_RANGES > 2) begin : g_ooo_2
    sram_1p_512x64 u_ooo_2 (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (macro_enable),
      .write        (macro_write),
      .address      (macro_address),
      .write_data   (macro_wdata[2]),
      .write_mask   (macro_mask[2]),
      .read_data    (read_data[2]),
      .bist_enable  (bist_enable),
      .bist_access  (bist_access),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_mask    (bist_mask),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[2])
    );
  end else begin : g_no_ooo_2
    assign bist_fail[2] = 1'b0;
  end

  // write queue: drain the head, drop a cleared session, then append
  always_comb begin
    int kept;
    next_valid = '0;
    next_session = queue_session;
    next_ranges = queue_ranges;
    kept = 0;
    for (int entry = 0; entry < 2; entry++)
      if (queue_valid[entry] && !(entry == 0 && queue_drain)
          && !(clear_valid && queue_session[entry] == clear_session)) begin
        next_valid[kept] = 1'b1;
        next_session[kept] = queue_session[entry];
        next_ranges[kept] = queue_ranges[entry];
        kept = kept + 1;
      end
    if (write_valid && kept < 2) begin
      next_valid[kept] = 1'b1;
      next_session[kept] = write_session;
      next_ranges[kept] = write_ranges;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= next_valid;

  always_ff @(posedge clk) begin
    queue_session <= next_session;
    queue_ranges <= next_ranges;
  end

  // Stale flags. A write-back's clear lands on the edge after its macro
  // write, ahead of that edge's own changes, and a session write on the
  // macro write's edge cancels it, since that write is the newer.
  always_ff @(posedge clk) begin
    clean_valid <= queue_drain && !(clear_valid && clear_session == queue_session[0]);
    clean_session <= queue_session[0];
  end

  // The flags and the clear behind them have no reset, because a core reset
  // keeps the macros and only the flags tell which of their entries a session
  // write has cleared. At power-up they are as undefined as the macros, and
  // the session write that starts a session sets its flag. The clear is known
  // from the second edge of a core reset, once the queue is empty.
  always_ff @(posedge clk) begin
    if (clean_valid)
      stale[clean_session] <= 1'b0;
    if (clear_valid)
      stale[clear_session] <= 1'b1;
    if (table_go && table_write)
      stale[table_session] <= 1'b0;
  end

  // table read data, two cycles after the grant
  always_ff @(posedge clk)
    if (table_go) begin
      table_read_range <= table_range;
      table_read_stale <= table_stale;
    end

  always_comb begin
    table_rdata = '0;
    for (int range = 0; range < OOO_RANGES; range++)
      if (int'(table_read_range) == range && !table_read_stale)
        table_rdata = read_data[range];
  end

  // lookup pipeline
  always_ff @(posedge clk)
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= lookup_read;

  always_ff @(posedge clk) begin
    second_session <= lookup_session;
    // read for both ways' sessions and picked by the way last
    second_stale <= lookup_hit0 ? stale[lookup_session0] && !(clean_valid && clean_session == lookup_session0)
                                : stale[lookup_session1] && !(clean_valid && clean_session == lookup_session1);
  end

  // the queue head written on A3 is caught for the lookup of the same session
  assign caught_next = second_valid ? queue_drain && queue_session[0] == second_session : caught_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      caught_valid <= 1'b0;
    else
      caught_valid <= caught_next;

  always_ff @(posedge clk)
    if (second_valid)
      caught_ranges <= queue_ranges[0];

  // Lookup forwarding: the newer queue entry, the older, the caught head,
  // then the read data unless stale. The choice is made one-hot a cycle
  // ahead from the queue's next state. The even and the odd ranges have a
  // copy each, the odd one held inverted so that synthesis keeps both.
  always_comb
    for (int entry = 0; entry < 2; entry++)
      match_next[entry] = next_valid[entry] && next_session[entry] == second_session;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pick_queue <= '0;
      pick_caught <= 1'b0;
      pick_read <= 1'b0;
      pick_queue_n <= '1;
      pick_caught_n <= 1'b1;
      pick_read_n <= 1'b1;
    end else begin
      pick_queue[1] <= match_next[1];
      pick_queue[0] <= !match_next[1] && match_next[0];
      pick_caught <= !(|match_next) && caught_next;
      pick_read <= !(|match_next) && !caught_next && !second_stale;
      pick_queue_n <= ~{match_next[1], !match_next[1] && match_next[0]};
      pick_caught_n <= !(!(|match_next) && caught_next);
      pick_read_n <= !(!(|match_next) && !caught_next && !second_stale);
    end

  always_comb
    for (int range = 0; range < OOO_RANGES; range++)
      if (range % 2 == 0)
        lookup_ranges[range] = ({64{pick_queue[1]}} & queue_ranges[1][range])
                             | ({64{pick_queue[0]}} & queue_ranges[0][range])
                             | ({64{pick_caught}} & caught_ranges[range])
                             | ({64{pick_read}} & read_data[range]);
      else
        lookup_ranges[range] = ({64{!pick_queue_n[1]}} & queue_ranges[1][range])
                             | ({64{!pick_queue_n[0]}} & queue_ranges[0][range])
                             | ({64{!pick_caught_n}} & caught_ranges[range])
                             | ({64{!pick_read_n}} & read_data[range]);

endmodule
