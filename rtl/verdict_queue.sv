// Verdict queue and east holding register. A verdict from the tracker's buffer register is offered
// on the port in the cycle it is pushed when nothing older waits, and is kept in the holding
// register when the buffer manager does not take it; later ones wait in the queue, so verdicts
// leave in push order. The queue
// also tells ingress whether one more beat can be taken: the verdicts held here and in the
// tracker's own buffer, plus the worst case of the beats in flight, the beat on the pins and the
// next one, must fit in the places we have.
module verdict_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vq_push,
  input  logic [8:0]  vq_session,
  input  logic [31:0] vq_offset,
  input  logic [5:0]  vq_opcode,
  input  logic [15:0] vq_lun,
  input  logic [31:0] vq_itt,
  input  logic [23:0] vq_length,
  input  logic        vq_drop,
  input  logic [3:0]  vq_reason,

  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [8:0]  vrd_session,
  output logic [31:0] vrd_offset,
  output logic [5:0]  vrd_opcode,
  output logic [15:0] vrd_lun,
  output logic [31:0] vrd_itt,
  output logic [23:0] vrd_length,
  output logic        vrd_drop,
  output logic [3:0]  vrd_reason,

  input  logic [4:0]  pending_verdicts,
  input  logic [2:0]  forming_verdicts,
  input  logic [1:0]  beat_weight,
  output logic        verdict_room,

  output logic [3:0]  vq_level,
  output logic        ev_verdict,
  output logic [3:0]  ev_reason
);

  // With verdicts formed a cycle after the tracker stage, a stream of two-beat segments keeps
  // eleven verdicts in flight in the worst case, and the tracker's buffer can add two more while
  // it pushes. Twelve entries besides the output register take that stream at one beat per cycle.
  localparam int DEPTH = 12;
  localparam int WIDTH = 124;
  localparam logic [3:0] LAST = 4'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;

  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] head_word;
  logic             held_valid;
  logic [WIDTH-1:0] held_word;
  logic             out_free;
  logic             queue_empty;
  logic             queue_write;
  logic             queue_read;
  logic             drain;
  logic [2:0]       backlog_bound;
  logic [2:0]       backlog;
  logic [3:0]       backlog_sum;
  logic [3:0]       backlog_next;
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
  assign queue_write = vq_push & held_valid & (~vrd_ready | ~queue_empty);
  assign queue_read = out_free & ~queue_empty;

  // Each entry sits behind its own clock gate, which saves a hold mux on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_write && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i])
      stored <= push_word;

    assign entry[i] = stored;
  end

  assign head_word = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (queue_write)
        write_pointer <= (write_pointer == LAST) ? 4'd0 : write_pointer + 4'd1;
      if (queue_read)
        read_pointer <= (read_pointer == LAST) ? 4'd0 : read_pointer + 4'd1;
      count <= count + {3'd0, queue_write} - {3'd0, queue_read};
    end

  // east holding register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_valid <= 1'b0;
    else if (out_free)
      held_valid <= ~queue_empty | vq_push;
    else if (~held_valid)
      held_valid <= vq_push & ~vrd_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      held_word <= '0;
    else if (out_free)
      held_word <= queue_empty ? push_word : head_word;
    else if (~held_valid)
      held_word <= push_word;

  // The tracker's buffer pushes its head every cycle, so it is empty whenever vq_push is low.
  // Otherwise we bound what it holds by the verdicts its beats could have formed.
  assign backlog = vq_push ? backlog_bound : 3'd0;
  assign backlog_sum = {1'b0, backlog} + {1'b0, forming_verdicts};
  assign backlog_next = (backlog_sum == 4'd0) ? 4'd0 : backlog_sum - {3'd0, vq_push};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      backlog_bound <= 3'd0;
    else if (backlog_next > 4'd7)
      backlog_bound <= 3'd7;
    else
      backlog_bound <= backlog_next[2:0];

  // Back-pressure. The next beat may be taken if the load from registers, less this edge's
  // drain, plus the beat on the pins and two for the next beat fits in DEPTH + 1 places. The
  // compares are made on the register side so that only a small select follows the pins.
  assign load = {2'd0, count} + {5'd0, held_valid} + {3'd0, backlog} + {1'b0, pending_verdicts};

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
