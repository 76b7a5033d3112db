// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 20.0;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;

  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [63:0]  seg_data = '0;
  logic         seg_last = 1'b0;
  logic [31:0]  seg_src_ip = '0;
  logic [31:0]  seg_dst_ip = '0;
  logic [15:0]  seg_src_port = '0;
  logic [15:0]  seg_dst_port = '0;
  logic [31:0]  seg_seq = '0;
  logic [15:0]  seg_len = '0;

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

  logic [127:0] pt_in_data = '0;
  logic [15:0]  pt_in_check = '0;
  logic         pt_in_valid = 1'b0;
  logic         pt_in_last = 1'b0;
  logic [127:0] pt_out_data;
  logic [15:0]  pt_out_check;
  logic         pt_out_valid;
  logic         pt_out_last;

  logic         ahb_hsel = 1'b0;
  logic [19:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  congaree_ice dut (.*);

  // Each chain gets 0011 repeated until it is full and has shown the pattern, then zeros to
  // flush it, then a single one whose arrival gives the chain's length.
  int length [CHAINS];
  int flush_start [CHAINS];
  int one_at [CHAINS];
  int arrived [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  function automatic logic stimulus(int chain, int shift);
    if (shift < flush_start[chain])
      return (shift % 4) >= 2;
    return shift == one_at[chain];
  endfunction

  initial begin
    int longest;
    int shifts;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      flush_start[chain] = length[chain] + 16;
      one_at[chain] = 2 * length[chain] + 32;
      arrived[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = 4 * longest + 64;

    // Let the clock muxes and gates settle on test_clk before the first edge.
    #(4 * HALF_PERIOD);

    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, shift);
      #(HALF_PERIOD) test_clk = 1'b1;
      #(HALF_PERIOD) test_clk = 1'b0;

      // After this edge, the bit put in L - 1 edges earlier is at scan_out.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = shift - length[chain] + 1;
        if (shift > one_at[chain] - 1 && arrived[chain] < 0 && scan_out[chain] === 1'b1)
          arrived[chain] = shift - one_at[chain] + 1;
        if (sent >= 0 && scan_out[chain] !== stimulus(chain, sent)) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = shift;
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && arrived[chain] == length[chain]) begin
        $display("chain %2d: %0d flops, pass", chain, length[chain]);
      end else begin
        failed++;
        if (arrived[chain] < 0)
          $display("chain %2d: %0d flops in the report, %0d mismatches from shift %0d, the single one never arrived",
                   chain, length[chain], mismatches[chain], first_mismatch[chain]);
        else
          $display("chain %2d: %0d flops in the report, %0d mismatches from shift %0d, the single one took %0d shifts",
                   chain, length[chain], mismatches[chain], first_mismatch[chain], arrived[chain]);
      end
    end
    if (failed == 0)
      $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
