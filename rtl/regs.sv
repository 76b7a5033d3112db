// Control and status registers and event counters (core domain)
module regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [1:0]  reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        ctl_enable,

  input  logic        ev_segment,
  input  logic        ev_beat,
  input  logic        ev_verdict,
  input  logic [3:0]  ev_reason,
  input  logic        ev_ignored,
  input  logic        ev_ooo,

  input  logic [3:0]  vq_level,
  input  logic [6:0]  open_slots,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [11:0] mbist_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'hC1CE0001;

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CONTROL    = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_MBIST_FAIL = 7'h03;
  localparam logic [6:0] ADDR_SEGMENTS   = 7'h40;
  localparam logic [6:0] ADDR_BEATS      = 7'h41;
  localparam logic [6:0] ADDR_IGNORED    = 7'h42;
  localparam logic [6:0] ADDR_OOO        = 7'h43;

  logic        clear;
  logic [11:0] event_hit;
  logic [31:0] counter [12];

  // control
  assign clear = reg_access && reg_write && (reg_address == ADDR_CONTROL) && reg_wdata[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ctl_enable <= 1'b0;
    else if (reg_access && reg_write && reg_address == ADDR_CONTROL)
      ctl_enable <= reg_wdata[0];

  // registered events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_hit <= 12'd0;
    end else begin
      event_hit[0] <= ev_segment;
      event_hit[1] <= ev_beat;
      event_hit[2] <= ev_ignored;
      event_hit[3] <= ev_ooo;
      for (int r = 0; r < 8; r++)
        event_hit[4 + r] <= ev_verdict && (ev_reason == 4'(r));
    end

  // counters
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < 12; i++)
        counter[i] <= 32'd0;
    end else begin
      for (int i = 0; i < 12; i++)
        if (clear)
          counter[i] <= 32'd0;
        else if (event_hit[i])
          counter[i] <= counter[i] + 32'd1;
    end

  // read mux
  always_comb begin
    reg_rdata = 32'd0;
    if (reg_address[6:3] == 4'h9)
      reg_rdata = counter[4 + 32'(reg_address[2:0])];
    else
      unique case (reg_address)
        ADDR_ID:         reg_rdata = ID_VALUE;
        ADDR_CONTROL:    reg_rdata = {31'd0, ctl_enable};
        ADDR_STATUS:     reg_rdata = {9'd0, open_slots, 4'd0, vq_level, 6'd0, mbist_fail, mbist_done};
        ADDR_MBIST_FAIL: reg_rdata = {20'd0, mbist_fail_bits};
        ADDR_SEGMENTS:   reg_rdata = counter[0];
        ADDR_BEATS:      reg_rdata = counter[1];
        ADDR_IGNORED:    reg_rdata = counter[2];
        ADDR_OOO:        reg_rdata = counter[3];
        default:         reg_rdata = 32'd0;
      endcase
  end

endmodule
