// AHB-Lite slave in the fabric domain. We decode and check each transfer in
// its address phase, answer bad ones with a two-cycle ERROR straight away, and
// pass good ones to the core domain over a four-phase req/ack handshake with
// the decoded fields and write data held. A synchronized copy of the core reset
// turns every access into ERROR while the core domain is down.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [19:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [1:0]  xfer_kind,
  output logic [1:0]  xfer_table,
  output logic [10:0] xfer_index,
  output logic [1:0]  xfer_word,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        core_in_reset
);

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_STAGE    = 2'd1;
  localparam logic [1:0] KIND_TABLE    = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ERROR,
    S_WDATA,
    S_LAUNCH,
    S_WAIT
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        core_down;
  logic        accept;

  logic        map_valid;
  logic        map_read_only;
  logic        map_table;
  logic        map_last;
  logic [1:0]  map_table_id;
  logic [10:0] map_index;
  logic [1:0]  map_word;
  logic        bad_transfer;
  logic [1:0]  map_kind;

  logic        pending_write;
  logic        launch_ready;
  logic [1:0]  sampled;

  // handshake synchronizers
  sync_2ff u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  sync_2ff u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_down)
  );

  // The synchronizers read 0 after a fabric reset whatever the core is doing,
  // so no request is launched until they have sampled it twice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sampled <= 2'b00;
    else
      sampled <= {sampled[0], 1'b1};

  // address map
  always_comb begin
    map_valid     = 1'b0;
    map_read_only = 1'b0;
    map_table     = 1'b1;
    map_last      = 1'b0;
    map_table_id  = 2'd0;
    map_index     = 11'd0;
    map_word      = haddr[3:2];

    unique case (haddr[19:16])
      4'h0: begin
        map_table     = 1'b0;
        map_index     = {4'd0, haddr[8:2]};
        map_read_only = (haddr[8:2] != 7'd1);
        map_valid     = (haddr[15:9] == 7'd0) &&
                        ((haddr[8:4] == 5'd0) || (haddr[8:4] == 5'd16) ||
                         (haddr[8:5] == 4'd9));
      end
      4'h1: begin
        map_table_id = 2'd0;
        map_index    = {1'b0, haddr[13:4]};
        map_last     = (haddr[3:2] == 2'd3);
        map_valid    = (haddr[15:14] == 2'd0);
      end
      4'h2: begin
        map_table_id = 2'd1;
        map_index    = {2'd0, haddr[12:4]};
        map_last     = (haddr[3:2] == 2'd3);
        map_valid    = (haddr[15:13] == 3'd0);
      end
      4'h4: begin
        map_table_id = 2'd3;
        map_index    = {3'd0, haddr[10:3]};
        map_word     = {1'b0, haddr[2]};
        map_last     = haddr[2];
        map_valid    = (haddr[15:11] == 5'd0);
      end
      default: begin
        map_table = 1'b0;
      end
    endcase
  end

  assign bad_transfer = !map_valid ||
                        (hsize != 3'b010) ||
                        (haddr[1:0] != 2'b00) ||
                        (hwrite && map_read_only) ||
                        core_down;

  always_comb begin
    if (!map_table)
      map_kind = KIND_REGISTER;
    else if (hwrite && !map_last)
      map_kind = KIND_STAGE;
    else
      map_kind = KIND_TABLE;
  end

  assign accept       = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign launch_ready = !xfer_req && !ack_sync && sampled[1];

  // transfer state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= S_IDLE;
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      hrdata        <= 32'd0;
      xfer_req      <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      unique case (state)
        S_IDLE: begin
          hresp     <= 1'b0;
          hreadyout <= 1'b1;
          if (accept) begin
            hreadyout     <= 1'b0;
            pending_write <= hwrite;
            if (bad_transfer) begin
              hresp <= 1'b1;
              state <= S_ERROR;
            end else if (hwrite) begin
              state <= S_WDATA;
            end else if (launch_ready) begin
              xfer_req <= 1'b1;
              state    <= S_WAIT;
            end else begin
              state <= S_LAUNCH;
            end
          end
        end

        S_ERROR: begin
          hreadyout <= 1'b1;
          state     <= S_IDLE;
        end

        S_WDATA, S_LAUNCH: begin
          if (core_down) begin
            hresp <= 1'b1;
            state <= S_ERROR;
          end else if (launch_ready) begin
            xfer_req <= 1'b1;
            state    <= S_WAIT;
          end else begin
            state <= S_LAUNCH;
          end
        end

        S_WAIT: begin
          if (ack_sync) begin
            xfer_req  <= 1'b0;
            hreadyout <= 1'b1;
            if (!pending_write)
              hrdata <= xfer_rdata;
            state <= S_IDLE;
          end else if (core_down) begin
            xfer_req <= 1'b0;
            hresp    <= 1'b1;
            state    <= S_ERROR;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end

  // The held fields are not reset and are not loaded during a fabric reset, so
  // they never change under an access that the core domain may be capturing.
  always_ff @(posedge clk)
    if (rst_n && state == S_IDLE && accept && !bad_transfer) begin
      xfer_write <= hwrite;
      xfer_kind  <= map_kind;
      xfer_table <= map_table_id;
      xfer_index <= map_index;
      xfer_word  <= map_word;
    end

  always_ff @(posedge clk)
    if (state == S_WDATA)
      xfer_wdata <= hwdata;

endmodule
