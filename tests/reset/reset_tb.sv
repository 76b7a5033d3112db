// Control outputs from reset through a first use, four-state
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_HALF = 8.333 / 2.0;
  localparam real FABRIC_HALF = 10.0 / 2.0;
  localparam real TEST_HALF = 40.0 / 2.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int SETTLE_FABRIC = 20;
  localparam int VERDICT_CYCLES = 40;
  localparam int IDLE_CYCLES = 200;
  localparam int BEAT_LIMIT = 100;
  localparam int AHB_LIMIT = 40;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  // Qualifiers and modes are 0 unless a transfer needs them, and data that they qualify is
  // unknown outside the transfer.
  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [63:0]  seg_data = 'x;
  logic         seg_last = 1'bx;
  logic [31:0]  seg_src_ip = 'x;
  logic [31:0]  seg_dst_ip = 'x;
  logic [15:0]  seg_src_port = 'x;
  logic [15:0]  seg_dst_port = 'x;
  logic [31:0]  seg_seq = 'x;
  logic [15:0]  seg_len = 'x;

  logic         vrd_valid;
  logic         vrd_ready = 1'b0;
  logic [8:0]   vrd_session;
  logic [31:0]  vrd_offset;
  logic [5:0]   vrd_opcode;
  logic [15:0]  vrd_lun;
  logic [31:0]  vrd_itt;
  logic [23:0]  vrd_length;
  logic         vrd_drop;
  logic [3:0]   vrd_reason;

  logic [127:0] pt_in_data = 'x;
  logic [15:0]  pt_in_check = 'x;
  logic         pt_in_valid = 1'b0;
  logic         pt_in_last = 1'bx;
  logic [127:0] pt_out_data;
  logic [15:0]  pt_out_check;
  logic         pt_out_valid;
  logic         pt_out_last;

  logic         ahb_hsel = 1'b0;
  logic [19:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire          ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  congaree_ice dut (.*);

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  always #(TEST_HALF) test_clk = ~test_clk;

  // output sampling
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"seg_ready", "vrd_valid", "pt_out_valid", "mbist_done", "mbist_fail",
                             "ahb_hreadyout", "ahb_hresp"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    core_edges = 0;
  int    fabric_edges = 0;
  bit    finished = 0;
  string problem = "";

  always @(posedge core_clk) if (core_rst_n) core_edges++;
  always @(posedge fabric_clk) if (fabric_rst_n) fabric_edges++;

  task automatic check(int index, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  // Outputs are sampled mid-cycle, from the second edge after each release.
  always @(negedge core_clk)
    if (core_edges >= 2 && !finished) begin
      check(0, seg_ready);
      check(1, vrd_valid);
      check(2, pt_out_valid);
      check(3, mbist_done);
      check(4, mbist_fail);
    end

  always @(negedge fabric_clk)
    if (fabric_edges >= 2 && !finished) begin
      check(5, ahb_hreadyout);
      check(6, ahb_hresp);
    end

  // register map and stream
  localparam logic [19:0] ADDR_CONTROL = 20'h00004;
  localparam logic [19:0] ADDR_STATUS = 20'h00008;
  localparam logic [19:0] CONN_BASE = 20'h10000;
  localparam logic [19:0] SESSION_BASE = 20'h20000;

  localparam logic [31:0] SRC_IP = 32'h0A00_0001;
  localparam logic [31:0] DST_IP = 32'h0A00_0002;
  localparam logic [15:0] SRC_PORT = 16'hC000;
  localparam logic [15:0] DST_PORT = 16'd3260;
  localparam logic [8:0]  SESSION = 9'd5;
  localparam logic [31:0] SEQ = 32'h0000_1000;
  localparam logic [31:0] ITT = 32'h0000_0011;

  // Flipping the same bit in both addresses keeps the bucket and misses the entry.
  localparam logic [31:0] OTHER_IP = 32'h0000_0100;
  localparam int VERDICTS = 3;

  logic [7:0] payload [64];

  function automatic logic [8:0] bucket_of(logic [31:0] src_ip, logic [31:0] dst_ip,
                                           logic [15:0] src_port, logic [15:0] dst_port);
    logic [31:0] h;
    h = src_ip ^ dst_ip ^ {src_port, dst_port};
    return h[8:0] ^ h[17:9] ^ h[26:18] ^ {4'b0, h[31:27]};
  endfunction

  task automatic give_up(string reason);
    problem = reason;
    finished = 1;
    disable stimulus;
  endtask

  task automatic ahb_transfer(bit write, logic [19:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    while (ahb_hready !== 1'b1) begin
      @(negedge fabric_clk);
      if (++waits > AHB_LIMIT) give_up($sformatf("address phase at %05h never taken", address));
    end

    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    if (write) ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++waits > AHB_LIMIT) give_up($sformatf("access to %05h never ended", address));
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0) give_up($sformatf("access to %05h answered ERROR", address));

    @(negedge fabric_clk);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(logic [19:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  // A beat is driven at a falling edge, and the seg_ready seen there holds until the next rising
  // edge, so it tells whether that edge takes the beat.
  task automatic send_segment(logic [31:0] src_ip, logic [31:0] dst_ip, logic [31:0] seq, int length);
    int beats;
    int waits;
    bit taken;

    beats = length == 0 ? 1 : (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      seg_valid = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        seg_data[8 * lane +: 8] = 8 * beat + lane < length ? payload[8 * beat + lane] : 8'bx;
      seg_last = beat == beats - 1;
      if (beat == 0) begin
        seg_src_ip = src_ip;
        seg_dst_ip = dst_ip;
        seg_src_port = SRC_PORT;
        seg_dst_port = DST_PORT;
        seg_seq = seq;
        seg_len = 16'(length);
      end else begin
        seg_src_ip = 'x;
        seg_dst_ip = 'x;
        seg_src_port = 'x;
        seg_dst_port = 'x;
        seg_seq = 'x;
        seg_len = 'x;
      end
      waits = 0;
      do begin
        taken = seg_ready === 1'b1;
        if (!taken) begin
          @(negedge core_clk);
          if (++waits > BEAT_LIMIT) give_up($sformatf("beat %0d of the segment at %08h never taken", beat, seq));
        end
      end while (!taken);
    end

    @(negedge core_clk);
    seg_valid = 1'b0;
    seg_data = 'x;
    seg_last = 1'bx;
    seg_src_ip = 'x;
    seg_dst_ip = 'x;
    seg_src_port = 'x;
    seg_dst_port = 'x;
    seg_seq = 'x;
    seg_len = 'x;
  endtask

  // stimulus
  initial begin : stimulus
    logic [8:0]  bucket;
    logic [19:0] entry;
    logic [31:0] status;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (SETTLE_FABRIC) @(negedge fabric_clk);

    // One connection in way 0 and an empty way 1 of its bucket, since the tables have no reset.
    bucket = bucket_of(SRC_IP, DST_IP, SRC_PORT, DST_PORT);
    entry = CONN_BASE + 20'(bucket) * 20'h10;
    ahb_write(entry, SRC_IP);
    ahb_write(entry + 20'h4, DST_IP);
    ahb_write(entry + 20'h8, {DST_PORT, SRC_PORT});
    ahb_write(entry + 20'hC, {1'b1, 22'd0, SESSION});
    ahb_write(entry + 20'h200C, 32'h0);

    // session in sync at SEQ
    entry = SESSION_BASE + 20'(SESSION) * 20'h10;
    ahb_write(entry, SEQ);
    ahb_write(entry + 20'h4, 32'h0);
    ahb_write(entry + 20'h8, 32'h0);
    ahb_write(entry + 20'hC, 32'h1000_0000);

    ahb_write(ADDR_CONTROL, 32'h1);

    // A NOP-Out header passes, the other tuple has no connection, and a zero length is a
    // framing error.
    foreach (payload[i]) payload[i] = 8'h00;
    payload[0] = 8'h40;
    payload[1] = 8'h80;
    {payload[16], payload[17], payload[18], payload[19]} = ITT;
    send_segment(SRC_IP, DST_IP, SEQ, 48);
    send_segment(SRC_IP ^ OTHER_IP, DST_IP ^ OTHER_IP, SEQ, 8);
    send_segment(SRC_IP, DST_IP, SEQ + 32'd48, 0);
    repeat (VERDICT_CYCLES) @(negedge core_clk);

    // vrd_ready stays 0, so every verdict waits in the queue.
    ahb_transfer(1'b0, ADDR_STATUS, 'x, status);
    if (status[13:8] !== 6'(VERDICTS))
      give_up($sformatf("STATUS reads %08h, not a queue level of %0d", status, VERDICTS));
    repeat (IDLE_CYCLES) @(negedge core_clk);
    finished = 1;
  end

  initial begin
    int failed;

    wait (finished);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_samples[index] > 0) begin
        $display("%s: %0d unknown samples, the first at %0.3f ns", names[index], unknown_samples[index],
                 first_unknown[index]);
        failed++;
      end
    if (problem != "") $display("stimulus stopped: %s", problem);
    if (failed == 0 && problem == "")
      $display("PASS reset: control outputs known for %0d core and %0d fabric cycles after release, %s",
               core_edges, fabric_edges, $sformatf("through %0d verdicts and an AHB read", VERDICTS));
    else
      $display("FAIL reset: %0d of %0d control outputs unknown after release%s", failed, OUTPUTS,
               problem == "" ? "" : ", and the stimulus stopped");
    $finish;
  end

endmodule
