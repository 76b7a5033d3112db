// Open headers cut by a segment end: 64 slots, each one word of the
// straddle macro plus a directory entry in flops. A segment end picks its
// slot on its write-back edge, and the directory flops and the write queue
// take the change one edge later, so the lookup, the read side and the next
// pick all look at that pending change as well. Ranks order the open slots
// by the time their header was opened, and a cut with all 64 open evicts
// rank 0.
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
  output logic         slot_stale,

  // the slot loaded on the last edge was evicted on that edge
  output logic         evict_loaded,

  // segment end
  input  logic         save_valid,
  input  logic         free_valid,
  input  logic [8:0]   op_session,
  input  logic         op_slot_valid,
  input  logic [5:0]   op_slot,
  input  logic         op_fresh,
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
  logic [6:0]         held;

  // change picked on the last edge, landing on the coming one
  logic               event_write;
  logic               event_free;
  logic               event_grow;
  logic               event_leaves;
  logic               event_update;
  logic               event_fresh;
  logic [5:0]         event_slot;
  logic [63:0]        event_hot;
  logic [8:0]         event_session;
  logic [63:0]        event_word;
  logic [15:0]        event_lun;
  logic [7:0]         event_ahs;
  logic [10:0]        event_span;
  logic [5:0]         event_rank;

  // clear whose rank drop lands on the coming edge
  logic               pending_clear;
  logic [5:0]         pending_rank;

  // pick
  logic               any_free;
  logic [63:0]        free_hot;
  logic [5:0]         free_slot;
  logic [63:0]        oldest_hot;
  logic [5:0]         oldest_slot;
  logic               do_allocate;
  logic               do_evict;
  logic               victim_cleared;
  logic [5:0]         target_slot;
  logic [63:0]        target_hot;

  // landing
  logic               renew;
  logic [5:0]         renew_rank;
  logic [5:0]         target_rank;
  logic [5:0]         op_rank;
  logic [5:0]         op_rank_after;
  logic [63:0]        touched;
  logic [63:0]        clear_hit;
  logic               clear_target;
  logic               clear_any;
  logic [63:0]        drop_pending;
  logic [63:0]        drop_target;
  logic [5:0]         clear_rank;
  logic [1:0]         clear_drop;

  // ownership check
  logic               pending_here;
  logic               view_owned;
  logic [8:0]         view_owner;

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
  logic [5:0]         found0;
  logic [5:0]         found1;
  logic [5:0]         found_slot;
  logic               pending0;
  logic               pending1;
  logic               second_valid;
  logic [8:0]         second_session;
  logic [5:0]         second_slot;
  logic [5:0]         second_read_slot;
  logic               own_pending;
  logic [5:0]         resolved;
  logic               resolved_valid;
  logic               held_valid;
  logic [63:0]        held_word;
  logic [8:0]         third_session;
  logic               third_valid;
  logic [5:0]         third_slot;
  logic [15:0]        third_lun;
  logic [7:0]         third_ahs;
  logic [10:0]        third_span;
  logic               third_read_ok;
  logic               third_forward;
  logic [63:0]        third_word;
  logic [63:0]        read_data;

  // owner match for the lookup, both ways at once, with the way picked last
  always_comb begin
    found0 = '0;
    found1 = '0;
    for (int entry = 0; entry < 64; entry++) begin
      match0[entry] = owned[entry] && owner[entry] == lookup_session0;
      match1[entry] = owned[entry] && owner[entry] == lookup_session1;
      if (match0[entry])
        found0 = found0 | entry[5:0];
      if (match1[entry])
        found1 = found1 | entry[5:0];
    end
  end

  assign found_slot = lookup_hit0 ? found0 : found1;
  assign pending0 = event_write && event_session == lookup_session0;
  assign pending1 = event_write && event_session == lookup_session1;

  // Slot choice for a new header, from the flops alone. Saves are at least
  // two edges apart, so no change is pending when a save is picked, and a
  // full directory has no rank drop pending either. The first free slot
  // takes the and of the owned bits below it from a prefix tree, since a
  // chain through all 64 slots would set the write-back's cycle.
  always_comb begin
    logic [63:0] owned_below;
    owned_below = owned;
    for (int step = 1; step < 64; step = step * 2)
      for (int entry = 63; entry >= step; entry--)
        owned_below[entry] = owned_below[entry] && owned_below[entry - step];
    free_slot = '0;
    oldest_slot = '0;
    for (int entry = 0; entry < 64; entry++) begin
      free_hot[entry] = !owned[entry] && (entry == 0 || owned_below[entry == 0 ? 0 : entry - 1]);
      oldest_hot[entry] = owned[entry] && rank[entry] == 6'd0;
      if (free_hot[entry])
        free_slot = free_slot | entry[5:0];
      if (oldest_hot[entry])
        oldest_slot = oldest_slot | entry[5:0];
    end
    any_free = !owned_below[63];
  end

  // the pick is the lowest free slot
  always_ff @(posedge clk)
    if (rst_n)
      assert (any_free == !(&owned)
              && (!any_free || (!owned[free_slot] && (owned | ~((64'd1 << free_slot) - 64'd1)) == '1)));

  // The segment's slot is its own until its session's write-back: every
  // eviction reaches it before then, and a session write cancels the
  // write-back. So the slot valid from the tracker stands for ownership,
  // and the assertion below checks it against the directory.
  assign do_allocate = save_valid && !op_slot_valid;
  assign do_evict = do_allocate && !any_free;
  assign victim_cleared = |(oldest_hot & clear_hit);
  assign target_slot = op_slot_valid ? op_slot : any_free ? free_slot : oldest_slot;
  assign save_slot = target_slot;

  always_comb
    for (int entry = 0; entry < 64; entry++)
      if (op_slot_valid)
        target_hot[entry] = op_slot == entry[5:0];
      else
        target_hot[entry] = any_free ? free_hot[entry] : oldest_hot[entry];

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_write <= 1'b0;
      event_free <= 1'b0;
      event_grow <= 1'b0;
      event_leaves <= 1'b0;
      evict_loaded <= 1'b0;
    end else begin
      event_write <= save_valid;
      event_free <= free_valid && op_slot_valid;
      event_grow <= do_allocate && (any_free || victim_cleared);
      event_leaves <= (free_valid && op_slot_valid)
                   || (save_valid && (op_slot_valid ? op_fresh : do_evict && !victim_cleared));
      evict_loaded <= do_evict && third_valid && oldest_slot == third_slot;
    end

  // The rank that the pending change's slot has after the pick edge. Only a
  // slot named by the segment can leave with younger slots behind it, since
  // an evicted slot has rank 0, so the rank is taken from op_slot, a
  // register, and not through the 64 target flags.
  always_comb begin
    op_rank = rank[op_slot];
    if (renew && event_slot == op_slot)
      op_rank_after = renew_rank;
    else
      op_rank_after = op_rank - {5'd0, pending_clear && op_rank > pending_rank}
                    - {5'd0, event_leaves && op_rank > event_rank};
  end

  always_ff @(posedge clk) begin
    event_update <= op_slot_valid;
    event_rank <= op_slot_valid ? op_rank_after : 6'd0;
    event_fresh <= op_fresh;
    event_slot <= target_slot;
    event_hot <= target_hot;
    event_session <= op_session;
    event_word <= op_word;
    event_lun <= op_lun;
    event_ahs <= op_ahs;
    event_span <= op_span;
  end

  // The pending change lands before a session write on the same edge, so
  // the write clears the slot it has just given its own session.
  assign renew = event_write && (!event_update || event_fresh);
  assign renew_rank = 6'(event_leaves ? held - 7'd1 : held);
  assign clear_target = clear_valid && event_write && event_session == clear_session;

  // the registered rank is the target slot's whenever a slot leaves
  always_comb begin
    target_rank = '0;
    for (int entry = 0; entry < 64; entry++)
      if (event_hot[entry])
        target_rank = target_rank | rank[entry];
  end

  always_ff @(posedge clk)
    if (rst_n)
      assert (!event_leaves || event_rank == target_rank);

  always_comb
    for (int entry = 0; entry < 64; entry++) begin
      touched[entry] = (event_write || event_free) && event_hot[entry];
      clear_hit[entry] = touched[entry] ? event_write && clear_target
                                        : clear_valid && owned[entry] && owner[entry] == clear_session;
      drop_pending[entry] = pending_clear && rank[entry] > pending_rank;
      drop_target[entry] = event_leaves && rank[entry] > event_rank;
    end

  // The cleared slot's rank after this edge, for the drop on the next one.
  // A slot renewed on this edge and cleared at once sits on top, so its
  // clear drops nothing.
  always_comb begin
    clear_rank = '0;
    clear_drop = '0;
    for (int entry = 0; entry < 64; entry++)
      if (clear_hit[entry]) begin
        clear_rank = clear_rank | rank[entry];
        clear_drop = clear_drop | {drop_pending[entry] && drop_target[entry],
                                   drop_pending[entry] != drop_target[entry]};
      end
    clear_any = |clear_hit;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      owned <= '0;
      held <= '0;
      pending_clear <= 1'b0;
    end else begin
      for (int entry = 0; entry < 64; entry++)
        if (touched[entry])
          owned[entry] <= event_write && !clear_hit[entry];
        else if (clear_hit[entry])
          owned[entry] <= 1'b0;
      held <= held + {6'd0, event_grow} - {6'd0, event_free} - {6'd0, clear_any};
      pending_clear <= clear_any && !(renew && clear_target);
    end

  always_ff @(posedge clk)
    pending_rank <= clear_rank - {4'd0, clear_drop};

  // Ranks count the open slots opened earlier. A slot that leaves lowers
  // every younger rank, and a header opened by the change goes to the end,
  // also when its session keeps the slot it had. A clear lowers the ranks
  // one edge late, so a rank read in between counts the cleared slot too.
  always_ff @(posedge clk)
    if (!rst_n)
      rank <= '0;
    else
      for (int entry = 0; entry < 64; entry++)
        if (renew && event_hot[entry])
          rank[entry] <= renew_rank;
        else
          rank[entry] <= rank[entry] - {5'd0, drop_pending[entry]} - {5'd0, drop_target[entry]};

  always_ff @(posedge clk)
    for (int entry = 0; entry < 64; entry++)
      if (event_write && event_hot[entry]) begin
        owner[entry] <= event_session;
        lun[entry] <= event_lun;
        ahs[entry] <= event_ahs;
        span[entry] <= event_span;
      end

  assign open_slots = held + {6'd0, event_grow} - {6'd0, event_free};

  // write queue: drain the head, then append the pending change's word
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
    if (event_write && kept < 2) begin
      next_valid[kept] = 1'b1;
      next_slot[kept] = event_slot;
      next_word[kept] = event_word;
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

  // A2: a header given to the session on the lookup edge is taken from the
  // pending change, since the lookup's owner match missed it
  always_ff @(posedge clk)
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= lookup_read;

  always_ff @(posedge clk) begin
    second_session <= lookup_session;
    second_slot <= (lookup_hit0 ? pending0 : pending1) ? event_slot : found_slot;
    second_read_slot <= found_slot;
  end

  // A3: the slot as it stands after A3, with its fields and the newest
  // word written to it that the read on A2 missed
  assign own_pending = event_write && event_session == second_session;
  assign resolved = own_pending ? event_slot : second_slot;
  assign resolved_valid = own_pending
                       || (owned[second_slot] && owner[second_slot] == second_session
                           && !((event_write || event_free) && event_slot == second_slot));

  // Without a change of its own, the session's slot is the one found at A2,
  // so the selects below use it and leave the session compare to the end.
  always_comb begin
    held_valid = own_pending;
    held_word = event_word;
    for (int entry = 0; entry < 2; entry++)
      if (!own_pending && queue_valid[entry] && queue_slot[entry] == second_slot) begin
        held_valid = 1'b1;
        held_word = queue_word[entry];
      end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      third_valid <= 1'b0;
    else
      third_valid <= second_valid && resolved_valid
                  && !(clear_valid && clear_session == second_session);

  always_ff @(posedge clk) begin
    third_session <= second_session;
    third_slot <= resolved;
    third_lun <= own_pending ? event_lun : lun[second_slot];
    third_ahs <= own_pending ? event_ahs : ahs[second_slot];
    third_span <= own_pending ? event_span : span[second_slot];
    third_read_ok <= own_pending ? second_read_slot == event_slot : second_read_slot == second_slot;
    third_forward <= held_valid;
    third_word <= held_word;
  end

  // Tracker's first cycle: only a change picked on A3 is left to apply.
  // One of the session's own would mean a segment that follows its own
  // session, which takes the slot from the tracker instead (slot_stale).
  always_comb begin
    slot = third_slot;
    slot_valid = third_valid
              && !(event_slot == third_slot
                   && (event_free || (event_write && event_session != third_session)));
    slot_lun = third_lun;
    slot_ahs = third_ahs;
    slot_span = third_span;
    slot_stale = event_write && event_session == third_session;
    if (third_forward)
      slot_word = third_word;
    else if (third_read_ok)
      slot_word = read_data;
    else
      slot_word = '0;
  end

  // Every save is two or more edges after the change before it, and a
  // segment's slot still names its session when the segment ends.
  assign pending_here = (event_write || event_free) && event_slot == op_slot;
  assign view_owned = pending_here ? event_write : owned[op_slot];
  assign view_owner = pending_here ? event_session : owner[op_slot];

  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(save_valid && (event_write || event_free)));
      assert (!((save_valid || free_valid) && op_slot_valid) || (view_owned && view_owner == op_session));
    end

endmodule
