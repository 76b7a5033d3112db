// Memory BIST controller. While mbist_en is high we run March C- over 512
// addresses with a checkerboard and then a solid background, followed by a
// bit-mask pass, on one BIST bus shared by every macro. Each wrapper compares
// its own read register two edges after the read and keeps a sticky fail bit,
// and the 256-word wrapper masks the upper half of the address range itself.
module mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic [11:0] mbist_fail_bits,
  output logic        mbist_active,
  output logic        mbist_done,
  output logic        mbist_fail,

  output logic        bist_enable,
  output logic        bist_access,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic [1:0]  bist_data,
  output logic [1:0]  bist_mask,
  output logic        bist_compare,
  output logic [1:0]  bist_expect,
  output logic        bist_clear
);

  localparam logic [1:0] PHASE_CHECKER = 2'd0;
  localparam logic [1:0] PHASE_SOLID   = 2'd1;
  localparam logic [1:0] PHASE_MASK    = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CLEAR,
    S_RUN,
    S_DRAIN,
    S_DONE
  } state_t;

  state_t     state;
  logic       enable_sync;
  logic [1:0] phase;
  logic [2:0] element;
  logic       op;
  logic [8:0] address;
  logic [1:0] drain_count;

  logic       op_write;
  logic       value;
  logic [1:0] pattern;
  logic [1:0] op_data;
  logic [1:0] op_mask;
  logic [1:0] op_expect;
  logic       single_op;
  logic       down;
  logic       last_element;
  logic       next_down;
  logic       last_op;
  logic       at_end;

  logic       read_issue;
  logic [1:0] expect_issue;
  logic       read_delay;
  logic [1:0] expect_delay;

  sync_2ff u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable_sync)
  );

  assign mbist_active = enable_sync;

  // March C- elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // The mask pass writes the complement of every word through half the mask
  // and reads it back, four times, so each bit is both written and held at 0 and 1.
  always_comb begin
    value        = 1'b0;
    pattern      = 2'b00;
    op_mask      = 2'b11;
    op_data      = 2'b00;
    op_expect    = 2'b00;
    single_op    = 1'b0;
    down         = 1'b0;
    last_element = 1'b0;
    next_down    = 1'b0;

    if (phase != PHASE_MASK) begin
      op_write     = (element == 3'd0) || op;
      value        = op_write ? element[0] : ~element[0];
      pattern      = (phase == PHASE_SOLID) ? {value, value} : {~(value ^ address[0]), value ^ address[0]};
      op_data      = pattern;
      op_expect    = pattern;
      single_op    = (element == 3'd0) || (element == 3'd5);
      down         = (element == 3'd3) || (element == 3'd4);
      last_element = (element == 3'd5);
      next_down    = (element == 3'd2) || (element == 3'd3);
    end else begin
      op_write     = !op;
      last_element = (element == 3'd3);
      unique case (element[1:0])
        2'd0: begin op_data = 2'b11; op_mask = 2'b01; op_expect = 2'b01; end
        2'd1: begin op_data = 2'b10; op_mask = 2'b10; op_expect = 2'b11; end
        2'd2: begin op_data = 2'b00; op_mask = 2'b01; op_expect = 2'b10; end
        default: begin op_data = 2'b01; op_mask = 2'b10; op_expect = 2'b00; end
      endcase
    end
  end

  assign last_op = single_op || op;
  assign at_end  = down ? (address == 9'd0) : (address == 9'd511);

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= S_IDLE;
      phase       <= PHASE_CHECKER;
      element     <= 3'd0;
      op          <= 1'b0;
      address     <= 9'd0;
      drain_count <= 2'd0;
    end else if (!enable_sync) begin
      state <= S_IDLE;
    end else begin
      unique case (state)
        S_IDLE: begin
          phase   <= PHASE_CHECKER;
          element <= 3'd0;
          op      <= 1'b0;
          address <= 9'd0;
          state   <= S_CLEAR;
        end

        S_CLEAR: begin
          state <= S_RUN;
        end

        S_RUN: begin
          if (!last_op) begin
            op <= 1'b1;
          end else begin
            op <= 1'b0;
            if (!at_end) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= next_down ? 9'd511 : 9'd0;
            end else if (phase != PHASE_MASK) begin
              phase   <= phase + 2'd1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              drain_count <= 2'd0;
              state       <= S_DRAIN;
            end
          end
        end

        // The wrappers register the last compare three edges after the last
        // access leaves the bus registers, so the fail bits are taken on the fourth.
        S_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3)
            state <= S_DONE;
        end

        S_DONE: begin
          state <= S_DONE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end

  // result
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (!enable_sync) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (state == S_DRAIN && drain_count == 2'd3) begin
      mbist_done <= 1'b1;
      mbist_fail <= |mbist_fail_bits;
    end

  // Held at 1 through core reset, so the wrappers' fail bits clear there too.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bist_clear <= 1'b1;
    else
      bist_clear <= enable_sync && (state == S_IDLE);

  // BIST bus to the macros, reset on the clock edge only
  always_ff @(posedge clk)
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      bist_access  <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= 9'd0;
      bist_data    <= 2'b00;
      bist_mask    <= 2'b00;
    end else begin
      bist_enable  <= enable_sync && (state == S_CLEAR || state == S_RUN || state == S_DRAIN);
      bist_access  <= enable_sync && (state == S_RUN);
      bist_write   <= op_write;
      bist_address <= address;
      bist_data    <= op_data;
      bist_mask    <= op_mask;
    end

  // expected data, delayed to the wrappers' read registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issue   <= 1'b0;
      expect_issue <= 2'b00;
      read_delay   <= 1'b0;
      expect_delay <= 2'b00;
      bist_compare <= 1'b0;
      bist_expect  <= 2'b00;
    end else begin
      read_issue   <= enable_sync && (state == S_RUN) && !op_write;
      expect_issue <= op_expect;
      read_delay   <= read_issue;
      expect_delay <= expect_issue;
      bist_compare <= read_delay;
      bist_expect  <= expect_delay;
    end

endmodule
