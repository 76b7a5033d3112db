// Verdict queue and east holding register. The tracking core pushes up to two verdicts a cycle,
// and the first is offered on the port in the cycle it is pushed when nothing older waits. A
// verdict that the buffer manager does not take goes to the holding register and later ones to
// the queue, so verdicts leave in push order. The queue also tells ingress whether one more beat
// can be taken: the verdicts held here, plus the most that the beats taken can still form, plus
// two for the next beat, must fit in the 13 places.
module verdict_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         vq_push,
  input  logic [8:0]   vq_session,
  input  logic [31:0]  vq_offset,
  input  logic [5:0]   vq_opcode,
  input  logic [15:0]  vq_lun,
  input  logic [31:0]  vq_itt,
  input  logic [23:0]  vq_length,
  input  logic         vq_drop,
  input  logic [3:0]   vq_reason,
  input  logic         vq_second_push,
  input  logic [123:0] vq_second_word,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [8:0]   vrd_session,
  output logic [31:0]  vrd_offset,
  output logic [5:0]   vrd_opcode,
  output logic [15:0]  vrd_lun,
  output logic [31:0]  vrd_itt,
  output logic [23:0]  vrd_length,
  output logic         vrd_drop,
  output logic [3:0]   vrd_reason,

  input  logic [4:0]   pending_verdicts,
  input  logic [1:0]   beat_weight,
  output logic         verdict_room,

  output logic [3:0]   vq_level,
  output logic         ev_verdict,
  output logic [3:0]   ev_reason
);

  // A stream of two-beat segments reserves nine places for its beats in flight and two for the
  // next beat. The other two of the 13 let verdicts formed two in a cycle wait without cutting
  // the rate.
  localparam int DEPTH = 12;
  localparam int WIDTH = 124;
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_pointer_after;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       count;
  logic [3:0]       count_less;
  logic [3:0]       count_more;
  logic [3:0]       count_most;

  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] head_word;
  logic             held_valid;
  logic             held_empty;
  logic [WIDTH-1:0] held_word;
  logic             held_load;
  logic             held_from_queue;
  logic             held_from_second;
  logic             out_free;
  logic             queue_empty;
  logic             first_queued;
  logic             second_queued;
  logic             skip;
  logic             queue_read;
  logic             drain;
  logic [5:0]       load;
  logic [3:0]       load_within;

  assign push_word = {vq_session, vq_offset, vq_opcode, vq_lun, vq_itt, vq_length, vq_drop, vq_reason};

  // The queue holds entries only while the holding register does, so a push with neither
  // waiting goes straight to the port.
  assign vrd_valid = held_valid | vq_push;
  assign {vrd_session, vrd_offset, vrd_opcode, vrd_lun, vrd_itt, vrd_length, vrd_drop, vrd_reason} =
    held_valid ? held_word : push_word;

  assign drain = vrd_valid & vrd_ready;
  assign out_free = held_valid & vrd_ready;
  assign queue_empty = count == 4'd0;
  assign queue_read = out_free & ~queue_empty;

  // Where the pushes go. The first verdict leaves, goes to the holding register or is queued,
  // and the second is queued unless the first leaves and the holding register is free.
  assign first_queued = vq_push & held_valid & (~vrd_ready | ~queue_empty);
  assign second_queued = vq_second_push & (held_valid | ~vrd_ready);

  // A second verdict queued alone is written one entry on, where it would sit behind the first,
  // and the read pointer skips the unused entry. The queue is always empty then, so nothing is
  // lost by the skip, and every entry takes its word by the write pointer alone, without waiting
  // for vrd_ready.
  assign skip = second_queued & ~first_queued;

  assign write_pointer_next = (write_pointer == LAST) ? 4'd0 : write_pointer + 4'd1;
  assign write_pointer_after = (write_pointer_next == LAST) ? 4'd0 : write_pointer_next + 4'd1;
  assign read_pointer_next = (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;

  // The count moves by -1 to 2 at an edge, and vrd_ready comes late, so the sums are made ahead.
  assign count_less = count - 4'd1;
  assign count_more = count + 4'd1;
  assign count_most = count + 4'd2;

  // Each entry sits behind its own clock gate, which saves a hold mux on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             first_here;
    logic [WIDTH-1:0] stored;

    assign first_here = write_pointer == 4'(i);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((first_queued && first_here) || (second_queued && write_pointer_next == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i])
      stored <= first_here ? push_word : vq_second_word;

    assign entry[i] = stored;
  end

  assign head_word = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (second_queued)
        write_pointer <= write_pointer_after;
      else if (first_queued)
        write_pointer <= write_pointer_next;
      if (skip)
        read_pointer <= write_pointer_next;
      else if (queue_read)
        read_pointer <= read_pointer_next;
      if (first_queued && second_queued)
        count <= queue_read ? count_more : count_most;
      else if (first_queued || second_queued)
        count <= queue_read ? count : count_more;
      else if (queue_read)
        count <= count_less;
    end

  // east holding register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_valid <= 1'b0;
    else if (out_free)
      held_valid <= ~queue_empty | vq_push;
    else if (~held_valid)
      held_valid <= vrd_ready ? vq_second_push : vq_push;

  // The word takes one of three sources, and its selects come from held_empty, an inverted copy
  // of held_valid, so that held_valid drives the port mux and little else. The copy is inverted
  // so that synthesis does not merge the two registers.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_empty <= 1'b1;
    else if (out_free)
      held_empty <= queue_empty & ~vq_push;
    else if (~held_valid)
      held_empty <= vrd_ready ? ~vq_second_push : ~vq_push;

  assign held_load = held_empty | vrd_ready;
  assign held_from_queue = ~held_empty & ~queue_empty;
  assign held_from_second = held_empty & vrd_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_word <= '0;
    else if (held_load)
      held_word <= held_from_queue ? head_word : held_from_second ? vq_second_word : push_word;

  // queue overflow and the valid copy
  always_ff @(posedge clk)
    if (rst_n) begin
      assert ({1'b0, count} + {4'd0, first_queued} + {4'd0, second_queued}
              <= 5'(DEPTH) + {4'd0, queue_read});
      assert (held_empty == !held_valid);
    end

  // Back-pressure. The next beat may be taken if the load from registers, less this edge's
  // drain, plus the beat on the pins and two for the next beat fits in DEPTH + 1 places. The
  // pending count covers every beat until the edge that pushes its verdicts, so the load takes
  // the pushed verdicts from their valid bits. The compares are made on the register side so
  // that only a small select follows the pins.
  assign load = {2'd0, count} + {5'd0, held_valid} + {5'd0, vq_push} + {5'd0, vq_second_push}
              + {1'b0, pending_verdicts};

  for (genvar k = 0; k < 4; k++) begin : g_load
    assign load_within[k] = load <= 6'(DEPTH - 3 + k);
  end

  assign verdict_room = load_within[{1'b0, drain} + 2'd2 - beat_weight];

  assign vq_level = count + {3'd0, held_valid};

  // counter events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ev_verdict <= 1'b0;
      ev_reason <= 4'd0;
    end else begin
      ev_verdict <= drain;
      ev_reason <= vrd_reason;
    end

endmodule
