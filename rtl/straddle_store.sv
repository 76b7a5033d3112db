// Open headers cut by a segment end: 64 slots, each one word of the
// straddle macro plus a directory entry in flops. The lookup matches both
// ways' sessions against the owners before A2, so the slot word is read at
// A2, and slot changes made up to the tracker's first cycle are taken in.
// A save with all 64 slots open evicts the lowest rank, which is the header
// opened earliest.
module straddle_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // lookup in the cycle before A2
  input  logic         lookup_read,
  input  logic         lookup_hit0,
  input  logic [8:0]   lookup_session0,
  input  logic [8:0]   lookup_session1,
  input  logic [8:0]   lookup_session,

  // slot of the looked-up session, in the cycle after A3
  output logic         slot_valid,
  output logic [5:0]   slot,
  output logic [63:0]  slot_word,
  output logic [15:0]  slot_lun,
  output logic [7:0]   slot_ahs,
  output logic [10:0]  slot_span,

  // eviction made on the last edge
  output logic         evict_valid,
  output logic [5:0]   evict_slot,

  // segment end
  input  logic         save_valid,
  input  logic         free_valid,
  input  logic [8:0]   op_session,
  input  logic         op_slot_valid,
  input  logic [5:0]   op_slot,
  input  logic [63:0]  op_word,
  input  logic [15:0]  op_lun,
  input  logic [7:0]   op_ahs,
  input  logic [10:0]  op_span,

  // session write from the table bus, on the coming edge
  input  logic         clear_valid,
  input  logic [8:0]   clear_session,

  output logic [5:0]   save_slot,
  output logic [6:0]   open_slots,

  // BIST
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic [1:0]   bist_data,
  input  logic [1:0]   bist_mask,
  input  logic         bist_compare,
  input  logic [1:0]   bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // directory
  logic [63:0]        owned;
  logic [63:0][8:0]   owner;
  logic [63:0][5:0]   rank;
  logic [63:0][15:0]  lun;
  logic [63:0][7:0]   ahs;
  logic [63:0][10:0]  span;
  logic [6:0]         open_count;

  // op resolution
  logic               op_owned;
  logic               any_free;
  logic [5:0]         free_slot;
  logic [5:0]         oldest_slot;
  logic               do_update;
  logic               do_allocate;
  logic               do_evict;
  logic [5:0]         target_slot;
  logic               do_free;
  logic               clear_found;
  logic [5:0]         clear_slot;
  logic               clear_free;
  logic [6:0]         next_count;

  // last edge's allocation
  logic               event_allocate;
  logic [8:0]         event_session;
  logic [5:0]         event_slot;
  logic               event_evict;

  // write queue
  logic [1:0]         queue_valid;
  logic [1:0][5:0]    queue_slot;
  logic [1:0][63:0]   queue_word;
  logic               queue_drain;
  logic [1:0]         next_valid;
  logic [1:0][5:0]    next_slot;
  logic [1:0][63:0]   next_word;

  // lookup pipeline
  logic [63:0]        match0;
  logic [63:0]        match1;
  logic [63:0]        match;
  logic [5:0]         found_slot;
  logic               second_valid;
  logic [8:0]         second_session;
  logic [5:0]         second_slot;
  logic [5:0]         second_read_slot;
  logic [5:0]         second_resolved;
  logic [8:0]         third_session;
  logic [5:0]         third_slot;
  logic [5:0]         third_read_slot;
  logic               caught_valid;
  logic [5:0]         caught_slot;
  logic [63:0]        caught_word;
  logic [63:0]        read_data;

  // owner match for the lookup, both ways at once
  always_comb
    for (int entry = 0; entry < 64; entry++) begin
      match0[entry] = owned[entry] && owner[entry] == lookup_session0;
      match1[entry] = owned[entry] && owner[entry] == lookup_session1;
    end

  assign match = lookup_hit0 ? match0 : match1;

  always_comb begin
    found_slot = '0;
    for (int entry = 0; entry < 64; entry++)
      if (match[entry])
        found_slot = found_slot | entry[5:0];
  end

  // slot choice for a new header
  always_comb begin
    any_free = 1'b0;
    free_slot = '0;
    oldest_slot = '0;
    for (int entry = 63; entry >= 0; entry--)
      if (!owned[entry]) begin
        any_free = 1'b1;
        free_slot = entry[5:0];
      end
    for (int entry = 0; entry < 64; entry++)
      if (owned[entry] && rank[entry] == 6'd0)
        oldest_slot = oldest_slot | entry[5:0];
  end

  always_comb begin
    clear_found = 1'b0;
    clear_slot = '0;
    for (int entry = 0; entry < 64; entry++)
      if (owned[entry] && owner[entry] == clear_session) begin
        clear_found = 1'b1;
        clear_slot = clear_slot | entry[5:0];
      end
  end

  // a slot changes only while it still names the segment's session
  assign op_owned = op_slot_valid && owned[op_slot] && owner[op_slot] == op_session;
  assign do_update = save_valid && op_owned;
  assign do_allocate = save_valid && !op_owned;
  assign do_evict = do_allocate && !any_free;
  assign target_slot = do_update ? op_slot : any_free ? free_slot : oldest_slot;
  assign do_free = free_valid && op_owned;
  assign clear_free = clear_valid && clear_found && !(do_evict && clear_slot == oldest_slot);

  assign next_count = open_count - {6'd0, do_free} - {6'd0, clear_free}
                    + {6'd0, do_allocate && !do_evict};

  always_ff @(posedge clk)
    if (!rst_n) begin
      owned <= '0;
      open_count <= '0;
    end else begin
      if (clear_free)
        owned[clear_slot] <= 1'b0;
      if (do_free)
        owned[op_slot] <= 1'b0;
      if (do_allocate)
        owned[target_slot] <= 1'b1;
      open_count <= next_count;
    end

  // Ranks count the open slots opened earlier. A freed or evicted slot
  // lowers every younger rank, and a new slot goes to the end.
  always_ff @(posedge clk)
    if (!rst_n)
      rank <= '0;
    else
      for (int entry = 0; entry < 64; entry++) begin
        if (do_allocate && entry == int'(target_slot))
          rank[entry] <= open_count[5:0] - {5'd0, clear_free} - {5'd0, do_evict};
        else
          rank[entry] <= rank[entry] - {5'd0, do_evict && owned[entry]}
                       - {5'd0, clear_free && rank[entry] > rank[clear_slot]}
                       - {5'd0, do_free && rank[entry] > rank[op_slot]};
      end

  always_ff @(posedge clk)
    if (save_valid) begin
      owner[target_slot] <= op_session;
      lun[target_slot] <= op_lun;
      ahs[target_slot] <= op_ahs;
      span[target_slot] <= op_span;
    end

  assign open_slots = open_count;
  assign save_slot = target_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_allocate <= 1'b0;
      event_evict <= 1'b0;
    end else begin
      event_allocate <= do_allocate;
      event_evict <= do_evict;
    end

  always_ff @(posedge clk) begin
    event_session <= op_session;
    event_slot <= target_slot;
  end

  assign evict_valid = event_evict;
  assign evict_slot = event_slot;

  // write queue: drain the head, then append
  assign queue_drain = queue_valid[0] && !lookup_read;

  always_comb begin
    int kept;
    next_valid = '0;
    next_slot = queue_slot;
    next_word = queue_word;
    kept = 0;
    for (int entry = 0; entry < 2; entry++)
      if (queue_valid[entry] && !(entry == 0 && queue_drain)) begin
        next_valid[kept] = 1'b1;
        next_slot[kept] = queue_slot[entry];
        next_word[kept] = queue_word[entry];
        kept = kept + 1;
      end
    if (save_valid && kept < 2) begin
      next_valid[kept] = 1'b1;
      next_slot[kept] = target_slot;
      next_word[kept] = op_word;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= next_valid;

  always_ff @(posedge clk) begin
    queue_slot <= next_slot;
    queue_word <= next_word;
  end

  // macro, slot s at address s
  sram_1p_512x64 u_strad (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (lookup_read || queue_drain),
    .write        (!lookup_read),
    .address      ({3'b000, lookup_read ? found_slot : queue_slot[0]}),
    .write_data   (queue_word[0]),
    .write_mask   ('1),
    .read_data    (read_data),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // lookup pipeline, with allocations made on A2 and A3 taken in
  always_ff @(posedge clk)
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= lookup_read;

  always_ff @(posedge clk) begin
    second_session <= lookup_session;
    second_slot <= found_slot;
    second_read_slot <= found_slot;
    third_session <= second_session;
    third_slot <= second_resolved;
    third_read_slot <= second_read_slot;
  end

  assign second_resolved = event_allocate && event_session == second_session ? event_slot : second_slot;

  always_ff @(posedge clk)
    if (!rst_n)
      caught_valid <= 1'b0;
    else if (second_valid)
      caught_valid <= queue_drain && queue_slot[0] == second_resolved;

  always_ff @(posedge clk)
    if (second_valid) begin
      caught_slot <= second_resolved;
      caught_word <= queue_word[0];
    end

  always_comb begin
    slot = event_allocate && event_session == third_session ? event_slot : third_slot;
    slot_valid = owned[slot] && owner[slot] == third_session;
    slot_lun = lun[slot];
    slot_ahs = ahs[slot];
    slot_span = span[slot];
    slot_word = read_data;
    if (third_read_slot != slot)
      slot_word = '0;
    if (caught_valid && caught_slot == slot)
      slot_word = caught_word;
    if (queue_valid[0] && queue_slot[0] == slot)
      slot_word = queue_word[0];
    if (queue_valid[1] && queue_slot[1] == slot)
      slot_word = queue_word[1];
  end

endmodule
