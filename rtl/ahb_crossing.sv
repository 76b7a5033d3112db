// Core-domain end of the AHB handshake. We take one request at a time from
// the fabric side, run it on the registers, the staging register or the table
// bus, and raise the acknowledge when it is done. A request whose req falls
// before it is done (fabric reset) is still finished, but never acknowledged.
module ahb_crossing (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [1:0]   xfer_kind,
  input  logic [1:0]   xfer_table,
  input  logic [10:0]  xfer_index,
  input  logic [1:0]   xfer_word,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  output logic         core_in_reset,

  output logic         reg_access,
  output logic         reg_write,
  output logic [6:0]   reg_address,
  output logic [1:0]   reg_wdata,
  input  logic [31:0]  reg_rdata,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [1:0]   tbl_table,
  output logic [10:0]  tbl_index,
  output logic [1:0]   tbl_word,
  output logic [127:0] tbl_wdata,
  input  logic         front_tbl_done,
  input  logic [31:0]  front_tbl_rdata,
  input  logic         track_tbl_done,
  input  logic [31:0]  track_tbl_rdata
);

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_STAGE    = 2'd1;
  localparam logic [1:0] KIND_TABLE    = 2'd2;

  typedef enum logic [2:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_EXEC,
    S_TABLE,
    S_ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        dropped;
  logic        finish;
  logic        table_done;
  logic [31:0] table_rdata;
  logic [1:0]  kind;
  logic [31:0] write_data;
  logic [95:0] staging;
  logic [1:0]  sampled;

  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // The request synchronizer reads 0 after a core reset whatever the fabric
  // side is doing, so S_WAIT_LOW waits for two real samples of the request.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sampled <= 2'b00;
    else
      sampled <= {sampled[0], 1'b1};

  // core reset seen from the fabric
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;

  // Owners drive rdata to 0 when not answering, so an OR merges them.
  assign table_done  = front_tbl_done | track_tbl_done;
  assign table_rdata = front_tbl_rdata | track_tbl_rdata;

  assign finish = (state == S_EXEC) || (state == S_TABLE && table_done);

  // handshake state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state    <= S_WAIT_LOW;
      xfer_ack <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      unique case (state)
        S_WAIT_LOW: begin
          if (sampled[1] && !req_sync)
            state <= S_IDLE;
        end

        S_IDLE: begin
          dropped <= 1'b0;
          if (req_sync && xfer_kind == KIND_TABLE)
            state <= S_TABLE;
          else if (req_sync)
            state <= S_EXEC;
        end

        S_EXEC, S_TABLE: begin
          if (!req_sync)
            dropped <= 1'b1;
          if (finish && (dropped || !req_sync)) begin
            state <= S_IDLE;
          end else if (finish) begin
            xfer_ack <= 1'b1;
            state    <= S_ACK;
          end
        end

        S_ACK: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            state    <= S_IDLE;
          end
        end

        default: begin
          state <= S_WAIT_LOW;
        end
      endcase
    end

  // request capture
  always_ff @(posedge clk)
    if (!rst_n) begin
      tbl_write <= 1'b0;
      kind      <= KIND_REGISTER;
    end else if (state == S_IDLE && req_sync) begin
      tbl_write <= xfer_write;
      kind      <= xfer_kind;
    end

  // These feed SRAM pins through the table owners, so they are not reset.
  always_ff @(posedge clk)
    if (state == S_IDLE && req_sync) begin
      tbl_table  <= xfer_table;
      tbl_index  <= xfer_index;
      tbl_word   <= xfer_word;
      write_data <= xfer_wdata;
    end

  // wide entry staging
  always_ff @(posedge clk)
    if (state == S_EXEC && kind == KIND_STAGE)
      unique case (tbl_word)
        2'd0:    staging[31:0]  <= write_data;
        2'd1:    staging[63:32] <= write_data;
        default: staging[95:64] <= write_data;
      endcase

  // The range and LUN tables end at word 1, so the last word lands at bits 63:32.
  assign tbl_wdata = {write_data,
                      staging[95:64],
                      tbl_table[1] ? write_data : staging[63:32],
                      staging[31:0]};

  // table bus request
  always_ff @(posedge clk)
    if (!rst_n)
      tbl_req <= 1'b0;
    else
      tbl_req <= (state == S_IDLE) && req_sync && (xfer_kind == KIND_TABLE);

  // register port
  assign reg_access  = (state == S_EXEC) && (kind == KIND_REGISTER);
  assign reg_write   = tbl_write;
  assign reg_address = tbl_index[6:0];
  assign reg_wdata   = write_data[1:0];

  // Read data is not reset, so a core reset cannot change it while the
  // fabric side takes it.
  always_ff @(posedge clk)
    if (reg_access && !tbl_write)
      xfer_rdata <= reg_rdata;
    else if (finish && !tbl_write)
      xfer_rdata <= table_rdata;

endmodule
