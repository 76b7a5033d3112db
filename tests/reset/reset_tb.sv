// Control outputs after reset, four-state
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_HALF = 8.333 / 2.0;
  localparam real FABRIC_HALF = 10.0 / 2.0;
  localparam real TEST_HALF = 40.0 / 2.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int CORE_CYCLES = 400;
  localparam int FABRIC_CYCLES = 330;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  // Qualifiers and modes are held at 0, and data that they qualify is left unknown.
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
  logic         ahb_hready = 1'b0;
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

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  always #(TEST_HALF) test_clk = ~test_clk;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
  end

  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"seg_ready", "vrd_valid", "pt_out_valid", "mbist_done", "mbist_fail",
                             "ahb_hreadyout", "ahb_hresp"};
  int    unknown_samples [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    core_edges = 0;
  int    fabric_edges = 0;
  bit    core_done = 0;
  bit    fabric_done = 0;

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
    if (core_edges >= 2 && !core_done) begin
      check(0, seg_ready);
      check(1, vrd_valid);
      check(2, pt_out_valid);
      check(3, mbist_done);
      check(4, mbist_fail);
      if (core_edges >= CORE_CYCLES) core_done = 1;
    end

  always @(negedge fabric_clk)
    if (fabric_edges >= 2 && !fabric_done) begin
      check(5, ahb_hreadyout);
      check(6, ahb_hresp);
      if (fabric_edges >= FABRIC_CYCLES) fabric_done = 1;
    end

  initial begin
    int failed;

    wait (core_done && fabric_done);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_samples[index] > 0) begin
        $display("%s: %0d unknown samples, the first at %0.3f ns", names[index], unknown_samples[index],
                 first_unknown[index]);
        failed++;
      end
    if (failed == 0)
      $display("PASS reset: control outputs known for %0d core and %0d fabric cycles after release",
               CORE_CYCLES, FABRIC_CYCLES);
    else
      $display("FAIL reset: %0d of %0d control outputs unknown after release", failed, OUTPUTS);
    $finish;
  end

endmodule
