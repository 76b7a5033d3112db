// Self-checking top-level testbench of congaree_ice
`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module congaree_ice_tb;

  import reference_model_pkg::*;
  import stream_gen_pkg::*;

  // Clocks and resets

  real core_period = 8.333;
  real fabric_period = 10.0;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic test_clk = 0;
  // Resets start high and fall at 1 ns, so asynchronous resets see an edge
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;

  initial void'($value$plusargs("period_ns=%f", core_period));

  always #(core_period / 2.0) core_clk = ~core_clk;

  // The block sees each clock 1 ps after the bench does. Its clocks pass through
  // clock mux cells, and without the offset Verilator can wake a bench process
  // waiting on an edge after the block's registers have already taken it.
  logic core_clk_dut = 0;
  logic fabric_clk_dut = 0;
  always begin core_clk_dut <= #0.001 core_clk; @(core_clk); end
  always begin fabric_clk_dut <= #0.001 fabric_clk; @(fabric_clk); end
  initial begin
    #3.7;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports

  logic         seg_valid = 0;
  logic         seg_ready;
  logic [63:0]  seg_data = 0;
  logic         seg_last = 0;
  logic [31:0]  seg_src_ip = 0;
  logic [31:0]  seg_dst_ip = 0;
  logic [15:0]  seg_src_port = 0;
  logic [15:0]  seg_dst_port = 0;
  logic [31:0]  seg_seq = 0;
  logic [15:0]  seg_len = 0;
  logic         vrd_valid;
  logic         vrd_ready = 1;
  logic [8:0]   vrd_session;
  logic [31:0]  vrd_offset;
  logic [5:0]   vrd_opcode;
  logic [15:0]  vrd_lun;
  logic [31:0]  vrd_itt;
  logic [23:0]  vrd_length;
  logic         vrd_drop;
  logic [3:0]   vrd_reason;
  logic [127:0] pt_in_data = 0;
  logic [15:0]  pt_in_check = 0;
  logic         pt_in_valid = 0;
  logic         pt_in_last = 0;
  logic [127:0] pt_out_data;
  logic [15:0]  pt_out_check;
  logic         pt_out_valid;
  logic         pt_out_last;
  logic         ahb_hsel = 0;
  logic [19:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         mbist_en = 0;
  logic         mbist_done;
  logic         mbist_fail;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // Inputs reach the block 1 ps after the bench drives them. Verilator does not
  // always re-evaluate the block's logic on a write from a class method, and a
  // process of this module that copies the value does trigger it.

  logic core_rst_n_pin;
  logic fabric_rst_n_pin;
  logic seg_valid_pin;
  logic [63:0] seg_data_pin;
  logic seg_last_pin;
  logic [31:0] seg_src_ip_pin;
  logic [31:0] seg_dst_ip_pin;
  logic [15:0] seg_src_port_pin;
  logic [15:0] seg_dst_port_pin;
  logic [31:0] seg_seq_pin;
  logic [15:0] seg_len_pin;
  logic vrd_ready_pin;
  logic [127:0] pt_in_data_pin;
  logic [15:0] pt_in_check_pin;
  logic pt_in_valid_pin;
  logic pt_in_last_pin;
  logic ahb_hsel_pin;
  logic [19:0] ahb_haddr_pin;
  logic [1:0] ahb_htrans_pin;
  logic ahb_hwrite_pin;
  logic [2:0] ahb_hsize_pin;
  logic [31:0] ahb_hwdata_pin;
  logic ahb_hready_pin;
  logic test_mode_pin;
  logic scan_en_pin;
  logic [15:0] scan_in_pin;
  logic mbist_en_pin;

  always begin core_rst_n_pin <= #0.001 core_rst_n; @(core_rst_n); end
  always begin fabric_rst_n_pin <= #0.001 fabric_rst_n; @(fabric_rst_n); end
  always begin seg_valid_pin <= #0.001 seg_valid; @(seg_valid); end
  always begin seg_data_pin <= #0.001 seg_data; @(seg_data); end
  always begin seg_last_pin <= #0.001 seg_last; @(seg_last); end
  always begin seg_src_ip_pin <= #0.001 seg_src_ip; @(seg_src_ip); end
  always begin seg_dst_ip_pin <= #0.001 seg_dst_ip; @(seg_dst_ip); end
  always begin seg_src_port_pin <= #0.001 seg_src_port; @(seg_src_port); end
  always begin seg_dst_port_pin <= #0.001 seg_dst_port; @(seg_dst_port); end
  always begin seg_seq_pin <= #0.001 seg_seq; @(seg_seq); end
  always begin seg_len_pin <= #0.001 seg_len; @(seg_len); end
  always begin vrd_ready_pin <= #0.001 vrd_ready; @(vrd_ready); end
  always begin pt_in_data_pin <= #0.001 pt_in_data; @(pt_in_data); end
  always begin pt_in_check_pin <= #0.001 pt_in_check; @(pt_in_check); end
  always begin pt_in_valid_pin <= #0.001 pt_in_valid; @(pt_in_valid); end
  always begin pt_in_last_pin <= #0.001 pt_in_last; @(pt_in_last); end
  always begin ahb_hsel_pin <= #0.001 ahb_hsel; @(ahb_hsel); end
  always begin ahb_haddr_pin <= #0.001 ahb_haddr; @(ahb_haddr); end
  always begin ahb_htrans_pin <= #0.001 ahb_htrans; @(ahb_htrans); end
  always begin ahb_hwrite_pin <= #0.001 ahb_hwrite; @(ahb_hwrite); end
  always begin ahb_hsize_pin <= #0.001 ahb_hsize; @(ahb_hsize); end
  always begin ahb_hwdata_pin <= #0.001 ahb_hwdata; @(ahb_hwdata); end
  always begin ahb_hready_pin <= #0.001 ahb_hready; @(ahb_hready); end
  always begin test_mode_pin <= #0.001 test_mode; @(test_mode); end
  always begin scan_en_pin <= #0.001 scan_en; @(scan_en); end
  always begin scan_in_pin <= #0.001 scan_in; @(scan_in); end
  always begin mbist_en_pin <= #0.001 mbist_en; @(mbist_en); end

  congaree_ice dut (
    .core_clk      (core_clk_dut),
    .fabric_clk    (fabric_clk_dut),
    .test_clk      (test_clk),
    .core_rst_n    (core_rst_n_pin),
    .fabric_rst_n  (fabric_rst_n_pin),
    .seg_valid     (seg_valid_pin),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data_pin),
    .seg_last      (seg_last_pin),
    .seg_src_ip    (seg_src_ip_pin),
    .seg_dst_ip    (seg_dst_ip_pin),
    .seg_src_port  (seg_src_port_pin),
    .seg_dst_port  (seg_dst_port_pin),
    .seg_seq       (seg_seq_pin),
    .seg_len       (seg_len_pin),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready_pin),
    .vrd_session   (vrd_session),
    .vrd_offset    (vrd_offset),
    .vrd_opcode    (vrd_opcode),
    .vrd_lun       (vrd_lun),
    .vrd_itt       (vrd_itt),
    .vrd_length    (vrd_length),
    .vrd_drop      (vrd_drop),
    .vrd_reason    (vrd_reason),
    .pt_in_data    (pt_in_data_pin),
    .pt_in_check   (pt_in_check_pin),
    .pt_in_valid   (pt_in_valid_pin),
    .pt_in_last    (pt_in_last_pin),
    .pt_out_data   (pt_out_data),
    .pt_out_check  (pt_out_check),
    .pt_out_valid  (pt_out_valid),
    .pt_out_last   (pt_out_last),
    .ahb_hsel      (ahb_hsel_pin),
    .ahb_haddr     (ahb_haddr_pin),
    .ahb_htrans    (ahb_htrans_pin),
    .ahb_hwrite    (ahb_hwrite_pin),
    .ahb_hsize     (ahb_hsize_pin),
    .ahb_hwdata    (ahb_hwdata_pin),
    .ahb_hready    (ahb_hready_pin),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode_pin),
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en_pin),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Register map

  localparam logic [19:0] ADDR_ID = 20'h00000;
  localparam logic [19:0] ADDR_CONTROL = 20'h00004;
  localparam logic [19:0] ADDR_STATUS = 20'h00008;
  localparam logic [19:0] ADDR_MBIST_FAIL = 20'h0000C;
  localparam logic [19:0] ADDR_CNT_SEGMENTS = 20'h00100;
  localparam logic [19:0] ADDR_CNT_BEATS = 20'h00104;
  localparam logic [19:0] ADDR_CNT_IGNORED = 20'h00108;
  localparam logic [19:0] ADDR_CNT_OOO = 20'h0010C;
  localparam logic [19:0] ADDR_CNT_REASON = 20'h00120;

  function automatic logic [19:0] connection_address(int way, int bucket, int word);
    return 20'h10000 + 20'(way * 'h2000 + bucket * 'h10 + word * 4);
  endfunction

  function automatic logic [19:0] session_address(int s, int word);
    return 20'h20000 + 20'(s * 'h10 + word * 4);
  endfunction

  function automatic logic [19:0] lun_address(int initiator, int word);
    return 20'h40000 + 20'(initiator * 8 + word * 4);
  endfunction

  // Bench state

  ice_model      model;
  random_source  rng;
  random_source  background_rng;
  session_stream streams[$];
  string         test_name;
  int            seed;
  int            errors;
  int            error_prints;

  int            vrd_stall_percent;
  int            dense_gap = 0;
  int            workload_streams = 48;
  bit            vrd_hold = 0;
  int            pt_percent;
  int            beat_gap_percent;
  bit            pt_isolated;
  bit            driver_abort;
  bit            race_window;
  bit            lun_race_window = 0;
  // Every beat offered is taken, and every verdict, lost headers too, leaves 6 cycles after its beat
  bit            full_rate = 0;
  // A segment sent from a forked process is still being driven
  bit            segment_pending = 0;
  string         driver_state = "idle";
  string         ahb_state = "idle";
  bit            traffic_running = 0;
  longint        last_session_cycle [SESSIONS];
  logic [3:0]    alternate_reason [longint];

  int            sent_segments;
  int            seen_segments;
  longint        beat_time [longint];
  int            segment_verdicts;

  bit            connection_used [2][BUCKETS];
  bit            lun_written [INITIATORS];

  bit            run_stopped = 0;
  string         first_failure;

  // Failures of one part of a test, reported at its end because a flood of them can use up the printed ones
  int            part_errors = 0;
  string         part_failure;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_failure = message;
    if (part_errors == 0) part_failure = message;
    part_errors++;
    if (error_prints < 40) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
      error_prints++;
    end
  endfunction

  // Core-side monitor: one always block so every check sees the same edge number

  localparam int READY_SETTLE = 24;
  localparam int QUEUE_PLACES = 13;

  longint cycle = 0;
  int     reset_age = 0;
  bit     core_reset_applied = 0;
  bit     core_started = 0;
  bit     beat_taken = 0;
  int     beat_index = 0;
  bit     previous_one_beat = 0;
  bit     previous_stalled = 0;
  verdict_t previous_verdict = '0;
  longint last_verdict_cycle = 0;
  longint last_ready_low = 0;
  longint last_one_beat = 0;
  longint last_halted = 0;
  bit     control_enabled = 0;
  longint verdicts_seen = 0;
  longint max_latency = 0;
  longint lost_measured = 0;
  bit     measure_beats = 0;
  longint measured_beats = 0;
  longint first_measured = -1;
  longint last_measured = -1;
  // Queue room, summed as in the interface specification. The verdicts of a beat count as formed
  // five edges after its transfer, six for a one-beat segment, which is the edge before the one
  // that can first take them with an empty queue.
  int     room_weight [8];
  bit     room_single [8];
  int     segment_needed = 0;
  bit     segment_discarding = 0;
  int     waiting_verdicts = 0;
  int     room_sum = 0;
  bit     room_next = 1;
  longint formed_cycle [longint];
  bit     pt_expect_valid = 0;
  bit     pt_held = 0;
  logic [127:0] pt_held_data = 0;
  logic [15:0]  pt_held_check = 0;
  logic         pt_held_last = 0;

  function automatic verdict_t observed_verdict();
    verdict_t value;
    value.session = vrd_session;
    value.offset = vrd_offset;
    value.opcode = vrd_opcode;
    value.lun = vrd_lun;
    value.itt = vrd_itt;
    value.length = vrd_length;
    value.drop = vrd_drop;
    value.reason = vrd_reason;
    return value;
  endfunction

  function automatic string verdict_text(verdict_t v);
    return $sformatf("session %0d offset %08h opcode %02h lun %04h itt %08h length %0d drop %0d reason %0d",
                     v.session, v.offset, v.opcode, v.lun, v.itt, v.length, v.drop, v.reason);
  endfunction

  function automatic longint beat_key(longint segment, longint beat);
    return (segment << 16) | beat;
  endfunction

  // Optional verdicts come from a race with a free outcome; a run of them may be absent
  bit optional_verdict [longint];

  function automatic void check_verdict(verdict_t seen);
    expected_verdict_t wanted;
    longint key;
    longint bound;
    longint latency;

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected verdict: %s", verdict_text(seen)));
      return;
    end
    wanted = model.expected[0];
    while (optional_verdict.exists(beat_key(wanted.segment, wanted.beat)) && wanted.verdict != seen &&
           model.expected.size() > 1) begin
      void'(model.expected.pop_front());
      model.reason_count[wanted.verdict.reason]--;
      wanted = model.expected[0];
    end
    void'(model.expected.pop_front());
    key = beat_key(wanted.segment, wanted.beat);
    if (wanted.verdict != seen && alternate_reason.exists(key)) begin
      verdict_t other;
      other = wanted.verdict;
      other.reason = alternate_reason[key];
      other.drop = other.reason != REASON_PASS;
      if (other == seen) begin
        model.reason_count[wanted.verdict.reason]--;
        model.reason_count[other.reason]++;
        wanted.verdict = other;
      end
    end
    if (alternate_reason.exists(key)) alternate_reason.delete(key);
    if (wanted.verdict != seen)
      fail($sformatf("verdict mismatch at cycle %0d (segment %0d beat %0d)\n    expected %s\n    seen     %s",
                     cycle, wanted.segment, wanted.beat, verdict_text(wanted.verdict), verdict_text(seen)));

    key = beat_key(wanted.segment, wanted.beat);
    if (beat_time.exists(key) && (wanted.verdict.reason != REASON_LOST_HEADER || full_rate)) begin
      if (beat_time[key] >= 0) begin
        latency = cycle - beat_time[key];
        if (last_ready_low < beat_time[key]) begin
          bound = beat_time[key] + 6;
          if (last_verdict_cycle + 1 > bound && !full_rate) bound = last_verdict_cycle + 1;
          if (cycle > bound)
            fail($sformatf("verdict latency %0d cycles (segment %0d beat %0d, bound at cycle %0d): %s",
                           latency, wanted.segment, wanted.beat, bound, verdict_text(seen)));
          if (latency > max_latency) max_latency = latency;
          if (full_rate && wanted.verdict.reason == REASON_LOST_HEADER) lost_measured++;
        end
      end else begin
        fail($sformatf("verdict before its beat (segment %0d beat %0d): %s", wanted.segment, wanted.beat,
                       verdict_text(seen)));
      end
      beat_time.delete(key);
    end
    if (optional_verdict.exists(key)) optional_verdict.delete(key);
    last_verdict_cycle = cycle;
  endfunction

  always @(posedge core_clk) begin
    verdict_t seen;
    cycle = cycle + 1;

    if (!core_rst_n) begin
      reset_age = 0;
      beat_index = 0;
      previous_one_beat = 0;
      previous_stalled = 0;
    end else if (reset_age < 1000) begin
      reset_age = reset_age + 1;
    end

    // Outputs are judged only once the first reset has been applied and released. From a random
    // start the reset synchronizer may already read low, so the asynchronous clears see no edge
    // and the registers keep their power-up values until the block's first clock in reset.
    if (!core_rst_n) core_reset_applied = 1;
    else if (core_reset_applied) core_started = 1;

    // Outputs held low in reset and for two cycles after
    if (core_started && reset_age <= 3) begin
      if (seg_ready) fail("seg_ready high in core reset or the two cycles after");
      if (vrd_valid) fail("vrd_valid high in core reset or the two cycles after");
      if (pt_out_valid) fail("pt_out_valid high in core reset or the two cycles after");
    end

    // Segment beats
    beat_taken = core_started && seg_valid && seg_ready;
    if (previous_one_beat && seg_ready) fail("seg_ready high in the cycle after a one-beat segment");
    if (full_rate && core_started && seg_valid && !seg_ready) fail("beat offered and not taken at full rate");
    previous_one_beat = 0;
    room_weight[cycle % 8] = 0;
    room_single[cycle % 8] = 0;
    if (beat_taken) begin
      longint key;
      bit detects;
      if (beat_index == 0) begin
        seen_segments++;
        segment_needed = (int'(seg_len) + 7) / 8;
        segment_discarding = 0;
      end
      key = beat_key(seen_segments - 1, beat_index);
      if (beat_time.exists(key)) beat_time[key] = cycle;
      formed_cycle[key] = cycle + (beat_index == 0 && seg_last ? 6 : 5);

      // beat reserve
      detects = segment_needed == 0 ? beat_index == 0 : seg_last || beat_index == segment_needed - 1;
      room_weight[cycle % 8] = segment_discarding ? 0 : detects ? 2 : 1;
      room_single[cycle % 8] = beat_index == 0 && seg_last;
      if (detects && !seg_last) segment_discarding = 1;

      if (beat_index == 0 && seg_last) begin
        previous_one_beat = 1;
        last_one_beat = cycle;
      end
      beat_index = seg_last ? 0 : beat_index + 1;
      if (measure_beats) begin
        measured_beats++;
        if (first_measured < 0) first_measured = cycle;
        last_measured = cycle;
      end
    end

    // With vrd_ready held at 1, the block enabled and no one-beat segment, seg_ready follows the
    // queue room alone. It falls only after verdicts back up behind segments of three verdicts, and
    // rises again in the next cycle. The settling time lets a stall drain and the weight of a
    // one-beat segment leave the pipeline.
    if (!core_rst_n) control_enabled = 0;
    if (!core_started || reset_age <= 3 || !control_enabled || mbist_en) last_halted = cycle;
    if (cycle > last_halted + READY_SETTLE && cycle > last_ready_low + READY_SETTLE &&
        cycle > last_one_beat + READY_SETTLE) begin
      if (!seg_ready && room_next)
        fail($sformatf("seg_ready low with vrd_ready held at 1 and only segments of two beats or more, room sum %0d",
                       room_sum));
      if (seg_ready && !room_next)
        fail($sformatf("seg_ready high with a room sum of %0d (%0d verdicts waiting) over the %0d places",
                       room_sum, waiting_verdicts, QUEUE_PLACES));
    end

    // Verdicts
    seen = observed_verdict();
    if (previous_stalled && (!vrd_valid || seen != previous_verdict))
      fail("verdict outputs changed while vrd_ready was low");
    if (core_started && vrd_valid && vrd_ready) begin
      verdicts_seen++;
      check_verdict(seen);
    end
    previous_stalled = core_started && vrd_valid && !vrd_ready;
    previous_verdict = seen;
    if (!vrd_ready) last_ready_low = cycle;

    // Room sum at this edge: verdicts formed and not transferred, the reserves of the beats still
    // in flight, and two for the next beat
    waiting_verdicts = 0;
    foreach (model.expected[i]) begin
      longint key;
      key = beat_key(model.expected[i].segment, model.expected[i].beat);
      if (!formed_cycle.exists(key) || formed_cycle[key] >= cycle) break;
      waiting_verdicts++;
    end
    room_sum = waiting_verdicts + 2;
    for (int age = 0; age < 6; age++) room_sum += room_weight[(cycle + 8 - age) % 8];
    if (room_single[(cycle + 2) % 8]) room_sum += room_weight[(cycle + 2) % 8];
    room_next = room_sum <= QUEUE_PLACES;
    if (!core_rst_n) begin
      room_weight = '{default: 0};
      room_single = '{default: 0};
    end

    // Pass-through, cycle by cycle
    if (core_started && reset_age > 3) begin
      if (pt_out_valid !== pt_expect_valid)
        fail($sformatf("pt_out_valid %0d, expected %0d", pt_out_valid, pt_expect_valid));
      if (pt_held && (pt_out_data !== pt_held_data || pt_out_check !== pt_held_check || pt_out_last !== pt_held_last))
        fail("pass-through data differs from the last valid input");
    end
    pt_expect_valid = core_rst_n && reset_age >= 2 && pt_in_valid;
    if (pt_in_valid && core_rst_n && reset_age >= 2) begin
      pt_held = 1;
      pt_held_data = pt_in_data;
      pt_held_check = pt_in_check;
      pt_held_last = pt_in_last;
    end
    if (!core_rst_n) pt_held = 0;
  end

  // Last two core edges, so that a reset can be moved off an edge
  realtime core_rise = 0.0;
  realtime core_rise_before = 0.0;
  always @(posedge core_clk) begin
    core_rise_before = core_rise;
    core_rise = $realtime;
  end

  // Fabric reset: slave idles with OKAY and zero read data in reset and two cycles after
  // Checks start when the first reset is released, for the same reason as on the core side
  int fabric_reset_age = 0;
  bit fabric_reset_applied = 0;
  bit fabric_started = 0;
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) fabric_reset_age = 0;
    else if (fabric_reset_age < 1000) fabric_reset_age = fabric_reset_age + 1;
    if (!fabric_rst_n) fabric_reset_applied = 1;
    else if (fabric_reset_applied) fabric_started = 1;
    if (fabric_started && fabric_reset_age <= 2 &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0))
      fail($sformatf("AHB outputs not idle in fabric reset: hreadyout %0d hresp %0d hrdata %08h",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
  end

  // Background drivers on the falling edge

  always @(negedge core_clk) begin
    vrd_ready = vrd_stall_percent == 0 ? 1'b1 : !background_rng.chance(vrd_stall_percent);
    if (vrd_hold) vrd_ready = 0;
    if (pt_isolated) pt_in_valid = !pt_in_valid && background_rng.chance(pt_percent);
    else pt_in_valid = background_rng.chance(pt_percent);
    if (!core_rst_n || reset_age < 3) pt_in_valid = background_rng.chance(50);
    pt_in_data = {background_rng.next(), background_rng.next(), background_rng.next(), background_rng.next()};
    pt_in_check = background_rng.next();
    pt_in_last = background_rng.chance(30);
  end

  // Stimulus state

  // The driver keeps to falling edges; aligned_time marks the edge it stands on
  realtime aligned_time = -1.0;
  bit      ahb_busy = 0;
  int      ahb_last_waits = 0;
  // Core edges counted up to the last access's address phase and up to its response
  longint  ahb_address_cycle = 0;
  longint  ahb_response_cycle = 0;
  bit      ahb_last_aborted = 0;

  int      ooo_percent;
  int      duplicate_percent;
  int      retransmit_percent;
  int      stray_percent;
  int      window_percent;
  int      segment_gap_max;
  bit      clean_ooo;
  bit      paused [SESSIONS];
  bit      session_taken [SESSIONS];

  logic [19:0] unmapped [$] = '{20'h00010, 20'h000FC, 20'h00110, 20'h0011C, 20'h00140, 20'h00200, 20'h0FFFC,
                                20'h14000, 20'h1FFFC, 20'h22000, 20'h2FFFC, 20'h30000, 20'h30FFC, 20'h31000,
                                20'h32000, 20'h3FFFC, 20'h40800, 20'h50000, 20'hFFFFC};
  logic [19:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_CNT_SEGMENTS, ADDR_CNT_BEATS,
                                 ADDR_CNT_IGNORED, ADDR_CNT_OOO, ADDR_CNT_REASON, ADDR_CNT_REASON + 20'd28};

  // Stimulus and checks run as methods of one object, which keeps the generated code small
  class bench;

    // Streams
    function automatic bit place_connection(session_stream stream, int way);
      if (connection_used[way][stream.bucket]) return 0;
      connection_used[way][stream.bucket] = 1;
      stream.way = way;
      return 1;
    endfunction

    // New stream for session s with a free connection way
    function automatic session_stream new_stream(int s, bit header_digest, bit data_digest, bit markers,
                                                 int interval);
      session_stream stream;
      stream = new(s);
      do stream.configure(rng, header_digest, data_digest, markers, rng.below(INITIATORS), interval);
      while (!place_connection(stream, rng.below(2)) && !place_connection(stream, 0) && !place_connection(stream, 1));
      return stream;
    endfunction

    function automatic bit clean_range(session_stream stream, int index);
      int first;
      int stop;
      first = stream.cut[index];
      stop = stream.cut[index + 1];
      return !stream.header_touching(first, stop) && stream.markers_touching(first, stop) <= 1 &&
             !stream.inside_marker(first) && !stream.inside_marker(stop);
    endfunction

    function automatic bit lost_for_good(session_stream stream);
      session_t state;
      state = model.session[stream.session];
      return !state.sync && (!stream.connection.markers || !state.lattice);
    endfunction

    // With every session taken the draw below would spin in zero time and the watchdog would never
    // fire. The run is failed and stopped instead, and session 0 is returned so that the caller
    // indexes nothing out of range before the main sequence ends it.
    function automatic int pick_session();
      int s;
      int taken;
      taken = 0;
      foreach (session_taken[n]) taken += session_taken[n];
      if (taken == SESSIONS) begin
        if (!run_stopped) fail($sformatf("no free session: all %0d taken", SESSIONS));
        run_stopped = 1;
        return 0;
      end
      do s = rng.below(SESSIONS); while (session_taken[s]);
      session_taken[s] = 1;
      return s;
    endfunction

    // A stream in the other way of an existing stream's bucket
    function automatic session_stream sharing_stream(int s, session_stream base, bit header_digest, bit data_digest,
                                                     bit markers, int interval);
      session_stream stream;
      int way;
      way = base.way == 0 ? 1 : 0;
      if (connection_used[way][base.bucket]) return new_stream(s, header_digest, data_digest, markers, interval);
      stream = new(s);
      stream.configure(rng, header_digest, data_digest, markers, rng.below(INITIATORS), interval);
      stream.move_tuple(rng, base.connection);
      connection_used[way][stream.bucket] = 1;
      stream.way = way;
      return stream;
    endfunction

    // Offset of a stretch of at least length data bytes at or after offset, -1 when there is none
    function automatic int data_gap(session_stream stream, int offset, int length);
      for (int i = 0; i + 1 < stream.header_first.size(); i++) begin
        int first;
        first = stream.header_stop[i] > offset ? stream.header_stop[i] : offset;
        if (stream.header_first[i + 1] - first >= length) return first;
      end
      return -1;
    endfunction

    // Header-only PDUs
    function automatic stream_options header_only(int ahs_percent);
      stream_options options;
      options = new();
      options.zero_data_percent = 100;
      options.ahs_percent = ahs_percent;
      options.ahs_max = 1;
      options.lun_opcode_percent = 80;
      return options;
    endfunction

    // A data stretch of the stream that touches exactly count markers, cut outside markers
    function automatic bit find_stretch(session_stream stream, int from, int count, output int first, output int stop);
      for (int start = from; start + 200 < stream.tcp.size(); start += 7) begin
        int gap;
        gap = data_gap(stream, start, 24);
        if (gap < 0) return 0;
        for (int length = 8; length < 400; length += 4) begin
          if (stream.header_touching(gap, gap + length)) break;
          if (stream.markers_touching(gap, gap + length) == count && !stream.inside_marker(gap) &&
              !stream.inside_marker(gap + length) && !stream.marker_at(gap)) begin
            first = gap;
            stop = gap + length;
            return 1;
          end
        end
        start = gap;
      end
      return 0;
    endfunction

    // Errors
    function automatic bit open_at(session_stream stream, int offset);
      foreach (stream.header_first[i]) if (stream.header_first[i] < offset && offset < stream.header_stop[i]) return 1;
      return 0;
    endfunction

    // A segment from offset whose beats disagree with its length; consumed is the byte count taken
    function automatic segment_item framing_segment(session_stream stream, int offset, int kind, output int consumed);
      segment_item item;
      int length;
      int needed;
      length = rng.between(17, 60);
      item = stream.make(rng, offset, offset + length);
      needed = item.beats_needed();
      case (kind)
        0: item.beats = rng.between(1, needed - 1);
        1: item.beats = needed + rng.between(1, 3);
        default: begin
          item.len = 0;
          item.beats = rng.between(1, 2);
        end
      endcase
      if (item.beats > needed) begin
        byte unsigned payload[];
        payload = item.payload;
        item.payload = new[8 * item.beats];
        foreach (item.payload[i]) item.payload[i] = i < payload.size() ? payload[i] : rng.octet();
      end
      consumed = kind == 2 ? 0 : 8 * ((item.beats < needed ? item.beats : needed) - 1);
      return item;
    endfunction

    // Resets
    // Check value of the digest: 32 zero bytes give 0x8A9136AA
    function automatic void check_crc();
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 32; i++) crc = crc32c_byte(crc, 8'h00);
      crc = crc ^ 32'hFFFF_FFFF;
      if (crc != 32'h8A91_36AA) fail($sformatf("CRC32C of 32 zero bytes is %08h", crc));

      // A residue flip changes exactly its own bit of the register after the digest
      for (int position = 0; position < 32; position++) begin
        logic [31:0] good;
        logic [31:0] bad;
        logic [31:0] digest;
        good = 32'hFFFF_FFFF;
        for (int i = 0; i < 32; i++) good = crc32c_byte(good, 8'h00);
        bad = good;
        digest = good ^ 32'hFFFF_FFFF;
        for (int i = 0; i < 4; i++) begin
          good = crc32c_byte(good, digest[8 * i +: 8]);
          bad = crc32c_byte(bad, digest[8 * i +: 8] ^ residue_flip(position) >> (8 * i));
        end
        if ((good ^ bad) != 32'h1 << position)
          fail($sformatf("residue flip of bit %0d changes the register by %08h", position, good ^ bad));
      end
    endfunction

    task automatic wait_core(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_fabric(int cycles);
      repeat (cycles) @(negedge fabric_clk);
    endtask

    task automatic idle_core(int cycles);
      repeat (cycles) begin
        @(negedge core_clk);
        aligned_time = $realtime;
        seg_valid = 0;
        seg_data = {background_rng.next(), background_rng.next()};
        seg_last = background_rng.chance(50);
        seg_len = background_rng.next();
      end
    endtask

    // Hand a segment to the model and drive it; returns after its last beat is taken
    task automatic send(segment_item item, bit optional = 0);
      int number;
      int beat;
      int queued;

      number = sent_segments;
      sent_segments++;
      // A segment in a race window may meet the written state and turn into a duplicate
      if (optional) model.ignored_high++;
      queued = model.expected.size();
      model.process(item, number);
      segment_verdicts = model.expected.size() - queued;
      // Lost-header verdicts have no latency bound, only their place in the order
      for (int i = queued; i < model.expected.size(); i++) begin
        longint key;
        key = beat_key(model.expected[i].segment, model.expected[i].beat);
        if (model.expected[i].verdict.reason != REASON_LOST_HEADER || full_rate) beat_time[key] = -1;
        // An optional verdict equal to one still waiting could be matched to the wrong segment and
        // its latency counted from the wrong beat, so the stimulus must keep them apart.
        if (optional)
          for (int j = 0; j < i; j++)
            if (model.expected[j].verdict == model.expected[i].verdict &&
                optional_verdict.exists(beat_key(model.expected[j].segment, model.expected[j].beat)))
              fail($sformatf("optional verdict of segment %0d repeats one of segment %0d", number,
                             model.expected[j].segment));
        if (optional) optional_verdict[key] = 1;
        if (lun_race_window && model.expected[i].verdict.reason inside {REASON_PASS, REASON_LUN_MASKED})
          alternate_reason[key] = model.expected[i].verdict.reason == REASON_PASS ? REASON_LUN_MASKED : REASON_PASS;
      end
      if (item.session >= 0) last_session_cycle[item.session] = cycle;

      beat = 0;
      driver_state = $sformatf("segment %0d of %0d beats to %08h", number, item.beats, item.src_ip);
      if ($realtime != aligned_time) @(negedge core_clk);
      while (beat < item.beats) begin
        if (beat_gap_percent > 0 && background_rng.chance(beat_gap_percent)) begin
          seg_valid = 0;
        end else begin
          seg_valid = 1;
          seg_data = {item.payload[8 * beat + 7], item.payload[8 * beat + 6], item.payload[8 * beat + 5],
                      item.payload[8 * beat + 4], item.payload[8 * beat + 3], item.payload[8 * beat + 2],
                      item.payload[8 * beat + 1], item.payload[8 * beat]};
          seg_last = beat == item.beats - 1;
        end
        if (beat == 0) begin
          seg_src_ip = item.src_ip;
          seg_dst_ip = item.dst_ip;
          seg_src_port = item.src_port;
          seg_dst_port = item.dst_port;
          seg_seq = item.seq;
          seg_len = item.len;
        end else begin
          seg_src_ip = background_rng.next();
          seg_dst_ip = background_rng.next();
          seg_src_port = background_rng.next();
          seg_dst_port = background_rng.next();
          seg_seq = background_rng.next();
          seg_len = background_rng.next();
        end
        @(negedge core_clk);
        aligned_time = $realtime;
        if (driver_abort) begin
          seg_valid = 0;
          return;
        end
        if (seg_valid && beat_taken) beat++;
      end
      seg_valid = 0;
      seg_last = 0;
      driver_state = "idle";
    endtask

    task automatic ahb_transfer(input bit write, input logic [19:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output bit error,
                                input bit immediate = 0);
      int waits;
      bit first_error;
      while (ahb_busy) @(negedge fabric_clk);
      ahb_busy = 1;
      ahb_state = $sformatf("%s of %05h", write ? "write" : "read", address);
      if (write && address == ADDR_CONTROL && !wdata[0]) control_enabled = 0;
      if (!immediate) @(negedge fabric_clk);
      ahb_hsel = 1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = size;
      do @(posedge fabric_clk); while (!ahb_hready && fabric_rst_n);
      ahb_address_cycle = cycle;
      @(negedge fabric_clk);
      ahb_hsel = background_rng.chance(50);
      ahb_htrans = 2'b00;
      ahb_haddr = background_rng.next();
      ahb_hwrite = background_rng.chance(50);
      ahb_hsize = background_rng.next();
      ahb_hwdata = wdata;
      waits = 0;
      first_error = 0;
      ahb_last_aborted = !fabric_rst_n;
      forever begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) ahb_last_aborted = 1;
        ahb_response_cycle = cycle;
        if (ahb_hreadyout) break;
        if (ahb_hresp) first_error = 1;
        else if (first_error && !ahb_last_aborted) fail("ERROR response without its second cycle");
        waits++;
        if (waits > 200) begin
          fail($sformatf("AHB access to %05h hangs", address));
          break;
        end
      end
      rdata = ahb_hrdata;
      error = ahb_hresp;
      if (!ahb_last_aborted && error && !first_error) fail($sformatf("one-cycle ERROR response at %05h", address));
      if (!ahb_last_aborted && !error && first_error)
        fail($sformatf("ERROR first cycle followed by OKAY at %05h", address));
      ahb_last_waits = waits - (error ? 1 : 0);
      @(negedge fabric_clk);
      ahb_hsel = 0;
      ahb_hwdata = background_rng.next();
      ahb_busy = 0;
      ahb_state = "idle";
    endtask

    task automatic ahb_write(logic [19:0] address, logic [31:0] data, int wait_limit = 16);
      logic [31:0] unused;
      bit error;
      ahb_transfer(1, address, data, 3'd2, unused, error);
      if (error) fail($sformatf("AHB write %05h answered ERROR", address));
      else if (address == ADDR_CONTROL && data[0] && !ahb_last_aborted && core_rst_n) control_enabled = 1;
      if (ahb_last_waits > wait_limit)
        fail($sformatf("AHB write %05h took %0d wait cycles, limit %0d", address, ahb_last_waits, wait_limit));
    endtask

    task automatic ahb_read(logic [19:0] address, output logic [31:0] data);
      bit error;
      ahb_transfer(0, address, 0, 3'd2, data, error);
      if (error) fail($sformatf("AHB read %05h answered ERROR", address));
      if (ahb_last_waits > 16) fail($sformatf("AHB read %05h took %0d wait cycles", address, ahb_last_waits));
    endtask

    task automatic expect_read(logic [19:0] address, logic [31:0] wanted, logic [31:0] mask, string what);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) !== (wanted & mask))
        fail($sformatf("%s: read %05h gives %08h, expected %08h (mask %08h)", what, address, data, wanted, mask));
    endtask

    task automatic write_connection(int way, int bucket, connection_t value);
      if (value.valid) cover_lun_mask(value.initiator);
      for (int k = 0; k < 4; k++) ahb_write(connection_address(way, bucket, k), value[32 * k +: 32]);
      model.write_connection(way, bucket, value);
    endtask

    task automatic write_session(int s, session_t value);
      for (int k = 0; k < 4; k++) ahb_write(session_address(s, k), value[32 * k +: 32], k == 3 ? 20 : 16);
      model.write_session(s, value);
    endtask

    task automatic write_lun_mask(int initiator, logic [63:0] mask);
      ahb_write(lun_address(initiator, 0), mask[31:0]);
      ahb_write(lun_address(initiator, 1), mask[63:32]);
      model.write_lun_mask(initiator, mask);
      lun_written[initiator] = 1;
    endtask

    // The LUN table is not reset, so an initiator gets the model's all-zero mask before its first use
    task automatic cover_lun_mask(int initiator);
      if (!lun_written[initiator]) write_lun_mask(initiator, '0);
    endtask

    task automatic enable_block(bit enable);
      ahb_write(ADDR_CONTROL, {31'b0, enable});
    endtask

    task automatic check_session(int s, string what);
      session_t state;
      state = model.session[s];
      for (int k = 0; k < 4; k++)
        expect_read(session_address(s, k), state[32 * k +: 32], model.session_word_mask(s, k),
                    $sformatf("%s session %0d word %0d", what, s, k));
    endtask

    task automatic load_stream(session_stream stream);
      write_connection(stream.way, stream.bucket, stream.connection);
      write_session(stream.session, stream.start_state());
    endtask

    task automatic load_lun_masks(int percent_set);
      for (int i = 0; i < INITIATORS; i++) begin
        logic [63:0] mask;
        mask = 0;
        for (int n = 0; n < 64; n++) mask[n] = rng.chance(percent_set);
        write_lun_mask(i, mask);
      end
    endtask

    // LUN masks only for the initiators in use
    task automatic load_stream_masks(int percent_set);
      bit done [INITIATORS];
      foreach (done[i]) done[i] = 0;
      foreach (streams[i]) begin
        int initiator;
        initiator = streams[i].connection.initiator;
        if (!done[initiator]) begin
          logic [63:0] mask;
          mask = 0;
          for (int n = 0; n < 64; n++) mask[n] = rng.chance(percent_set);
          write_lun_mask(initiator, mask);
          done[initiator] = 1;
        end
      end
    endtask

    task automatic send_index(session_stream stream, int index, bit optional = 0);
      segment_item item;
      item = stream.make_segment(rng, index);
      stream.mark_sent(index);
      send(item, optional);
    endtask

    // Wait until every expected verdict has left
    task automatic drain(int limit = 4000);
      int quiet;
      quiet = 0;
      while (quiet < limit && model.expected.size() != 0) begin
        int queued;
        queued = model.expected.size();
        idle_core(1);
        if (model.expected.size() == queued) quiet++;
        else quiet = 0;
      end
      idle_core(30);
      if (model.expected.size() != 0) begin
        int optional_left;
        optional_left = 0;
        foreach (model.expected[i])
          if (optional_verdict.exists(beat_key(model.expected[i].segment, model.expected[i].beat))) optional_left++;
        if (optional_left != model.expected.size()) begin
          fail($sformatf("%0d verdicts never came, the first: %s (segment %0d)", model.expected.size(),
                         verdict_text(model.expected[0].verdict), model.expected[0].segment));
        end
        foreach (model.expected[i]) model.reason_count[model.expected[i].verdict.reason]--;
        model.expected.delete();
      end
      beat_time.delete();
      formed_cycle.delete();
      optional_verdict.delete();
    endtask

    task automatic check_counters(string what);
      logic [31:0] value;
      ahb_read(ADDR_CNT_SEGMENTS, value);
      if (value != model.segments[31:0]) fail($sformatf("%s: CNT_SEGMENTS %0d, expected %0d", what, value, model.segments));
      ahb_read(ADDR_CNT_BEATS, value);
      if (value != model.beats[31:0]) fail($sformatf("%s: CNT_BEATS %0d, expected %0d", what, value, model.beats));
      ahb_read(ADDR_CNT_IGNORED, value);
      if (value < model.ignored_low || value > model.ignored_high)
        fail($sformatf("%s: CNT_IGNORED %0d, expected %0d to %0d", what, value, model.ignored_low, model.ignored_high));
      ahb_read(ADDR_CNT_OOO, value);
      if (value < model.ooo_low || value > model.ooo_high)
        fail($sformatf("%s: CNT_OOO %0d, expected %0d to %0d", what, value, model.ooo_low, model.ooo_high));
      for (int r = 0; r < 8; r++) begin
        ahb_read(ADDR_CNT_REASON + 20'(4 * r), value);
        if (value != model.reason_count[r][31:0])
          fail($sformatf("%s: CNT_REASON[%0d] %0d, expected %0d", what, r, value, model.reason_count[r]));
      end
      ahb_read(ADDR_STATUS, value);
      if (value[13:8] != 0) fail($sformatf("%s: verdict queue level %0d after drain", what, value[13:8]));
      if (value[22:16] != model.open_slots())
        fail($sformatf("%s: %0d open straddle slots, expected %0d", what, value[22:16], model.open_slots()));
      $display("%s: %0d segments, %0d beats, %0d verdicts by reason %0d %0d %0d %0d %0d %0d %0d %0d", what,
               model.segments, model.beats, verdicts_seen, model.reason_count[0], model.reason_count[1],
               model.reason_count[2], model.reason_count[3], model.reason_count[4], model.reason_count[5],
               model.reason_count[6], model.reason_count[7]);
      $display("%s: %0d ignored, %0d out of order, %0d with every range in use, %0d jumps, %0d evictions, %0d open slots",
               what, model.ignored_low, model.ooo_low, model.full_tables, model.jumps, model.evictions, model.open_slots());
    endtask

    task automatic clear_counters();
      ahb_write(ADDR_CONTROL, 32'h3);
      model.clear_counters();
    endtask

    task automatic reset_both(real hold_ns);
      core_rst_n = 0;
      fabric_rst_n = 0;
      #(hold_ns);
      core_rst_n = 1;
      fabric_rst_n = 1;
    endtask

    // Software puts a session that lost sync for good back on the next header
    task automatic software_resync(session_stream stream);
      int s;
      int first;
      s = stream.session;
      paused[s] = 1;
      wait_core(12);
      first = stream.header_at_or_after(int'(model.session[s].expected - stream.seq0));
      if (first < 0) begin
        stream.lowest_unsent = stream.segment_count();
      end else begin
        write_session(s, stream.resume_state(first));
        stream.rewind(first);
      end
      paused[s] = 0;
    endtask

    task automatic traffic_step(session_stream stream);
      int s;
      int index;
      int choice;
      s = stream.session;
      index = stream.lowest_unsent;
      choice = rng.below(100);

      if (choice < stray_percent) begin
        send(stray_segment(rng, rng.between(1, 40)));
        return;
      end
      choice -= stray_percent;

      if (choice < window_percent) begin
        segment_item item;
        item = stream.make(rng, 0, rng.between(1, 30));
        item.seq = model.session[s].expected + WINDOW + rng.between(1, 5000);
        send(item);
        return;
      end
      choice -= window_percent;

      if (choice < duplicate_percent && index > 0) begin
        int old;
        old = rng.below(index);
        send(stream.make_segment(rng, old));
        return;
      end
      choice -= duplicate_percent;

      if (choice < retransmit_percent && index > 0 && index < stream.segment_count()) begin
        int old;
        old = index - rng.between(1, 3);
        if (old < 0) old = 0;
        if (stream.cut[index + 1] - stream.cut[old] < 65536 && !stream.sent[index]) begin
          segment_item item;
          item = stream.make(rng, stream.cut[old], stream.cut[index + 1]);
          stream.mark_sent(index);
          send(item);
          return;
        end
      end
      choice -= retransmit_percent;

      if (choice < ooo_percent) begin
        int ahead;
        ahead = index + rng.between(1, 4);
        if (ahead < stream.segment_count() && !stream.sent[ahead] && (!clean_ooo || clean_range(stream, ahead))) begin
          logic [31:0] first;
          logic [31:0] stop;
          first = stream.seq0 + stream.cut[ahead];
          stop = stream.seq0 + stream.cut[ahead + 1];
          if (model.ranges_after_record(s, first, stop) <= RANGES) begin
            send_index(stream, ahead);
            // Sometimes a second hole, so that every range is in use
            ahead += 2;
            if (rng.chance(50) && ahead < stream.segment_count() && !stream.sent[ahead] &&
                (!clean_ooo || clean_range(stream, ahead)) &&
                model.ranges_after_record(s, stream.seq0 + stream.cut[ahead], stream.seq0 + stream.cut[ahead + 1]) <= RANGES)
              send_index(stream, ahead);
            return;
          end
        end
      end

      if (index < stream.segment_count()) send_index(stream, index);
    endtask

    // Mixed traffic over the loaded streams until every one is sent or the budget is spent
    task automatic run_traffic(int budget, bit resync);
      int active[$];
      int sent;
      sent = 0;
      while (sent < budget && !driver_abort) begin
        active.delete();
        foreach (streams[i]) if (!streams[i].done() && !paused[streams[i].session]) active.push_back(i);
        if (active.size() == 0) begin
          bit any_paused;
          any_paused = 0;
          foreach (streams[i]) if (paused[streams[i].session]) any_paused = 1;
          if (!any_paused) break;
          idle_core(1);
          continue;
        end
        begin
          session_stream stream;
          stream = streams[active[rng.below(active.size())]];
          if (segment_gap_max > 0) idle_core(rng.below(segment_gap_max + 1));
          traffic_step(stream);
          sent++;
          if (resync && lost_for_good(stream) && !paused[stream.session]) begin
            automatic session_stream target = stream;
            paused[stream.session] = 1;
            fork
              software_resync(target);
            join_none
          end
        end
      end
      while (1) begin
        bit any_paused;
        any_paused = 0;
        foreach (streams[i]) if (paused[streams[i].session]) any_paused = 1;
        if (!any_paused) break;
        idle_core(1);
      end
    endtask

    task automatic reset_scheduler();
      ooo_percent = 0;
      duplicate_percent = 0;
      retransmit_percent = 0;
      stray_percent = 0;
      window_percent = 0;
      segment_gap_max = 0;
      clean_ooo = 0;
      foreach (paused[s]) paused[s] = 0;
    endtask

    task automatic send_bytes(session_stream stream, int first, int stop, bit optional = 0);
      send(stream.make(rng, first, stop), optional);
    endtask

    // In-order segments of low to high bytes over [first, stop)
    task automatic send_run(session_stream stream, int first, int stop, int low, int high, int gap = 0);
      int position;
      position = first;
      while (position < stop) begin
        int size;
        size = rng.between(low, high);
        if (position + size > stop) size = stop - position;
        if (gap > 0) idle_core(gap);
        send_bytes(stream, position, position + size);
        position += size;
      end
    endtask

    task automatic report_figures();
      real rate;
      rate = 0.0;
      if (last_measured >= first_measured && first_measured >= 0)
        rate = 100.0 * real'(measured_beats) / real'(last_measured - first_measured + 1);
      $display("FIGURE beat_rate_pct %0.1f", rate);
      $display("FIGURE verdict_latency_cycles %0d", max_latency);
    endtask

    task automatic check_stream_states(string what);
      foreach (streams[i]) check_session(streams[i].session, what);
    endtask

    // Software closes every stream, which frees their slots and ranges
    task automatic close_streams();
      foreach (streams[i]) begin
        session_t state;
        state = model.session[streams[i].session];
        state.open = 0;
        state.header_bytes = 0;
        state.sync = 0;
        state.ranges = 0;
        write_session(streams[i].session, state);
      end
    endtask

    // The model must find every header the generator laid out, where no header was lost
    task automatic check_header_count();
      int laid_out;
      laid_out = 0;
      foreach (streams[i]) begin
        int reached;
        reached = int'(model.session[streams[i].session].expected - streams[i].seq0);
        foreach (streams[i].header_stop[h]) if (streams[i].header_stop[h] <= reached) laid_out++;
      end
      if (laid_out != model.headers_found)
        fail($sformatf("model found %0d headers, the streams hold %0d", model.headers_found, laid_out));
    endtask

    task automatic test_workload();
      stream_options options;
      options = new();
      options.data_min = 8;
      options.data_max = 64;
      options.zero_data_percent = 20;
      options.ahs_percent = 20;
      options.ahs_max = 1;
      options.lun_opcode_percent = 80;
      for (int i = 0; i < workload_streams; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), rng.chance(50), rng.between(16, 48));
        stream.build(rng, options, 1600);
        stream.cut_segments(rng, 9, 16, 0);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
      enable_block(1);
      idle_core(10);

      ooo_percent = 8;
      clean_ooo = 1;
      measure_beats = 1;
      run_traffic(1800, 0);
      measure_beats = 0;
      drain();
      report_figures();
      check_counters("workload");
      check_header_count();
    endtask

    task automatic build_random_streams(int count, stream_options options);
      for (int i = 0; i < count; i++) begin
        session_stream stream;
        bit header_digest;
        bit data_digest;
        bit markers;
        int interval;
        header_digest = rng.chance(60);
        data_digest = rng.chance(50);
        markers = rng.chance(50);
        interval = rng.between(16, 300);
        if (i > 0 && rng.chance(20))
          stream = sharing_stream(pick_session(), streams[rng.below(streams.size())], header_digest, data_digest,
                                  markers, interval);
        else
          stream = new_stream(pick_session(), header_digest, data_digest, markers, interval);
        stream.build(rng, options, rng.between(2000, 6000));
        stream.cut_segments(rng, 1, 400, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
    endtask

    // Counter read racing counted events: the value lies between the counts before and after
    task automatic sample_segment_counter();
      longint low;
      longint high;
      logic [31:0] value;
      low = model.segments;
      ahb_read(ADDR_CNT_SEGMENTS, value);
      high = model.segments;
      if (value < low - 1 || value > high)
        fail($sformatf("CNT_SEGMENTS read %0d during traffic, outside %0d to %0d", value, low - 1, high));
    endtask

    // Verdicts formed under a long vrd_ready stall fill the queue to its limit and leave in order
    task automatic fill_verdict_queue(int rounds);
      session_stream dense[$];
      for (int i = 0; i < 3; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), i == 0, 0, 0, 16);
        stream.build(rng, header_only(0), 4000);
        stream.cut_segments(rng, 40, 200, 0);
        dense.push_back(stream);
        streams.push_back(stream);
        load_stream(stream);
      end
      for (int round = 0; round < rounds; round++) begin
        int first;
        bit one_beat;
        one_beat = round % 2 == 0;
        first = seen_segments;
        vrd_hold = 1;
        fork
          for (int i = 0; i < 24; i++) begin
            session_stream stream;
            stream = dense[rng.below(dense.size())];
            if (one_beat) send(stray_segment(rng, rng.between(1, 8)));
            else if (rng.chance(30) || stream.done()) send(stray_segment(rng, rng.between(9, 40)));
            else send_index(stream, stream.lowest_unsent);
          end
          begin
            logic [31:0] status;
            wait_core(60 + rng.below(60));
            ahb_read(ADDR_STATUS, status);
            $display("queue stall %0d: %0d segments taken, queue level %0d", round, seen_segments - first,
                     status[13:8]);
            // A one-beat stray segment makes exactly one verdict, and the room count keeps two places
            // for the next beat, so exactly 12 go in and wait
            if (one_beat && (seen_segments - first != 12 || status[13:8] != 12))
              fail($sformatf("%0d one-verdict segments taken under a vrd_ready stall, queue level %0d, not 12",
                             seen_segments - first, status[13:8]));
            if (status[13:8] > 13) fail($sformatf("verdict queue level %0d, the queue holds 13", status[13:8]));
            vrd_hold = 0;
          end
        join
        drain();
      end
    endtask

    // Segments that make as many verdicts as the back-pressure can reserve for their beats. Each
    // session has a header open that needs its last 8 bytes, and an out-of-order range that holds
    // the next header's first byte. The closing segment completes the header and jumps the range,
    // which loses the next header: two verdicts from one beat, or three from two beats when the
    // segment also has a framing error.
    task automatic open_before_range(session_stream group[$], int position[$], ref int closing[$]);
      closing.delete();
      foreach (group[i]) begin
        int first;
        first = group[i].header_at_or_after(position[i] + 1);
        send_run(group[i], position[i], first + 40, 8, 40);
        send_bytes(group[i], first + 48, first + 48 + rng.between(1, 40));
        closing.push_back(first + 40);
      end
      drain();
    endtask

    function automatic segment_item closing_segment(session_stream stream, int offset, int beats);
      segment_item item;
      item = stream.make(rng, offset, offset + 24);
      item.beats = beats;
      if (beats == 1) item.len = 8;
      return item;
    endfunction

    // Software restarts each session at the first header after its range
    task automatic restart_group(session_stream group[$], ref int position[$], input int closing[$]);
      foreach (group[i]) begin
        position[i] = group[i].header_at_or_after(closing[i] + 9);
        write_session(group[i].session, group[i].resume_state(position[i]));
      end
    endtask

    // Closing segments first go one after the other with vrd_ready high, all of two beats, and then
    // under a vrd_ready stall after 0 to 12 one-verdict segments, so the queue fills from every level
    task automatic dense_verdict_stall(int rounds);
      session_stream group[$];
      int position[$];
      int closing[$];
      int stall_percent;
      int gap_percent;
      longint last_beats[$];
      for (int i = 0; i < 10; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), 0, 0, 0, 16);
        stream.build(rng, header_only(0), 3000);
        group.push_back(stream);
        position.push_back(0);
        streams.push_back(stream);
        load_stream(stream);
      end

      // Each closing segment leaves one more verdict waiting. Back to back, the first six go at one
      // beat per cycle and every later one waits a cycle after its last beat.
      open_before_range(group, position, closing);
      stall_percent = vrd_stall_percent;
      gap_percent = beat_gap_percent;
      vrd_stall_percent = 0;
      beat_gap_percent = 0;
      idle_core(READY_SETTLE);
      $display("dense run: %0d two-beat closing segments, %0d idle cycles apart", group.size(), dense_gap);
      foreach (group[i]) begin
        send(closing_segment(group[i], closing[i], 2));
        if (segment_verdicts != 3)
          fail($sformatf("dense run: closing segment %0d gives %0d verdicts, not 3", i, segment_verdicts));
        last_beats.push_back(cycle);
        idle_core(dense_gap);
      end
      drain();
      if (dense_gap == 0)
        for (int i = 1; i < group.size(); i++)
          if (last_beats[i] - last_beats[i - 1] != (i < 6 ? 2 : 3))
            fail($sformatf("dense run: closing segment %0d ends %0d cycles after the one before, not %0d", i,
                           last_beats[i] - last_beats[i - 1], i < 6 ? 2 : 3));
      $display("dense run: %0d beats in %0d cycles", 2 * group.size(), last_beats[$] - last_beats[0] + 2);
      vrd_stall_percent = stall_percent;
      beat_gap_percent = gap_percent;
      restart_group(group, position, closing);

      for (int round = 0; round < rounds; round++) begin
        int strays;
        open_before_range(group, position, closing);
        strays = 12 * round / (rounds - 1);
        vrd_hold = 1;
        fork
          begin
            for (int i = 0; i < strays; i++) send(stray_segment(rng, rng.between(1, 8)));
            foreach (group[i]) begin
              int beats;
              beats = (round + i) % 2 == 0 ? 1 : 2;
              send(closing_segment(group[i], closing[i], beats));
              if (beats == 2) idle_core(dense_gap);
            end
          end
          begin
            logic [31:0] status;
            wait_core(80 + rng.below(40));
            ahb_read(ADDR_STATUS, status);
            $display("dense stall %0d: %0d one-verdict segments first, queue level %0d", round, strays,
                     status[13:8]);
            if (status[13:8] > 13) fail($sformatf("verdict queue level %0d, the queue holds 13", status[13:8]));
            vrd_hold = 0;
          end
        join
        drain();
        restart_group(group, position, closing);
      end
    endtask

    task automatic test_random();
      stream_options options;
      options = new();
      options.data_min = 1;
      options.data_max = 300;
      options.ahs_percent = 15;
      options.ahs_max = 3;
      options.bad_digest_percent = 3;
      options.bad_opcode_percent = 3;
      options.lun_opcode_percent = 60;
      options.lun_format_percent = 5;
      options.lun_limit = 72;
      build_random_streams(60, options);
      load_stream_masks(80);
      enable_block(1);

      vrd_stall_percent = 25;
      beat_gap_percent = 5;
      segment_gap_max = 2;
      ooo_percent = 10;
      duplicate_percent = 5;
      retransmit_percent = 5;
      stray_percent = 2;
      window_percent = 1;
      fork
        run_traffic(6000, 1);
        repeat (8) begin
          wait_core(3000);
          sample_segment_counter();
        end
      join
      drain();
      fill_verdict_queue(8);
      dense_verdict_stall(6);
      check_counters("random");
      check_stream_states("random");
    endtask

    task automatic expect_error(bit write, logic [19:0] address, logic [2:0] size, string what);
      logic [31:0] data;
      bit error;
      ahb_transfer(write, address, background_rng.next(), size, data, error);
      if (!error) fail($sformatf("%s: %s of %05h size %0d answered OKAY", what, write ? "write" : "read", address, size));
      if (ahb_last_waits > 16) fail($sformatf("%s: ERROR after %0d wait cycles", what, ahb_last_waits));
    endtask

    // IDLE and BUSY transfers: the data phase after them has HREADYOUT high and OKAY
    task automatic idle_transfer(logic [1:0] kind);
      while (ahb_busy) @(negedge fabric_clk);
      ahb_busy = 1;
      @(negedge fabric_clk);
      ahb_hsel = 1;
      ahb_haddr = ADDR_CONTROL;
      ahb_htrans = kind;
      ahb_hwrite = 1;
      ahb_hsize = 3'd2;
      @(negedge fabric_clk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'hFFFF_FFFF;
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp) fail($sformatf("htrans %0d: no zero-wait OKAY", kind));
      @(negedge fabric_clk);
      ahb_busy = 0;
    endtask

    task automatic test_ahb_registers();
      logic [31:0] data;
      expect_read(ADDR_ID, 32'hC1CE_0001, '1, "ID");
      expect_read(ADDR_CONTROL, 32'h0, '1, "CONTROL after reset");
      expect_read(ADDR_STATUS, 32'h0, 32'h007F_3F03, "STATUS after reset");
      expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFF, "MBIST_FAIL after reset");
      for (int r = 0; r < 4; r++) expect_read(ADDR_CNT_SEGMENTS + 20'(4 * r), 0, '1, "counter after reset");
      for (int r = 0; r < 8; r++) expect_read(ADDR_CNT_REASON + 20'(4 * r), 0, '1, "reason counter after reset");
      ahb_write(ADDR_CONTROL, 32'h1);
      expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL enable");
      ahb_write(ADDR_CONTROL, 32'h3);
      expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL clear reads 0");
      ahb_write(ADDR_CONTROL, 32'h0);
      expect_read(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL disable");

      idle_transfer(2'b00);
      idle_transfer(2'b01);
      idle_transfer(2'b00);

      // Errors: size, alignment, holes in the map, read-only locations
      ahb_write(ADDR_CONTROL, 32'h1);
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(1, ADDR_CONTROL, size[2:0], "size");
        expect_error(0, ADDR_CONTROL, size[2:0], "size");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1, ADDR_CONTROL + 20'(offset), 3'd2, "unaligned");
        expect_error(0, lun_address(3, 0) + 20'(offset), 3'd2, "unaligned");
      end
      expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after ERROR writes");
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i], 3'd2, "unmapped");
        expect_error(1, unmapped[i], 3'd2, "unmapped");
      end
      foreach (read_only[i]) expect_error(1, read_only[i], 3'd2, "read-only");
      expect_read(ADDR_ID, 32'hC1CE_0001, '1, "ID after write");
      ahb_write(ADDR_CONTROL, 32'h0);
    endtask

    task automatic test_ahb_tables();
      int staging_buckets[2] = '{17, 200};
      connection_t connection;
      session_t state;
      logic [127:0] staged;
      logic [31:0] data;
      int bucket;

      // Entries read back word by word
      for (int i = 0; i < 6; i++) begin
        int way;
        way = rng.below(2);
        bucket = rng.below(BUCKETS);
        connection = {rng.next(), rng.next(), rng.next(), rng.next()};
        connection.reserved = 0;
        write_connection(way, bucket, connection);
        for (int k = 0; k < 4; k++)
          expect_read(connection_address(way, bucket, k), connection[32 * k +: 32], '1, "connection entry");
      end
      for (int i = 0; i < 6; i++) begin
        int s;
        s = rng.below(SESSIONS);
        state = {rng.next(), rng.next(), rng.next(), rng.next()};
        state.ranges = 0;
        state.reserved_123 = 0;
        state.open = 0;
        state.header_bytes = 0;
        state.remaining[31:25] = 0;
        write_session(s, state);
        for (int k = 0; k < 4; k++) expect_read(session_address(s, k), state[32 * k +: 32], '1, "session entry");
      end
      for (int i = 0; i < 6; i++) begin
        int initiator;
        logic [63:0] mask;
        initiator = rng.below(INITIATORS);
        mask = {rng.next(), rng.next()};
        write_lun_mask(initiator, mask);
        expect_read(lun_address(initiator, 0), mask[31:0], '1, "LUN mask low");
        expect_read(lun_address(initiator, 1), mask[63:32], '1, "LUN mask high");
      end

      // Entries that the staging checks read back
      foreach (staging_buckets[i]) begin
        connection = {rng.next(), rng.next(), rng.next(), rng.next()};
        connection.reserved = 0;
        write_connection(0, staging_buckets[i], connection);
      end

      // Staging is one register for every table: words of one entry, last word of another
      staged = {rng.next(), rng.next(), rng.next(), rng.next()};
      for (int k = 0; k < 3; k++) ahb_write(connection_address(0, 17, k), staged[32 * k +: 32]);
      ahb_write(connection_address(1, 300, 3), staged[127:96]);
      for (int k = 0; k < 4; k++)
        expect_read(connection_address(1, 300, k), staged[32 * k +: 32], '1, "entry from staged words");
      for (int k = 0; k < 4; k++)
        expect_read(connection_address(0, 17, k), model.connection[0][17][32 * k +: 32], '1, "staged entry unchanged");
      model.write_connection(1, 300, staged);

      // An ERROR write leaves the staging register alone
      staged = {rng.next(), rng.next(), rng.next(), rng.next()};
      for (int k = 0; k < 3; k++) ahb_write(connection_address(1, 301, k), staged[32 * k +: 32]);
      expect_error(1, connection_address(1, 301, 1) + 20'd2, 3'd2, "unaligned staging write");
      expect_error(1, connection_address(1, 301, 1), 3'd1, "halfword staging write");
      ahb_write(connection_address(1, 301, 3), staged[127:96]);
      for (int k = 0; k < 4; k++)
        expect_read(connection_address(1, 301, k), staged[32 * k +: 32], '1, "entry after ERROR staging writes");
      model.write_connection(1, 301, staged);

      // The LUN mask table takes the low staging word, whichever table wrote it
      data = rng.next();
      ahb_write(session_address(9, 0), data);
      ahb_write(lun_address(44, 1), 32'h1234_5678);
      expect_read(lun_address(44, 0), data, '1, "LUN mask low word from staging");
      expect_read(lun_address(44, 1), 32'h1234_5678, '1, "LUN mask high word");
      model.write_lun_mask(44, {32'h1234_5678, data});
      lun_written[44] = 1;

      // A lone first word changes nothing
      connection = model.connection[0][200];
      ahb_write(connection_address(0, 200, 0), rng.next());
      for (int k = 0; k < 4; k++)
        expect_read(connection_address(0, 200, k), connection[32 * k +: 32], '1, "entry after a lone first word");
    endtask

    // Software writes the entry of a session that is streaming
    task automatic test_streaming_write();
      session_stream stream;
      stream_options options;
      int stop_at;
      bit written;
      session_t fresh;
      int restart;

      options = new();
      options.data_min = 200;
      options.data_max = 600;
      stream = new_stream(pick_session(), 1, 0, 0, 16);
      stream.build(rng, options, 6000);
      stream.cut_segments(rng, 9, 40, 0);
      streams.delete();
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(90);
      enable_block(1);

      // The new state starts the stream again far ahead, so late segments of the old state are duplicates
      restart = stream.header_first[stream.header_first.size() - 4];
      fresh = stream.resume_state(restart);
      written = 0;
      fork
        begin
          int index;
          index = 0;
          while (!written && index < stream.segment_count()) begin
            send_index(stream, index, race_window);
            index++;
          end
        end
        begin
          wait_core(200);
          for (int k = 0; k < 3; k++) ahb_write(session_address(stream.session, k), fresh[32 * k +: 32]);
          race_window = 1;
          ahb_write(session_address(stream.session, 3), fresh[127:96], 20);
          $display("session write to a streaming session: %0d wait cycles", ahb_last_waits);
          model.write_session(stream.session, fresh);
          written = 1;
          race_window = 0;
        end
      join
      stream.rewind(restart);
      for (int i = 0; i < stream.segment_count(); i++) if (stream.cut[i + 1] <= restart) stream.sent[i] = 1;
      stream.mark_sent(0);
      while (!stream.done()) send_index(stream, stream.lowest_unsent);
      drain();
      check_session(stream.session, "after the streaming write");
    endtask

    // Headers of one stream cut at every byte count by segments of 1 to 24 bytes. With read_back the
    // session entry is read while the header is open, header_bytes and the running CRC with it.
    task automatic cut_headers(int count, bit read_back, bit markers = 0);
      stream_options options;
      session_stream stream;
      int position;
      options = header_only(30);
      options.ahs_max = 2;
      options.bad_digest_percent = 25;
      options.bad_opcode_percent = 5;
      options.lun_format_percent = 10;
      stream = new_stream(pick_session(), 1, 0, markers, 16);
      stream.build(rng, options, count * 56);
      load_stream(stream);
      position = 0;
      for (int i = 0; i + 1 < stream.header_first.size(); i++) begin
        int first;
        int length;
        int cuts[$];
        first = stream.header_first[i];
        length = stream.header_stop[i] - first;
        cuts.push_back(first + 1 + i % (length - 1));
        if (rng.chance(40)) cuts.push_back(first + rng.between(1, length - 1));
        cuts.push_back(stream.header_first[i + 1]);
        cuts.sort();
        foreach (cuts[k]) begin
          if (cuts[k] <= position) continue;
          send_run(stream, position, cuts[k], 1, 24);
          position = cuts[k];

          // A digest error leaves sync, and software starts the stream again at the next header
          if (!model.session[stream.session].sync) begin
            position = stream.header_first[i + 1];
            idle_core(12);
            write_session(stream.session, stream.resume_state(position));
            break;
          end

          if (read_back && model.session[stream.session].open) begin
            idle_core(12);
            check_session(stream.session, "open header");
            // Digest bytes and the AHS length are not known to the CRC yet below 49 bytes
            if (model.session[stream.session].header_bytes <= 48)
              expect_read(session_address(stream.session, 1), model.running_crc(stream.session), '1,
                          "running CRC of the open header");
          end
        end
      end
      drain();
      streams.push_back(stream);
    endtask

    task automatic test_ahb();
      test_ahb_registers();
      test_ahb_tables();
      test_streaming_write();
      cut_headers(100, 1);
      check_counters("ahb");
      clear_counters();
      check_counters("ahb after clear");
    endtask

    // Memory BIST
    task automatic test_mbist();
      longint start;
      int pt_percent_saved;
      logic [31:0] data;
      session_stream stream;
      stream_options options;

      enable_block(1);
      @(negedge core_clk);
      mbist_en = 1;
      start = cycle;
      wait_core(4);
      seg_valid = 1;
      seg_last = 1;
      seg_len = 8;
      while (!mbist_done && cycle - start < 40000) begin
        @(negedge core_clk);
        if (beat_taken) fail("segment beat taken while mbist_en is high");
      end
      seg_valid = 0;
      if (!mbist_done) fail("mbist_done not high within 40,000 cycles");
      $display("MBIST took %0d cycles", cycle - start);
      if (mbist_fail) fail("mbist_fail high");
      expect_read(ADDR_STATUS, 32'h1, 32'h3, "STATUS during MBIST");
      expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFF, "MBIST_FAIL");
      wait_core(50);
      if (!mbist_done || mbist_fail) fail("MBIST result did not hold");
      mbist_en = 0;
      wait_core(8);
      if (mbist_done || mbist_fail) fail("MBIST result not cleared after mbist_en fell");
      expect_read(ADDR_STATUS, 32'h0, 32'h3, "STATUS after MBIST");
      expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFF, "MBIST_FAIL after MBIST");

      // Memory fault. In the second March element the block takes one extra clock edge from test_clk
      // while test_mode holds every macro disabled, so one access of the test is lost and every macro
      // must fail a later read. test_clk rises once and stays high, because it has no period of its
      // own in any run. The pass-through idles around the extra edge, which it would take as a cycle.
      @(negedge core_clk);
      mbist_en = 1;
      start = cycle;
      pt_percent_saved = pt_percent;
      wait_core(697);
      pt_percent = 0;
      wait_core(3);
      test_mode = 1;
      #(core_period / 4.0);
      test_clk = 1;
      #(core_period / 8.0);
      test_mode = 0;
      wait_core(3);
      pt_percent = pt_percent_saved;
      while (!mbist_done && cycle - start < 40000) @(negedge core_clk);
      if (!mbist_done) fail("mbist_done not high within 40,000 cycles of the run with a fault");
      if (!mbist_fail) fail("mbist_fail low after a fault in every macro");
      expect_read(ADDR_STATUS, 32'h3, 32'h3, "STATUS after a fault");
      expect_read(ADDR_MBIST_FAIL, 32'hFFF, 32'hFFF, "MBIST_FAIL after a fault in every macro");
      mbist_en = 0;
      wait_core(8);
      if (mbist_done || mbist_fail) fail("MBIST result not cleared after mbist_en fell");
      expect_read(ADDR_MBIST_FAIL, 32'hFFF, 32'hFFF, "MBIST_FAIL kept after mbist_en fell");

      // Tables are undefined after the test, so load them again and stream a little
      foreach (lun_written[i]) lun_written[i] = 0;
      options = new();
      for (int i = 0; i < 4; i++) begin
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), rng.chance(50), rng.between(16, 64));
        stream.build(rng, options, 800);
        stream.cut_segments(rng, 1, 64, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(80);
      run_traffic(400, 0);
      drain();
      check_counters("after MBIST");
    endtask

    // Pass-through with isolated beats, bursts and gaps
    task automatic test_passthrough();
      pt_isolated = 1;
      pt_percent = 60;
      idle_core(500);
      pt_isolated = 0;
      pt_percent = 100;
      idle_core(200);
      pt_percent = 5;
      idle_core(300);
      pt_percent = 50;
      idle_core(100);
      #(core_period * 0.37);
      core_rst_n = 0;
      #(110.0);
      core_rst_n = 1;
      idle_core(300);
      pt_isolated = 1;
      pt_percent = 100;
      idle_core(300);
    endtask

    task automatic round_robin(int rounds, int gap);
      for (int k = 0; k < rounds; k++)
        foreach (streams[i])
          if (k < streams[i].segment_count()) begin
            if (gap > 0) idle_core(gap);
            send_index(streams[i], k);
          end
    endtask

    task automatic new_streams(int count, stream_options options, bit header_digest, int length, int low, int high);
      streams.delete();
      for (int i = 0; i < count; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), header_digest, 0, 0, 16);
        stream.build(rng, options, length);
        stream.cut_segments(rng, low, high, 0);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
    endtask

    // Streams for fixed session numbers, header-only, cut into fixed-size segments
    task automatic fixed_streams(int sessions[$], int length, int size);
      streams.delete();
      foreach (sessions[i]) begin
        session_stream stream;
        session_taken[sessions[i]] = 1;
        stream = new_stream(sessions[i], 0, 0, 0, 16);
        stream.build(rng, header_only(0), length);
        stream.cut_segments(rng, size, size, 0);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
    endtask

    // Every session opens one header, then each completes it in order of opening
    task automatic open_then_finish(int spacing[$]);
      foreach (streams[i]) send_index(streams[i], 0);
      foreach (streams[i]) begin
        if (spacing.size() > 0) idle_core(spacing[i % spacing.size()]);
        send_index(streams[i], 1);
        send_index(streams[i], 2);
      end
    endtask

    // Two segments per PDU: the first opens and cuts the header, the second finishes it and ends in
    // its data, so a session that ends a segment with an open header opened it in that segment
    function automatic void cut_around_headers(session_stream stream);
      stream.cut.delete();
      stream.sent.delete();
      stream.cut.push_back(0);
      for (int i = 0; i + 1 < stream.header_first.size(); i++) begin
        int first;
        int stop;
        first = stream.header_first[i];
        stop = stream.header_stop[i];
        stream.cut.push_back(first + rng.between(1, stop - first - 1));
        stream.cut.push_back(rng.between(stop, stream.header_first[i + 1] - 1));
      end
      for (int i = 0; i + 1 < stream.cut.size(); i++) stream.sent.push_back(0);
      stream.lowest_unsent = 0;
    endfunction

    // Sessions open and finish headers in random order, more than 64 open at a time, so the
    // directory ages its slots in every order and evicts from all of them
    task automatic churn_slots(int rounds);
      stream_options options;
      int evictions;
      options = header_only(0);
      options.zero_data_percent = 0;
      options.data_min = 8;
      options.data_max = 40;
      evictions = model.evictions;
      new_streams(150, options, 1, 1000, 64, 64);
      foreach (streams[i]) cut_around_headers(streams[i]);
      for (int round = 0; round < rounds; round++) begin
        run_traffic(500, 0);
        drain();
        foreach (streams[i])
          if (lost_for_good(streams[i])) begin
            int first;
            first = streams[i].header_at_or_after(int'(model.session[streams[i].session].expected -
                                                       streams[i].seq0));
            if (first < 0) continue;
            write_session(streams[i].session, streams[i].resume_state(first));
            streams[i].rewind(first);
          end
      end
      drain();
      $display("slot churn: %0d evictions", model.evictions - evictions);
      if (model.evictions - evictions < 20) fail("slot churn made fewer than 20 evictions");
      close_streams();
      check_counters("slot churn");
    endtask

    // A full directory, then segments that complete their session's open header and cut the next
    // one. Those slots take the youngest rank, so the four cuts that follow must evict the four
    // headers opened earliest among the others. Keeping the old rank would evict the renewed ones.
    task automatic renewed_age();
      int sessions[$];
      int position[$];
      int renewed[$];
      int evicted[$];
      int evictions;

      for (int i = 0; i < 68; i++) sessions.push_back(pick_session());
      fixed_streams(sessions, 300, 16);
      evictions = model.evictions;

      // Fill the directory in stream order
      foreach (streams[i]) position.push_back(0);
      for (int i = 0; i < 64; i++) begin
        position[i] = streams[i].header_first[0] + rng.between(1, streams[i].header_stop[0] - 1);
        send_bytes(streams[i], 0, position[i]);
      end

      // Complete the first header and cut the second, back to back with the evicting cuts
      renewed = '{0, 1, 2, 5};
      evicted = '{3, 4, 6, 7};
      foreach (renewed[k]) begin
        int i;
        int first;
        i = renewed[k];
        first = streams[i].header_first[1];
        send_bytes(streams[i], position[i], first + rng.between(1, streams[i].header_stop[1] - first - 1));
        position[i] = int'(model.session[streams[i].session].expected - streams[i].seq0);
      end
      for (int i = 64; i < 68; i++) begin
        position[i] = rng.between(1, streams[i].header_stop[0] - 1);
        send_bytes(streams[i], 0, position[i]);
      end

      foreach (streams[i]) begin
        bit lost;
        lost = model.evicted[streams[i].session];
        if (lost && !(i inside {evicted})) fail($sformatf("model evicted the header of stream %0d", i));
        if (!lost && i inside {evicted}) fail($sformatf("model kept the header of stream %0d", i));
      end

      // Each session's next segment ends its open header, or reports it lost
      foreach (streams[i]) begin
        int stop;
        stop = streams[i].header_at_or_after(position[i]);
        send_bytes(streams[i], position[i], stop);
      end
      drain();
      if (model.evictions - evictions != 4)
        fail($sformatf("expected 4 evictions after the renewed slots, model made %0d", model.evictions - evictions));
      close_streams();
      check_counters("renewed age");
    endtask

    // A full directory, then software writes the sessions on ranks 1 and 6 while 63 other slots stay
    // open. Every younger rank drops by one on the edge after each clear, so the six cuts that follow
    // fill the two free slots and then evict the four headers opened earliest. A drop taken from the
    // wrong rank leaves two slots on one rank, or none on rank 0, and another header is evicted.
    task automatic cleared_age();
      int sessions[$];
      int position[$];
      int cleared[$];
      int evicted[$];
      int evictions;

      for (int i = 0; i < 70; i++) sessions.push_back(pick_session());
      fixed_streams(sessions, 300, 16);
      evictions = model.evictions;

      foreach (streams[i]) position.push_back(0);
      for (int i = 0; i < 64; i++) begin
        position[i] = streams[i].header_first[0] + rng.between(1, streams[i].header_stop[0] - 1);
        send_bytes(streams[i], 0, position[i]);
      end
      idle_core(10);

      // Stream 7 stands on rank 6 once stream 1 has left rank 1
      cleared = '{1, 7};
      evicted = '{0, 2, 3, 4};
      foreach (cleared[k]) begin
        int i;
        i = cleared[k];
        position[i] = streams[i].header_first[1];
        write_session(streams[i].session, streams[i].resume_state(position[i]));
        idle_core(4);
      end
      expect_read(ADDR_STATUS, 32'(62) << 16, 32'h007F_0000, "open slots after two clears");

      for (int i = 64; i < 70; i++) begin
        position[i] = rng.between(1, streams[i].header_stop[0] - 1);
        send_bytes(streams[i], 0, position[i]);
      end

      foreach (streams[i]) begin
        bit lost;
        lost = model.evicted[streams[i].session];
        if (lost && !(i inside {evicted})) fail($sformatf("model evicted the header of stream %0d", i));
        if (!lost && i inside {evicted}) fail($sformatf("model kept the header of stream %0d", i));
      end

      // Each session's next segment ends the header it has open, or reports it lost
      foreach (streams[i]) send_bytes(streams[i], position[i], streams[i].header_at_or_after(position[i] + 1));
      drain();
      if (model.evictions - evictions != 4)
        fail($sformatf("expected 4 evictions after the clears, model made %0d", model.evictions - evictions));
      close_streams();
      check_counters("cleared age");

      // The slot churn that follows needs 150 sessions of its own
      foreach (sessions[i]) session_taken[sessions[i]] = 0;
    endtask

    // Session A's 52-byte header is open with 48 bytes taken when it loses its slot: to the cuts of 64
    // other sessions' 48-byte headers, to a core reset, or to a session write that leaves it open while
    // every slot holds a 48-byte header. A segment of A that does not reach expected must give no
    // verdict, although the other headers end at A's byte count, and the next segment of A that
    // reaches the header reports it lost at its own seg_seq.
    task automatic header_without_slot();
      session_stream holder;
      session_stream group[$];
      int cut[$];
      string causes[3] = '{"evicted", "cleared by a core reset", "written open"};
      string kinds[3] = '{"a duplicate", "an out-of-order segment", "a segment out of the window"};

      holder = new_stream(pick_session(), 0, 0, 0, 16);
      holder.build(rng, header_only(100), 400);
      load_stream(holder);
      for (int i = 0; i < 64; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), 0, 0, 0, 16);
        stream.build(rng, header_only(0), 200);
        load_stream(stream);
        group.push_back(stream);
        cut.push_back(0);
      end
      streams = group;
      streams.push_back(holder);
      load_stream_masks(85);

      for (int cause = 0; cause < 3; cause++)
        for (int kind = 0; kind < 3; kind++) begin
          session_t state;
          segment_item item;
          longint lost;
          string what;
          what = $sformatf("open header %s, then %s", causes[cause], kinds[kind]);
          if (cause + kind > 0) foreach (streams[i]) write_session(streams[i].session, streams[i].start_state());
          if (model.open_slots() != 0) fail($sformatf("%s: %0d slots open at the start", what, model.open_slots()));

          // A's header first, then the other headers. Before a core reset eight other headers come
          // first, so that A's is not the only one in the directory.
          if (cause == 1)
            for (int i = 0; i < 8; i++) begin
              cut[i] = rng.between(1, 47);
              send_bytes(group[i], 0, cut[i]);
            end
          if (cause != 2) send_bytes(holder, 0, 48);
          if (cause != 1)
            foreach (group[i]) begin
              cut[i] = rng.between(1, 47);
              send_bytes(group[i], 0, cut[i]);
            end

          if (cause == 1) begin
            idle_core(12);
            core_rst_n = 0;
            #(100.0 + real'(rng.below(20)));
            after_core_reset();
            core_rst_n = 1;
            wait_fabric(10);
            enable_block(1);
          end
          if (cause == 2) begin
            state = holder.start_state();
            state.expected = holder.seq0 + 48;
            state.open = 1;
            state.header_bytes = 48;
            write_session(holder.session, state);
          end
          if (!model.evicted[holder.session] || model.holds_slot(holder.session))
            fail($sformatf("%s: model keeps the slot of session A", what));

          // The segment that does not reach expected, clear of the eviction
          idle_core(rng.between(12, 20));
          case (kind)
            0: begin
              int stop;
              stop = rng.between(1, 48);
              send_bytes(holder, rng.below(stop), stop);
            end
            1: send_bytes(holder, rng.between(49, 60), rng.between(64, 80));
            default: begin
              item = holder.make(rng, 0, rng.between(8, 40));
              item.seq = model.session[holder.session].expected + WINDOW + rng.between(1, 5000);
              send(item);
            end
          endcase
          idle_core(rng.below(8));

          lost = model.reason_count[REASON_LOST_HEADER];
          send_bytes(holder, 48, 104);
          if (model.reason_count[REASON_LOST_HEADER] != lost + 1 || model.session[holder.session].sync)
            fail($sformatf("%s: model gives %0d lost headers, sync %0d", what,
                           model.reason_count[REASON_LOST_HEADER] - lost, model.session[holder.session].sync));
          drain(100);
          check_session(holder.session, what);
          for (int i = 0; i < (cause == 1 ? 8 : 64); i++) send_bytes(group[i], cut[i], 48);
          drain(100);
        end

      close_streams();
      check_counters("headers without a slot");
      foreach (streams[i]) session_taken[streams[i].session] = 0;
    endtask

    task automatic test_straddle();
      int sessions[$];
      int evictions;

      enable_block(1);

      // 16-byte segments of 52-byte headers, interleaved
      new_streams(16, header_only(0), 1, 1600, 16, 16);
      run_traffic(1200, 0);
      drain();
      close_streams();
      check_counters("52-byte headers");

      // 32 sessions in phase, 48-byte headers, 16-byte segments
      new_streams(32, header_only(0), 0, 480, 16, 16);
      round_robin(30, 0);
      drain();
      close_streams();
      check_counters("in phase");

      // Sessions that share their low six bits, a header cut at every segment end
      sessions = '{5, 69, 133, 197, 261, 325, 389, 453};
      fixed_streams(sessions, 800, 20);
      round_robin(40, 0);
      drain();
      if (model.evictions != 0) fail("model evicted with eight open headers");
      close_streams();
      check_counters("low bits shared");

      // More than 64 open headers: the earliest opened are evicted
      sessions.delete();
      for (int i = 0; i < 72; i++) sessions.push_back(pick_session());
      fixed_streams(sessions, 200, 16);
      evictions = model.evictions;
      open_then_finish('{0});
      drain();
      if (model.evictions - evictions != 8) fail($sformatf("expected 8 evictions, model made %0d", model.evictions - evictions));
      close_streams();
      check_counters("72 open headers");

      // Eviction with the evicted session's next segment 2, 4 and 6 cycles after the evicting one
      sessions.delete();
      for (int i = 0; i < 70; i++) sessions.push_back(pick_session());
      fixed_streams(sessions, 200, 16);
      for (int i = 0; i < 64; i++) send_index(streams[i], 0);
      for (int i = 64; i < 70; i++) begin
        idle_core(6);
        send_index(streams[i], 0);
        if ((i - 64) % 3 != 0) idle_core(2 * ((i - 64) % 3));
        send_index(streams[i - 64], 1);
      end
      for (int i = 0; i < 70; i++) begin
        if (i >= 6) send_index(streams[i], 1);
        send_index(streams[i], 2);
        send_index(streams[i], 3);
      end
      drain();
      close_streams();
      check_counters("eviction in flight");

      // One-beat segments: the evicted header would complete in the first beat of its session's next segment
      sessions.delete();
      for (int i = 0; i < 68; i++) sessions.push_back(pick_session());
      fixed_streams(sessions, 100, 8);
      for (int round = 0; round < 5; round++)
        for (int i = 0; i < 64; i++) send_index(streams[i], round);
      for (int i = 64; i < 68; i++) begin
        idle_core(6);
        send_index(streams[i], 0);
        idle_core(i - 64);
        send_index(streams[i - 64], 5);
      end
      for (int round = 1; round < 12; round++)
        for (int i = 0; i < 68; i++)
          if ((i >= 64 || round > 5 || (round == 5 && i >= 4)) && round < streams[i].segment_count())
            send_index(streams[i], round);
      drain();
      close_streams();
      check_counters("one-beat eviction");

      renewed_age();
      cleared_age();
      header_without_slot();
      churn_slots(6);
    endtask

    // One-beat segments and idle gaps of 0 to 2 cycles
    task automatic test_pipeline();
      stream_options options;
      options = new();
      options.data_min = 1;
      options.data_max = 64;
      options.zero_data_percent = 30;
      options.ahs_percent = 10;
      streams.delete();
      for (int i = 0; i < 4; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), i >= 2, 16 + 8 * i);
        stream.build(rng, options, 3000);
        stream.cut_segments(rng, 1, i % 2 == 0 ? 8 : 20, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
      enable_block(1);

      segment_gap_max = 2;
      ooo_percent = 20;
      duplicate_percent = 5;
      retransmit_percent = 3;
      clean_ooo = 1;
      run_traffic(1500, 1);
      clean_ooo = 0;
      run_traffic(1500, 1);
      drain();
      check_counters("pipeline");
      check_stream_states("pipeline");
    endtask

    // Send [first, stop) as an out-of-order range behind a hole of hole bytes, then fill the hole
    task automatic jump_over(input session_stream stream, ref int position, input int first, input int stop, input int low,
                            input int high);
      int hole;
      hole = first - 16;
      if (hole < position) hole = position;
      send_run(stream, position, hole, low, high);
      send_bytes(stream, first, stop);
      send_bytes(stream, hole, first);
      position = stop;
    endtask

    // Marker count at a jump

    // Marker bytes of the stream in [first, stop)
    function automatic int marker_bytes(session_stream stream, int first, int stop);
      int count;
      int marker;
      count = 0;
      if (!stream.connection.markers) return 0;
      marker = stream.phase;
      if (first - 8 > marker) marker += (first - 8 - marker) / stream.period * stream.period;
      while (marker < stop) begin
        int low;
        int high;
        low = marker > first ? marker : first;
        high = marker + 8 < stop ? marker + 8 : stop;
        if (high > low) count += high - low;
        marker += stream.period;
      end
      return count;
    endfunction

    // iSCSI bytes from TCP offset first to stop, negative when stop comes first
    function automatic int iscsi_distance(session_stream stream, int first, int stop);
      if (stop >= first) return stop - first - marker_bytes(stream, first, stop);
      return marker_bytes(stream, stop, first) - (first - stop);
    endfunction

    function automatic int marker_from(session_stream stream, int offset);
      if (offset <= stream.phase) return stream.phase;
      return stream.phase + (offset - stream.phase + stream.period - 1) / stream.period * stream.period;
    endfunction

    // The first marker m at or after offset with no header byte in [m - below, m + above) and the next
    // header at most 150 bytes after that
    function automatic int quiet_marker(session_stream stream, int offset, int below, int above);
      int marker;
      marker = marker_from(stream, offset);
      while (marker + above + 400 < stream.tcp.size()) begin
        if (!stream.header_touching(marker - below, marker + above) &&
            stream.header_at_or_after(marker + above) < marker + above + 150)
          return marker;
        marker += stream.period;
      end
      return -1;
    endfunction

    // An end for a stretch from first that touches exactly held markers, up to slack bytes past the
    // shortest one
    function automatic int stretch_end(session_stream stream, int first, int held, int slack);
      int stop;
      int limit;
      stop = first + 1;
      while (stream.markers_touching(first, stop) < held) stop++;
      limit = stop;
      while (limit < stop + slack && stream.markers_touching(first, limit + 1) == held) limit++;
      return rng.between(stop, limit);
    endfunction

    // Session state that stands at TCP offset at, inside the data of a PDU
    function automatic session_t data_state(session_stream stream, int at);
      session_t state;
      state = stream.resume_state(at);
      state.remaining = iscsi_distance(stream, at, stream.header_at_or_after(at));
      return state;
    endfunction

    task automatic marker_stream(int interval, int first_data, int data_min, int data_max, int length,
                                 output session_stream stream);
      stream_options options;
      options = new();
      options.first_data = first_data;
      options.data_min = data_min;
      options.data_max = data_max;
      options.zero_data_percent = 0;
      options.ahs_percent = 20;
      stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), 1, interval);
      stream.build(rng, options, length);
      streams.push_back(stream);
      load_stream(stream);
      write_lun_mask(stream.connection.initiator, {rng.next(), rng.next()} | 64'hFFFF_0000_FFFF_0000);
    endtask

    // Software moves the session to 40 bytes before offset at, in a PDU's data, so that the cases need
    // not send all of the stream between them
    task automatic skip_to(session_stream stream, ref int position, input int at);
      if (at - position < 300 || stream.header_touching(at - 40, at + 1)) return;
      position = at - 40;
      write_session(stream.session, data_state(stream, position));
    endtask

    // In order up to lead, the range [range_first, range_end) out of order unless it is recorded
    // already (range_first -1), then the segment [first, stop) that reaches into the range and jumps
    // to its end
    task automatic count_jump(session_stream stream, ref int position, input int lead, input int first, input int stop,
                              input int range_first, input int range_end, input string what);
      skip_to(stream, position, lead);
      if (lead > position) send_run(stream, position, lead, 9, 40);
      if (range_first >= 0) begin
        if (!seq_before(model.session[stream.session].expected, stream.seq0 + range_first))
          fail($sformatf("%s: range at %0d is not out of order", what, range_first));
        send_bytes(stream, range_first, range_end);
      end
      send_bytes(stream, first, stop);
      position = int'(model.session[stream.session].expected - stream.seq0);
      if (position != range_end) fail($sformatf("%s: segment to %0d does not jump to %0d", what, stop, range_end));
      idle_core(12);
      check_session(stream.session, what);
    endtask

    // On past the next header, after software restarts a session that lost the lattice
    task automatic follow_stream(session_stream stream, ref int position, input int extra);
      int header;
      if (lost_for_good(stream)) begin
        position = stream.header_at_or_after(position);
        write_session(stream.session, stream.resume_state(position));
      end
      header = stream.header_at_or_after(position);
      if (header < 0) begin
        fail("stream too short for the count cases");
        return;
      end
      send_run(stream, position, header + extra, 9, 40);
      position = header + extra;
    endtask

    localparam int STRETCHES = 12;
    // Stretch from m + start to m + periods x period + stop for a marker at m, the markers it touches,
    // and the length of the segment that ends where it starts
    int stretches [STRETCHES][5] = '{'{12, 0, 40, 0, 57}, '{-6, 0, 18, 1, 64}, '{-20, 1, 30, 2, 65},
                                     '{-3, 2, 20, 3, 120}, '{3, 1, 12, 2, 57}, '{0, 2, 8, 3, 80},
                                     '{-10, 1, 5, 2, 64}, '{7, 2, 1, 3, 200}, '{-5, 2, 0, 2, 57},
                                     '{8, 3, 4, 3, 96}, '{1, 0, 7, 1, 57}, '{-30, 5, 50, 6, 64}};

    task automatic count_stretches(session_stream stream, ref int position);
      int marker;
      int stop;
      int range_end;
      int first;
      string what;

      foreach (stretches[i]) begin
        int span;
        span = stretches[i][1] * stream.period + stretches[i][2];
        marker = quiet_marker(stream, position + stretches[i][4] + 60, 40, span + 40);
        if (marker < 0) begin
          fail("stream too short for the stretch cases");
          return;
        end
        stop = marker + stretches[i][0];
        range_end = marker + span;
        if (stream.markers_touching(stop, range_end) != stretches[i][3])
          fail($sformatf("stretch case %0d touches %0d markers, planned %0d", i, stream.markers_touching(stop, range_end),
                         stretches[i][3]));
        first = stop - stretches[i][4];
        what = $sformatf("stretch of %0d markers from %0d", stretches[i][3], stretches[i][0]);
        count_jump(stream, position, first, first, stop, stop - (i % 3) * 8, range_end, what);
        follow_stream(stream, position, 60);
      end

      // From inside one marker to inside another, with two full markers between
      marker = quiet_marker(stream, position + 200, 120, 3 * stream.period + 40);
      first = marker - stream.period + 4;
      stop = marker + 5;
      range_end = marker + 2 * stream.period + 3;
      count_jump(stream, position, first, first, stop, stop - 2, range_end, "stretch from inside a marker");
      follow_stream(stream, position, 60);

      // One segment consumes both ranges, the first without a jump
      marker = quiet_marker(stream, position + 200, 140, 3 * stream.period + 40);
      stop = marker - 12;
      first = stop - 100;
      skip_to(stream, position, first);
      send_run(stream, position, first, 9, 40);
      send_bytes(stream, first + 20, first + 36);
      range_end = marker + 2 * stream.period + 20;
      count_jump(stream, position, first, first, stop, stop - 4, range_end, "both ranges");
      follow_stream(stream, position, 60);

      // A 4,000-byte segment, whose end lies far past the marker at its first beat
      marker = quiet_marker(stream, position + 4100, 40, 3 * stream.period + 40);
      stop = marker - 10;
      first = stop - 4000;
      range_end = marker + 2 * stream.period + 30;
      count_jump(stream, position, first, first, stop, stop - 6, range_end, "4,000-byte segment");
      follow_stream(stream, position, 60);
    endtask

    // Stretches that end around a header start, where one marker more or less changes the lost-header
    // decision, a header that starts inside a stretch of several markers, and one that is open at the jump
    task automatic count_header_cases(session_stream stream, ref int position);
      int shifts[4] = '{8, 0, -1, -8};
      for (int trial = 0; trial < 6; trial++) begin
        int header;
        int range_end;
        int stop;
        int first;
        int lead;
        int range_first;
        string what;
        header = -1;
        for (int h = 1; h < stream.header_first.size() && header < 0; h++)
          if (stream.header_first[h] >= position + 400 && stream.header_first[h] - stream.header_stop[h - 1] >= 400)
            header = stream.header_first[h];
        if (header < 0) begin
          fail("stream too short for the lost-header cases");
          return;
        end
        if (trial < 4) begin
          range_end = header - 40;
          while (range_end < header + 40 &&
                 (iscsi_distance(stream, range_end, header) != shifts[trial] || stream.inside_marker(range_end)))
            range_end++;
          stop = range_end - rng.between(150, 210);
          if (iscsi_distance(stream, range_end, header) != shifts[trial])
            fail($sformatf("no range end %0d iSCSI bytes before a header", shifts[trial]));
        end else if (trial == 4) begin
          stop = header - rng.between(80, 120);
          range_end = header + rng.between(70, 140);
        end else begin
          stop = header + rng.between(9, 40);
          range_end = stop + rng.between(150, 250);
        end
        if (stream.markers_touching(stop, range_end) < 2) fail("lost-header case with fewer than two markers");
        first = stop - rng.between(57, 100);
        lead = first;
        range_first = stop - rng.between(0, 8);
        what = "header inside the stretch";
        if (trial < 4) what = $sformatf("header %0d iSCSI bytes after the stretch", shifts[trial]);

        // The header open at the jump is opened by the segment before, which this one overlaps
        if (trial == 5) begin
          lead = header + rng.between(1, 8);
          range_first = stop;
          what = "header open at the jump";
        end
        count_jump(stream, position, lead, first, stop, range_first, range_end, what);
        follow_stream(stream, position, 200);
        idle_core(12);
        check_session(stream.session, "after a lost-header case");
      end
    endtask

    // Segments of 56, 57, 64 and 65 bytes over stretches of one and two markers, and a 64-byte
    // segment of which 24 bytes were taken before
    task automatic count_lengths(session_stream stream, ref int position);
      int lengths[5] = '{56, 57, 64, 65, 64};
      for (int trial = 0; trial < 10; trial++) begin
        int length;
        int held;
        int marker;
        int stop;
        int first;
        int lead;
        int range_first;
        int range_end;
        string what;
        length = lengths[trial / 2];
        held = trial % 2 + 1;
        marker = quiet_marker(stream, position + 140, 100, 2 * stream.period + 60);
        stop = marker - rng.between(4, 20);
        first = stop - length;
        lead = first;
        if (trial / 2 == 4) lead = first + 24;
        range_first = stop - rng.between(0, 8);
        range_end = stretch_end(stream, stop, held, 40);
        what = $sformatf("%0d-byte segment over %0d markers", length, held);
        count_jump(stream, position, lead, first, stop, range_first, range_end, what);
        follow_stream(stream, position, 60);
      end
    endtask

    // Framing errors on segments of 100 bytes that would count a stretch of two markers, seg_last
    // early and missing, and one over a single marker
    task automatic count_framing(session_stream stream, ref int position);
      for (int trial = 0; trial < 3; trial++) begin
        segment_item item;
        int beats;
        int consumed;
        int marker;
        int first;
        int stop;
        int range_end;
        beats = trial == 1 ? 15 : 11;
        consumed = 8 * ((beats < 13 ? beats : 13) - 1);
        marker = quiet_marker(stream, position + 200, 140, 2 * stream.period + 60);
        stop = marker - rng.between(4, 20);
        first = stop - consumed;
        range_end = stretch_end(stream, stop, trial == 2 ? 1 : 2, 30);
        skip_to(stream, position, first);
        send_run(stream, position, first, 9, 40);
        send_bytes(stream, stop - 3, range_end);
        item = stream.make(rng, first, first + 100);
        item.beats = beats;
        if (beats > 13) begin
          byte unsigned payload[];
          payload = item.payload;
          item.payload = new[8 * beats];
          foreach (item.payload[i]) item.payload[i] = i < payload.size() ? payload[i] : rng.octet();
        end
        send(item);
        position = int'(model.session[stream.session].expected - stream.seq0);
        if (position != range_end) fail($sformatf("framing case %0d does not jump to %0d", trial, range_end));
        idle_core(12);
        check_session(stream.session, "framing error at a jump");
        follow_stream(stream, position, 200);
      end
    endtask

    // The next segment of the session 0 to 3 idle cycles after a counted jump of an eight-beat segment,
    // long and counting a jump of its own, short over one or two markers, or short with no range
    task automatic count_then_next(session_stream stream, ref int position);
      for (int trial = 0; trial < 16; trial++) begin
        int gap;
        int kind;
        int marker;
        int stop;
        int first;
        int range_end;
        int next_first;
        int next_stop;
        int next_end;
        int range_first;
        int next_range_first;
        string what;
        gap = trial % 4;
        kind = trial / 4;
        marker = quiet_marker(stream, position + 140, 100, 8 * stream.period);
        stop = marker - rng.between(4, 20);
        first = stop - rng.between(57, 64);
        range_end = marker + stream.period + (trial % 2 == 0 ? rng.between(1, 7) : stream.period - rng.between(1, 10));
        next_first = range_end - (trial % 3 == 0 ? 8 : 0);
        next_stop = range_end + (kind == 0 ? rng.between(57, 80) : rng.between(9, 40));
        next_end = next_stop;
        if (kind != 3) next_end = stretch_end(stream, next_stop, kind == 1 ? 1 : kind == 2 ? 2 : 3, 30);
        range_first = stop - rng.between(0, 8);
        next_range_first = next_stop - rng.between(0, 4);

        skip_to(stream, position, first);
        send_run(stream, position, first, 9, 40);
        send_bytes(stream, range_first, range_end);
        if (kind != 3) send_bytes(stream, next_range_first, next_end);
        send_bytes(stream, first, stop);
        idle_core(gap);
        send_bytes(stream, next_first, next_stop);
        position = int'(model.session[stream.session].expected - stream.seq0);
        if (position != next_end) fail($sformatf("segment after a count, trial %0d, stands at %0d", trial, position));
        idle_core(12);
        what = $sformatf("segment %0d cycles after a count (kind %0d)", gap, kind);
        check_session(stream.session, what);
        follow_stream(stream, position, 60);
      end
    endtask

    // Software writes the session's own state, which clears its ranges, against a segment that
    // counts. The session ends as written, or as the segment leaves it from the written state, never
    // with the jump.
    task automatic count_session_write(session_stream stream, ref int position);
      int kept;
      int taken;
      int kept_by_edge;
      int taken_by_edge;
      kept = 0;
      taken = 0;
      kept_by_edge = 0;
      taken_by_edge = 0;
      for (int trial = 0; trial < 10; trial++) begin
        int s;
        int marker;
        int stop;
        int first;
        int range_end;
        int lag;
        int number;
        longint first_beat;
        longint write_address;
        longint write_response;
        session_t written;
        session_t received;
        logic [31:0] word;
        segment_item item;
        string what;
        s = stream.session;
        marker = quiet_marker(stream, position + 240, 200, 3 * stream.period);
        stop = marker - rng.between(4, 20);
        first = stop - rng.between(96, 160);
        range_end = marker + 2 * stream.period + rng.between(10, 60);
        skip_to(stream, position, first);
        send_run(stream, position, first, 9, 40);
        send_bytes(stream, stop - 8, range_end);
        idle_core(12);

        written = model.session[s];
        written.ranges = 0;
        received = written;
        received.expected = stream.seq0 + stop;
        received.remaining = written.remaining - iscsi_distance(stream, first, stop);
        received.next_marker = stream.seq0 + marker_from(stream, stop - 7);
        item = stream.make(rng, first, stop);

        for (int k = 0; k < 3; k++) ahb_write(session_address(s, k), written[32 * k +: 32]);
        lag = 14 - 3 * trial;
        number = seen_segments;
        fork
          begin
            if (lag < 0) wait_core(-lag);
            ahb_write(session_address(s, 3), written[127:96], 20);
            write_address = ahb_address_cycle;
            write_response = ahb_response_cycle;
          end
          begin
            if (lag > 0) wait_core(lag);
            send(item);
          end
          begin
            while (seen_segments <= number) @(negedge core_clk);
            first_beat = cycle;
          end
        join
        idle_core(12);
        ahb_read(session_address(s, 0), word);

        // The write lands after its address phase, and a session write holds the bus until the table
        // takes it, so it has landed by its response. A first beat five or more edges before the
        // earliest landing edge is not received, and one four or fewer before the latest is.
        if (first_beat + 4 <= write_address) begin
          kept_by_edge++;
          if (word != stream.seq0 + first)
            fail($sformatf("session write against a count (lag %0d): first beat %0d, write after %0d, segment received",
                           lag, first_beat, write_address));
        end else if (first_beat + 3 >= write_response) begin
          taken_by_edge++;
          if (word != stream.seq0 + stop)
            fail($sformatf("session write against a count (lag %0d): first beat %0d, write by %0d, segment not received",
                           lag, first_beat, write_response + 1));
        end
        if (word == stream.seq0 + first) begin
          kept++;
          model.write_session(s, written);
        end else if (word == stream.seq0 + stop) begin
          taken++;
          model.write_session(s, received);
        end else begin
          fail($sformatf("session write against a count (lag %0d): expected %08h, neither %08h nor %08h", lag, word,
                         stream.seq0 + first, stream.seq0 + stop));
          model.write_session(s, written);
        end
        what = $sformatf("session write against a count (lag %0d)", lag);
        check_session(s, what);
        position = int'(model.session[s].expected - stream.seq0);
        follow_stream(stream, position, 60);
      end
      $display("session write against a count: %0d as written, %0d taken by the segment (%0d and %0d decided by the edges)",
               kept, taken, kept_by_edge, taken_by_edge);
      if (kept == 0 || taken == 0) fail("session write against a count: only one outcome seen");
      if (kept_by_edge == 0 || taken_by_edge == 0) fail("session write against a count: an outcome never decided by the edges");
    endtask

    // Each reset alone while a segment of 12 to 20 beats counts its jump, 4 to 10 cycles after its
    // first beat. After a core reset the session holds its old state or the segment's.
    task automatic count_resets(session_stream stream, ref int position);
      int kept;
      kept = 0;
      for (int trial = 0; trial < 8; trial++) begin
        int s;
        int marker;
        int stop;
        int first;
        int range_end;
        int number;
        int offset;
        bit core;
        realtime started;
        session_t old_state;
        logic [31:0] word;
        segment_item item;
        string what;
        s = stream.session;
        core = trial < 4;
        offset = 4 + 2 * (trial % 4);
        marker = quiet_marker(stream, position + 240, 200, 3 * stream.period);
        stop = marker - rng.between(4, 20);
        first = stop - rng.between(96, 160);
        range_end = marker + 2 * stream.period + rng.between(10, 60);
        skip_to(stream, position, first);
        send_run(stream, position, first, 9, 40);
        send_bytes(stream, stop - 8, range_end);
        idle_core(12);
        old_state = model.session[s];
        item = stream.make(rng, first, stop);
        number = seen_segments;
        segment_pending = 1;
        fork
          begin
            send(item);
            segment_pending = 0;
          end
        join_none
        while (seen_segments <= number) @(negedge core_clk);
        wait_core(offset);
        // Before the rising edge, never on it, where the monitor and the block would see the reset
        // on different sides of the edge
        #(core_period * real'(rng.between(5, 45)) / 100.0);
        if (core) begin
          driver_abort = 1;
          core_rst_n = 0;
        end else begin
          fabric_rst_n = 0;
        end
        started = $realtime;
        hold_reset(started);
        while (segment_pending) @(negedge core_clk);
        if (core) begin
          after_core_reset();
          driver_abort = 0;
          core_rst_n = 1;
        end else begin
          fabric_rst_n = 1;
        end
        wait_fabric(10);
        idle_core(12);
        if (core) begin
          ahb_read(session_address(s, 0), word);
          if (word == stream.seq0 + first) begin
            kept++;
            model.session[s] = old_state;
          end else if (word != stream.seq0 + range_end)
            fail($sformatf("core reset %0d cycles into a count: expected %08h, neither %08h nor %08h", offset, word,
                           stream.seq0 + first, stream.seq0 + range_end));
        end
        what = $sformatf("fabric reset %0d cycles into a count", offset);
        if (core) what = $sformatf("core reset %0d cycles into a count", offset);
        check_session(s, what);
        if (core) begin
          // The range write-back may have landed without the session's, so software writes the session
          old_state = model.session[s];
          old_state.ranges = 0;
          write_session(s, old_state);
          enable_block(1);
          idle_core(4);
          position = int'(model.session[s].expected - stream.seq0);

          // A short segment over two markers right after the reset keeps release 1.0's rule
          marker = quiet_marker(stream, position + 140, 100, 2 * stream.period + 60);
          stop = marker - rng.between(4, 20);
          first = stop - rng.between(17, 56);
          range_end = stretch_end(stream, stop, 2, 30);
          count_jump(stream, position, first, first, stop, stop - 2, range_end, "short segment after a core reset");
        end else begin
          position = int'(model.session[s].expected - stream.seq0);
        end
        follow_stream(stream, position, 60);
      end
      drain();
      $display("core reset into a count: %0d sessions kept their old state, %0d took the segment's", kept, 4 - kept);
    endtask

    // Software places the session at TCP offset at, inside a PDU's data. Two ranges go near it and a
    // segment that ends at range_end widens the second one, then a 57-byte segment, 16 bytes of it
    // taken before, consumes the first range and jumps the second.
    task automatic widened_jump(session_stream stream, ref int position, input int at, input int range_end,
                                input string what);
      write_session(stream.session, data_state(stream, at));
      position = at;
      send_bytes(stream, at + 1, at + 17);
      send_bytes(stream, at + 40, at + 56);
      send_bytes(stream, range_end - 16, range_end);
      if (!model_has_range(stream, at + 40, range_end)) fail($sformatf("%s: range not widened", what));
      what = $sformatf("%s, %0d markers", what, stream.markers_touching(at + 41, range_end));
      count_jump(stream, position, at, at - 16, at + 41, -1, range_end, what);
    endtask

    // Interval 16 in a PDU of over 2^20 bytes: a 14,640-byte range, then a stretch to the window edge
    task automatic count_long_stretches();
      session_stream stream;
      int position;
      int at;
      string what;
      marker_stream(16, 1050000, 300, 600, 1051000, stream);
      at = stream.header_stop[0] + 300;
      while (stream.inside_marker(at)) at++;
      write_session(stream.session, data_state(stream, at));
      position = at;
      what = $sformatf("14,640-byte range, %0d markers", stream.markers_touching(at + 80, at + 80 + 14640));
      count_jump(stream, position, at, at, at + 80, at + 80, at + 80 + 14640, what);
      send_run(stream, position, position + 300, 9, 40);
      position += 300;

      at = stream.header_first[1] - int'(WINDOW) - rng.between(40, 120);
      while (stream.inside_marker(at) || stream.inside_marker(at + 41)) at--;
      widened_jump(stream, position, at, at + int'(WINDOW), "stretch to the window edge");
      follow_stream(stream, position, 200);
    endtask

    // Interval 65535: stretches of one marker cut at the start and of none, three markers with the
    // last cut at the end, and a stretch to the window edge across the sequence wrap
    task automatic count_wide_interval();
      session_stream stream;
      int position;
      int marker;
      int at;
      marker_stream(65535, 1050000, 300, 600, 1051000, stream);
      marker = marker_from(stream, 2 * stream.period + 2000);

      at = marker - 100;
      write_session(stream.session, data_state(stream, at));
      position = at;
      count_jump(stream, position, at, at, marker + 4, marker + 2, marker + 150, "interval 65535, marker cut at the start");
      at = position + 40;
      count_jump(stream, position, at, at, at + 64, at + 20, at + 360, "interval 65535, no marker");

      at = marker - 2 * stream.period - 500;
      widened_jump(stream, position, at, marker + 3, "interval 65535, last marker cut");
      send_run(stream, position, position + 200, 9, 40);
      position += 200;
      idle_core(12);
      check_session(stream.session, "after the cut marker at interval 65535");

      at = stream.header_first[1] - int'(WINDOW) - rng.between(40, 120);
      while (stream.inside_marker(at) || stream.inside_marker(at + 41)) at--;
      stream.seq0 = 32'(0) - 32'(at + int'(WINDOW) / 2);
      widened_jump(stream, position, at, at + int'(WINDOW), "stretch to the window edge across the sequence wrap");
      follow_stream(stream, position, 200);
    endtask

    // Multi-marker stretches across the sequence wrap, one with the wrap inside a marker
    task automatic count_wrap();
      session_stream stream;
      int position;
      marker_stream(16, 0, 400, 900, 8000, stream);
      position = 0;
      follow_stream(stream, position, 60);
      for (int trial = 0; trial < 2; trial++) begin
        int marker;
        int stop;
        int first;
        int range_end;
        string what;
        marker = quiet_marker(stream, position + 140, 100, 4 * stream.period);
        stop = marker - rng.between(4, 20);
        first = stop - rng.between(57, 90);
        range_end = marker + 3 * stream.period + 30;
        what = "stretch across the sequence wrap";
        stream.seq0 = 32'(0) - 32'(stop + 100);
        if (trial == 1) begin
          what = "sequence wrap inside a marker";
          stream.seq0 = 32'(0) - 32'(marker + stream.period + 3);
        end
        write_session(stream.session, data_state(stream, position));
        count_jump(stream, position, first, first, stop, stop, range_end, what);
        follow_stream(stream, position, 60);
      end
    endtask

    task automatic marker_stream_with(int interval, stream_options options, int length, output session_stream stream);
      stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), 1, interval);
      // Header starts lie on 4-byte steps of the iSCSI stream, so a phase on the same step lets a
      // header start right after a marker
      stream.phase = stream.phase / 4 * 4;
      stream.build(rng, options, length);
      streams.push_back(stream);
      load_stream(stream);
      write_lun_mask(stream.connection.initiator, {rng.next(), rng.next()} | 64'hFFFF_0000_FFFF_0000);
    endtask

    // A range wholly inside the marker that cuts the segment end, so the stretch holds marker bytes
    // alone. A header open at the jump is lost all the same, whether the segment opened it in its
    // last beat or an earlier segment did. Counted segments and short ones alternate.
    task automatic count_inside_marker();
      stream_options options;
      session_stream stream;
      int position;
      options = new();
      options.data_min = 20;
      options.data_max = 100;
      options.zero_data_percent = 0;
      options.ahs_percent = 60;
      options.ahs_max = 40;
      marker_stream_with(16, options, 16000, stream);
      position = 0;
      for (int trial = 0; trial < 6; trial++) begin
        int kind;
        int header;
        int marker;
        int cut;
        int stop;
        int first;
        int range_end;
        bit counted;
        longint lost;
        string what;
        kind = trial / 2;
        counted = trial % 2 == 0;
        header = -1;
        marker = -1;

        // Header start 1 to 7 bytes before a marker, AHS header with a marker in its middle, or data
        if (kind == 2) begin
          marker = marker_from(stream, position + 300);
          while (stream.header_touching(marker - 1, marker) || stream.header_touching(marker + 8, marker + 9))
            marker += stream.period;
          if (marker + 400 > stream.tcp.size()) marker = -1;
        end else begin
          foreach (stream.header_first[h]) begin
            int start;
            start = stream.header_first[h];
            if (start < position + 300 || marker >= 0) continue;
            if (kind == 0 && marker_from(stream, start) - start < 8) begin
              header = start;
              marker = marker_from(stream, start);
            end
            if (kind == 1 && stream.header_stop[h] - start >= 130 &&
                marker_from(stream, start + 70) + 16 <= stream.header_stop[h]) begin
              header = start;
              marker = marker_from(stream, start + 70);
            end
          end
        end
        if (marker < 0) begin
          fail($sformatf("stream too short for the ranges inside a marker, case %0d", trial));
          return;
        end

        // An opened header must start in the segment's last beat
        cut = kind == 0 ? rng.between(1, 8 - (marker - header)) : rng.between(1, 7);
        stop = marker + cut;
        first = stop - (counted ? 64 : 16);
        if (kind == 1) first = counted ? header + rng.between(1, 8) : stop - rng.between(16, 40);
        range_end = rng.between(stop + 1, marker + 8);
        what = kind == 0 ? "header opened in the last beat" : kind == 1 ? "header opened by an earlier segment" :
               "no header open";
        what = $sformatf("range inside a marker, %s, %0d-byte segment", what, stop - first);
        skip_to(stream, position, (kind == 1 ? header : first) - 20);
        lost = model.reason_count[REASON_LOST_HEADER];
        count_jump(stream, position, first, first, stop, stop - rng.between(0, cut), range_end, what);
        lost = model.reason_count[REASON_LOST_HEADER] - lost;
        if (lost != (kind < 2) || model.session[stream.session].sync != (kind == 2) || !model.session[stream.session].lattice)
          fail($sformatf("%s: model gives %0d lost headers, sync %0d lattice %0d", what, lost,
                         model.session[stream.session].sync, model.session[stream.session].lattice));
        follow_stream(stream, position, 60);
        idle_core(12);
        check_session(stream.session, $sformatf("after a %s", what));
      end
    endtask

    // Interval 16 and PDUs of at most 64 bytes, so a header starts between any two markers. A jump
    // of a segment of 57 bytes or more loses a header and ends 1 to 7 bytes into a marker, over that
    // marker alone and over two. The cut marker is not read, so the session stays out of sync up to
    // the next one and reports no header in between. Then a jump to inside the marker right before a
    // header, with no header open, loses nothing.
    task automatic count_cut_resync();
      stream_options options;
      session_stream stream;
      session_t state;
      int position;
      longint lost;
      options = new();
      options.data_min = 1;
      options.data_max = 8;
      options.zero_data_percent = 30;
      options.ahs_percent = 0;
      marker_stream_with(16, options, 12000, stream);
      position = 0;
      for (int trial = 0; trial < 14; trial++) begin
        int cut;
        int held;
        int marker;
        int stop;
        int first;
        string what;
        cut = trial / 2 + 1;
        held = 2 - trial % 2;
        marker = marker_from(stream, position + 300);
        stop = marker - stream.period - rng.between(10, 30);
        // Over the cut marker alone the jump is exact under either rule, from a header start or
        // just before one
        if (held == 1) begin
          int header;
          header = marker - stream.period + 8;
          foreach (stream.header_first[h]) if (stream.header_first[h] < marker) header = stream.header_first[h];
          stop = header - rng.between(0, 8);
          if (stop < marker - stream.period + 8) stop = marker - stream.period + 8;
        end
        first = stop - rng.between(57, 80);
        what = $sformatf("lost header, jump over %0d markers, %0d bytes into the last", held, cut);
        lost = model.reason_count[REASON_LOST_HEADER];
        count_jump(stream, position, first, first, stop, stop - rng.between(0, 8), marker + cut, what);
        state = model.session[stream.session];
        if (model.reason_count[REASON_LOST_HEADER] != lost + 1 || state.sync || !state.lattice ||
            state.next_marker != stream.seq0 + marker)
          fail($sformatf("%s: model gives %0d lost headers, sync %0d lattice %0d next marker %08h", what,
                         model.reason_count[REASON_LOST_HEADER] - lost, state.sync, state.lattice, state.next_marker));

        send_run(stream, position, marker + stream.period, 9, 40);
        position = marker + stream.period;
        idle_core(12);
        check_session(stream.session, $sformatf("%s, up to the next marker", what));
        if (model.session[stream.session].sync) fail($sformatf("%s: model reads the cut marker", what));
        follow_stream(stream, position, 60);
        idle_core(12);
        check_session(stream.session, $sformatf("%s, past the next marker", what));
        if (!model.session[stream.session].sync) fail($sformatf("%s: model does not resync", what));
      end

      for (int trial = 0; trial < 4; trial++) begin
        int header;
        int marker;
        int stop;
        int first;
        int range_end;
        string what;
        header = -1;
        foreach (stream.header_first[h])
          if (header < 0 && stream.header_first[h] >= position + 200 && stream.marker_at(stream.header_first[h] - 8) &&
              !stream.marker_at(stream.header_first[h] - 9))
            header = stream.header_first[h];
        if (header < 0) begin
          fail("no header right after a marker");
          return;
        end
        marker = header - 8;
        stop = marker + rng.between(1, 7);
        first = stop - (trial % 2 == 0 ? 64 : 24);
        range_end = trial < 2 ? marker + 8 : rng.between(stop + 1, marker + 7);
        what = $sformatf("range inside the marker before a header, %0d-byte segment", stop - first);
        lost = model.reason_count[REASON_LOST_HEADER];
        count_jump(stream, position, first, first, stop, stop, range_end, what);
        state = model.session[stream.session];
        if (model.reason_count[REASON_LOST_HEADER] != lost || !state.sync || state.open || state.remaining != 0)
          fail($sformatf("%s: model sync %0d open %0d remaining %0d", what, state.sync, state.open, state.remaining));
        follow_stream(stream, position, 60);
      end
    endtask

    // Back-to-back segments of many sessions, each jumping ranges of several markers. Every third
    // jump covers a header start and loses it, and the session regains sync at a marker before its
    // next jump. No cycle forms two verdicts, so every beat must be taken at once and every verdict
    // must leave 6 cycles after its beat, a lost header 6 cycles after the segment's last beat.
    task automatic count_stream(int count, int rounds);
      session_stream group[$];
      int position[$];
      int stage[$];
      int fill_first[$];
      int fill_stop[$];
      int range_end[$];
      bit losing[$];
      int left;
      int lost;
      int stall_percent;
      int gap_percent;
      for (int i = 0; i < count; i++) begin
        session_stream stream;
        marker_stream(rng.between(16, 20), 0, 300, 700, 600 * rounds + 1200, stream);
        group.push_back(stream);
        position.push_back(0);
        stage.push_back(0);
        fill_first.push_back(0);
        fill_stop.push_back(0);
        range_end.push_back(0);
        losing.push_back(0);
      end
      lost = 0;
      lost_measured = 0;
      stall_percent = vrd_stall_percent;
      gap_percent = beat_gap_percent;
      vrd_stall_percent = 0;
      beat_gap_percent = 0;
      idle_core(READY_SETTLE);
      measured_beats = 0;
      max_latency = 0;
      first_measured = -1;
      last_measured = -1;
      measure_beats = 1;
      full_rate = 1;

      left = count * rounds;
      while (left > 0) begin
        int i;
        session_stream stream;
        do i = rng.below(count); while (stage[i] >= 3 * rounds);
        stream = group[i];
        case (stage[i] % 3)
          0: begin
            // A range of 200 to 280 bytes in a PDU's data, or one of 190 to 290 bytes over a header
            // start, and the segment that will reach into it
            int gap;
            int range_first;
            losing[i] = (i + stage[i] / 3) % 3 == 1;
            gap = data_gap(stream, position[i] + 150, losing[i] ? 320 : 340);
            if (gap < 0) begin
              fail("stream too short for the sustained count");
              left -= rounds - stage[i] / 3;
              stage[i] = 3 * rounds;
              continue;
            end
            range_first = gap + rng.between(20, 40);
            range_end[i] = range_first + rng.between(200, 280);
            if (losing[i]) begin
              int header;
              header = stream.header_at_or_after(gap);
              range_first = header - rng.between(150, 190);
              range_end[i] = header + rng.between(40, 100);
            end
            fill_stop[i] = range_first + rng.between(0, 12);
            fill_first[i] = fill_stop[i] - rng.between(57, 120);
            if (stream.markers_touching(fill_stop[i], range_end[i]) < 2) fail("sustained count: stretch of one marker");
            send_bytes(stream, range_first, range_end[i]);
            stage[i]++;
          end
          1: begin
            // In order up to the segment, in pieces of 9 bytes or more
            int size;
            size = rng.between(9, 64);
            if (fill_first[i] - position[i] < size + 9) size = fill_first[i] - position[i];
            send_bytes(stream, position[i], position[i] + size);
            position[i] += size;
            if (position[i] == fill_first[i]) stage[i]++;
          end
          default: begin
            session_t state;
            if (!model.session[stream.session].sync) fail("sustained count: session out of sync before its jump");
            send_bytes(stream, fill_first[i], fill_stop[i]);
            position[i] = range_end[i];
            state = model.session[stream.session];
            if (state.expected != stream.seq0 + range_end[i] || state.sync == losing[i] || !state.lattice)
              fail($sformatf("sustained count: jump of session %0d, lost header planned %0d, model sync %0d lattice %0d",
                             stream.session, losing[i], state.sync, state.lattice));
            lost += losing[i];
            stage[i]++;
            left = left - 1;
          end
        endcase
        if (segment_verdicts > 1) fail("sustained count: a segment with more than one verdict");
      end

      measure_beats = 0;
      drain();
      full_rate = 0;
      $display("sustained count: %0d beats in %0d cycles, largest verdict latency %0d, %0d lost headers (%0d timed)",
               measured_beats, last_measured - first_measured + 1, max_latency, lost, lost_measured);
      if (measured_beats != last_measured - first_measured + 1) fail("sustained count: beat rate below 100%");
      if (lost == 0 || lost_measured != lost) fail("sustained count: lost headers not all timed");
      vrd_stall_percent = stall_percent;
      beat_gap_percent = gap_percent;
      foreach (group[i]) check_session(group[i].session, "sustained count");
    endtask

    task automatic marker_count();
      session_stream stream;
      int position;
      marker_stream(16, 0, 400, 900, 160000, stream);
      position = 0;
      count_stretches(stream, position);
      count_header_cases(stream, position);
      count_lengths(stream, position);
      count_framing(stream, position);
      count_then_next(stream, position);
      drain();
      count_session_write(stream, position);
      count_resets(stream, position);
      drain();
      count_long_stretches();
      count_wide_interval();
      count_wrap();
      count_inside_marker();
      count_cut_resync();
      drain();
      check_counters("marker count");
      count_stream(12, 4);
      check_counters("sustained count");
    endtask

    // A framing segment from first that keeps its first kept beats. Its next beat detects the error
    // with an early seg_last or without the seg_last that seg_len asks for.
    function automatic segment_item framing_from(session_stream stream, int first, int kept);
      segment_item item;
      byte unsigned payload[];
      if (rng.chance(50)) begin
        item = stream.make(rng, first, first + 8 * kept + rng.between(9, 24));
        item.beats = kept + 1;
      end else begin
        item = stream.make(rng, first, first + 8 * kept + rng.between(1, 8));
        item.beats = kept + 1 + rng.between(1, 2);
        payload = item.payload;
        item.payload = new[8 * item.beats];
        foreach (item.payload[i]) item.payload[i] = i < payload.size() ? payload[i] : rng.octet();
      end
      return item;
    endfunction

    // Software puts the session out of sync 24 to 48 bytes before the marker at offset marker
    task automatic search_from(session_stream stream, int marker, output int start);
      session_t state;
      start = marker - rng.between(24, 48);
      state = stream.resume_state(start);
      state.sync = 0;
      write_session(stream.session, state);
    endtask

    // In order from first to past the header after offset, then the session is read back
    task automatic past_header(session_stream stream, int first, int offset, output int stop, input string what);
      int header;
      header = stream.header_at_or_after(offset);
      if (header < 0) begin
        fail($sformatf("%s: stream too short", what));
        stop = first;
        return;
      end
      stop = header + 64;
      send_run(stream, first, stop, 9, 40);
      drain(100);
      check_session(stream.session, what);
    endtask

    // A marker M taken j bytes in order by a session out of sync, then a duplicate or the kept beats of
    // a framing segment up to M + part, then the rest in order up to the next marker. The marker is
    // read, and with headers the stream goes on past the next header.
    task automatic partial_marker(session_stream stream, ref int position, input bit headers);
      for (int j = 2; j < 8; j++)
        for (int part = 1; part < j; part++)
          for (int kind = 0; kind < 2; kind++) begin
            int marker;
            int start;
            int first;
            string what;
            marker = marker_from(stream, position + 120);
            what = kind == 0 ? "a duplicate" : "a framing segment's kept bytes";
            what = $sformatf("marker taken %0d bytes, %s to %0d bytes into it", j, what, part);
            search_from(stream, marker, start);
            send_bytes(stream, start, marker + j);
            if (kind == 0) begin
              send_bytes(stream, marker - 4, marker + part);
            end else begin
              int kept;
              kept = rng.between(1, 2);
              send(framing_from(stream, marker + part - 8 * kept, kept));
            end

            first = marker + stream.period - rng.between(1, 16);
            send_run(stream, marker + j, first, 9, 40);
            drain(100);
            check_session(stream.session, $sformatf("%s, before the next marker", what));
            if (!model.session[stream.session].sync) fail($sformatf("%s: model does not read the marker", what));
            position = first;
            if (headers) past_header(stream, first, first, position, $sformatf("%s, past the next header", what));
          end
    endtask

    // Retransmissions around the marker M that a session out of sync searches for. One taken in part
    // in order is read once the rest comes in order, whatever comes between that ends before expected.
    // One cut by a jump k bytes into it is not read, whatever brings back its first bytes from before
    // expected, and the session resyncs at the next marker. Markers of the first stream hold up to a
    // few hundred bytes, so their third byte is not always 0, and those of the second stream in the
    // first 8 KB of an 80,000-byte PDU hold over 65,536, so their second byte is not 0 either.
    task automatic marker_retransmissions();
      stream_options options;
      session_stream stream;
      int position;
      options = new();
      options.data_min = 1;
      options.data_max = 400;
      options.zero_data_percent = 30;
      options.ahs_percent = 10;
      marker_stream_with(16, options, 60000, stream);
      position = 0;
      partial_marker(stream, position, 1);

      // Marker cut by a jump k bytes into it, then its first bytes again
      for (int k = 1; k < 8; k++)
        for (int kind = 0; kind < 3; kind++) begin
          int marker;
          int start;
          int range_first;
          int first;
          string what;
          marker = marker_from(stream, position + 120);
          what = kind == 0 ? "a retransmission over the whole marker"
               : kind == 1 ? "duplicates of its first bytes" : "a framing segment whose discarded beat starts at M + 1";
          what = $sformatf("marker cut %0d bytes in by a jump, then %s", k, what);
          search_from(stream, marker, start);
          range_first = marker - rng.between(0, 16);
          send_bytes(stream, range_first, marker + k);
          send_bytes(stream, start, rng.between(range_first, marker));
          if (model.session[stream.session].expected != stream.seq0 + marker + k)
            fail($sformatf("%s: no jump to the range end", what));

          first = marker + k;
          case (kind)
            0: begin
              first = marker + 8 + rng.between(1, 24);
              send_bytes(stream, marker - rng.between(1, 8), first);
            end
            1: begin
              int piece;
              piece = marker - rng.between(1, 6);
              while (piece < marker + k) begin
                int size;
                size = rng.between(1, marker + k - piece);
                send_bytes(stream, piece, piece + size);
                piece += size;
              end
            end
            default: begin
              int kept;
              kept = rng.between(1, 2);
              send(framing_from(stream, marker + 1 - 8 * kept, kept));
            end
          endcase

          // Out of sync up to the next marker, then in sync from it
          send_run(stream, first, marker + stream.period - rng.between(1, 16), 9, 40);
          first = int'(model.session[stream.session].expected - stream.seq0);
          drain(100);
          check_session(stream.session, $sformatf("%s, before the next marker", what));
          if (model.session[stream.session].sync) fail($sformatf("%s: model reads the cut marker", what));
          past_header(stream, first, marker + stream.period + 8, position, $sformatf("%s, past the next marker", what));
          if (!model.session[stream.session].sync) fail($sformatf("%s: model does not resync", what));
        end

      // The stream must reach the second header, which every marker's value points to
      options = new();
      options.first_data = 80000;
      marker_stream_with(16, options, 81000, stream);
      position = 0;
      partial_marker(stream, position, 0);

      drain();
      check_counters("marker retransmissions");
    endtask

    task automatic test_markers();
      stream_options options;
      session_stream stream;
      int position;
      int first;
      int stop;
      int restart;

      enable_block(1);

      // Removal, with markers cut by segment ends and inside headers
      options = new();
      options.data_max = 120;
      options.ahs_percent = 20;
      streams.delete();
      for (int i = 0; i < 6; i++) begin
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), 1, rng.between(16, 40));
        stream.build(rng, options, 2500);
        stream.cut_segments(rng, 1, 100, 0);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(90);
      run_traffic(700, 0);
      drain();
      check_counters("marker removal");
      check_stream_states("marker removal");
      check_header_count();

      // Resync at the first marker with equal copies
      options.bad_digest_percent = 15;
      options.bad_marker_percent = 30;
      streams.delete();
      for (int i = 0; i < 6; i++) begin
        stream = new_stream(pick_session(), 1, rng.chance(50), 1, rng.between(16, 40));
        stream.build(rng, options, 2500);
        stream.cut_segments(rng, 1, 100, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(90);
      run_traffic(700, 0);
      drain();
      check_counters("marker resync");
      check_stream_states("marker resync");

      // Jumps over stretches touching zero, one and two markers
      options = new();
      options.data_min = 200;
      options.data_max = 400;
      options.zero_data_percent = 0;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 1, 16);
      stream.build(rng, options, 6000);
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(100);
      position = 0;
      for (int count = 0; count < 3; count++) begin
        if (!find_stretch(stream, position + 40, count, first, stop)) begin
          fail($sformatf("no data stretch with %0d markers", count));
          continue;
        end
        jump_over(stream, position, first, stop, 8, 40);
        send_run(stream, position, position + 300, 8, 40);
        position += 300;
      end
      drain();
      check_session(stream.session, "after the jumps");
      if (model.session[stream.session].lattice || model.session[stream.session].sync)
        fail("model keeps the lattice after a jump over two markers");

      // Ten 1460-byte segments behind a lost one, markers every 2048 bytes
      options.data_min = 3000;
      options.data_max = 9000;
      stream = new_stream(pick_session(), 1, 1, 1, 510);
      stream.build(rng, options, 40000);
      stream.cut_segments(rng, 1460, 1460, 0);
      streams.delete();
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(100);
      for (int i = 0; i < 3; i++) send_index(stream, i);
      for (int i = 4; i < 14; i++) send_index(stream, i);
      send_index(stream, 3);
      for (int i = 14; i < 18; i++) send_index(stream, i);
      drain();
      check_session(stream.session, "after the seven-marker jump");
      if (!model.session[stream.session].lattice) fail("model loses the lattice at the seven-marker jump");
      restart = stream.header_at_or_after(stream.cut[18]);
      write_session(stream.session, stream.resume_state(restart));
      send_run(stream, restart, restart + 6000, 200, 1460);
      drain();
      check_counters("markers");

      marker_retransmissions();
      marker_count();
    endtask

    // Back-to-back two-beat segments of one session where the first changes the open header
    task automatic back_to_back_headers();
      stream_options options;
      session_stream stream;
      session_stream other;
      int position;

      options = new();
      options.data_min = 1;
      options.data_max = 12;
      options.zero_data_percent = 40;
      options.ahs_percent = 0;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.build(rng, options, 4000);
      other = new_stream(pick_session(), 0, 0, 0, 16);
      other.build(rng, options, 4000);
      other.cut_segments(rng, 9, 16, 0);
      streams.push_back(stream);
      streams.push_back(other);
      load_stream(stream);
      load_stream(other);
      load_stream_masks(85);

      position = 0;
      for (int i = 2; i + 2 < stream.header_first.size(); i += 2) begin
        int header;
        header = stream.header_first[i];
        if (i % 4 == 2) begin
          // The open header needs 20 bytes when the first segment starts
          if (header + 28 <= position) continue;
          send_run(stream, position, header + 28, 9, 16, 3);
          idle_core(4);
          send_bytes(stream, header + 28, header + 44);
          send_bytes(stream, header + 44, header + 60);
          position = header + 60;
        end else begin
          // The first segment opens the header
          if (header - 4 <= position) continue;
          send_run(stream, position, header - 4, 9, 16, 3);
          idle_core(4);
          send_bytes(stream, header - 4, header + 12);
          send_bytes(stream, header + 12, header + 28);
          position = header + 28;
        end
        if (other.lowest_unsent < other.segment_count()) send_index(other, other.lowest_unsent);
      end
      drain();
      check_session(stream.session, "back to back");
    endtask

    // A session write lands around the session read of a data-only segment
    task automatic session_write_race();
      stream_options options;
      session_stream stream;
      int position;
      int forwarded;
      int cancelled;

      options = new();
      options.data_min = 150;
      options.data_max = 300;
      options.zero_data_percent = 0;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.build(rng, options, 12000);
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(85);
      position = 0;
      forwarded = 0;
      cancelled = 0;

      for (int trial = 0; trial < 24; trial++) begin
        int first;
        session_t written;
        session_t before_state;
        logic [31:0] expected_word;
        logic [31:0] interval_word;

        first = data_gap(stream, position + 20, 40);
        if (first < 0) break;
        first += 8;
        send_run(stream, position, first, 9, 40);
        idle_core(12);
        before_state = model.session[stream.session];
        written = before_state;
        written.interval = 16'(100 + trial);
        for (int k = 0; k < 3; k++) ahb_write(session_address(stream.session, k), written[32 * k +: 32]);

        fork
          ahb_write(session_address(stream.session, 3), written[127:96], 20);
          begin
            wait_core(trial % 12);
            send_bytes(stream, first, first + 16);
          end
        join
        idle_core(12);

        ahb_read(session_address(stream.session, 0), expected_word);
        ahb_read(session_address(stream.session, 3), interval_word);
        if (interval_word[15:0] != written.interval)
          fail($sformatf("session write lost against a segment in flight (trial %0d)", trial));
        if (expected_word == stream.seq0 + first + 16) begin
          forwarded++;
          model.session[stream.session].interval = written.interval;
        end else if (expected_word == stream.seq0 + first) begin
          cancelled++;
          model.write_session(stream.session, written);
        end else begin
          fail($sformatf("session write race (trial %0d): expected %08h, neither %08h nor %08h", trial,
                         expected_word, stream.seq0 + first, stream.seq0 + first + 16));
          model.write_session(stream.session, written);
        end
        check_session(stream.session, "after the session write race");

        // The next segment carries the raced bytes again, and the stream must stay in sync
        send_bytes(stream, first, first + 32);
        position = first + 32;
      end
      send_run(stream, position, position + 1500, 9, 40);
      drain();
      check_session(stream.session, "after the session write races");
      $display("session write race: %0d forwarded, %0d cancelled", forwarded, cancelled);
      if (forwarded + cancelled == 0) fail("no session write race outcome seen");
    endtask

    // Connection write and lookups of the same bucket see the whole old or the whole new entry
    task automatic connection_write_race();
      session_stream stream;
      session_stream moved;
      stream_options options;
      connection_t entry;
      bit written;

      options = new();
      streams.delete();
      stream = new_stream(pick_session(), 1, 0, 0, 16);
      stream.build(rng, options, 3000);
      stream.cut_segments(rng, 9, 40, 0);
      load_stream(stream);
      moved = new(pick_session());
      moved.configure(rng, 0, 1, 0, rng.below(INITIATORS), 16);
      moved.move_tuple(rng, stream.connection);
      moved.way = stream.way;
      moved.build(rng, options, 3000);
      moved.cut_segments(rng, 9, 40, 0);
      write_session(moved.session, moved.start_state());
      cover_lun_mask(moved.connection.initiator);
      load_stream_masks(85);
      for (int i = 0; i < 10; i++) send_index(stream, i);
      idle_core(10);

      entry = moved.connection;
      for (int k = 0; k < 3; k++) ahb_write(connection_address(stream.way, stream.bucket, k), entry[32 * k +: 32]);
      model.write_connection(stream.way, stream.bucket, entry);
      written = 0;
      fork
        begin
          ahb_write(connection_address(stream.way, stream.bucket, 3), entry[127:96]);
          written = 1;
        end
        // Segments before the write landed are duplicates and give no verdict. Each segment starts
        // at its own byte, so that a no-connection verdict names exactly the segment that caused it.
        for (int first = 0; !written; first = (first + 1) % (stream.cut[10] - 1)) begin
          int stop;
          stop = first + rng.between(1, 40);
          if (stop > stream.cut[10]) stop = stream.cut[10];
          send_bytes(stream, first, stop, 1);
        end
      join
      idle_core(10);
      for (int i = 0; i < 10; i++) send_index(moved, i);
      send(stream.make_segment(rng, 10));
      drain();
      streams.push_back(moved);
    endtask

    // LUN mask write racing segments: pass or masked, either is right
    task automatic lun_write_race();
      session_stream stream;
      stream_options options;
      int initiator;
      int index;
      bit done;

      options = new();
      options.data_max = 16;
      options.lun_opcode_percent = 100;
      options.lun_limit = 1;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.build(rng, options, 6000);
      stream.cut_segments(rng, 9, 60, 0);
      load_stream(stream);
      initiator = stream.connection.initiator;
      write_lun_mask(initiator, 64'h1);
      index = 0;
      for (int flip = 0; flip < 6; flip++) begin
        logic [63:0] mask;
        mask = flip % 2 == 0 ? 64'h0 : 64'h1;
        ahb_write(lun_address(initiator, 0), mask[31:0]);
        done = 0;
        fork
          begin
            lun_race_window = 1;
            model.write_lun_mask(initiator, mask);
            ahb_write(lun_address(initiator, 1), mask[63:32]);
            wait_core(4);
            lun_race_window = 0;
            done = 1;
          end
          while (!done && index < stream.segment_count()) begin
            send_index(stream, index);
            index++;
          end
        join
        repeat (6) if (index < stream.segment_count()) begin
          send_index(stream, index);
          index++;
        end
      end
      drain();
    endtask

    // Software starts a new stream on a session whose old header sits in a slot
    task automatic reinit_with_open_header();
      stream_options options;
      session_stream old_stream;
      session_stream new_stream_;
      options = header_only(30);
      for (int variant = 0; variant < 3; variant++) begin
        old_stream = new_stream(pick_session(), variant == 1, 0, 0, 16);
        old_stream.build(rng, options, 400);
        old_stream.cut_segments(rng, 16, 16, 0);
        load_stream(old_stream);
        for (int i = 0; i < 5; i++) send_index(old_stream, i);
        idle_core(10);
        if (!model.session[old_stream.session].open) fail("old stream has no open header");

        new_stream_ = new(old_stream.session);
        new_stream_.connection = old_stream.connection;
        new_stream_.way = old_stream.way;
        new_stream_.bucket = old_stream.bucket;
        new_stream_.seq0 = variant == 2 ? old_stream.seq0 + old_stream.cut[5] : rng.next();
        new_stream_.build(rng, options, 400);
        new_stream_.cut_segments(rng, 16, 16, 0);
        write_session(new_stream_.session, new_stream_.start_state());
        if (variant != 0) idle_core(10);
        for (int i = 0; i < new_stream_.segment_count(); i++) send_index(new_stream_, i);
        drain();
        check_session(new_stream_.session, "after the new stream");
      end
    endtask

    // Table reads issued just ahead of segments, so that the table bus meets each segment's lookup.
    // Every header of initiator 10 is checked against row 10, whatever row 20 holds.
    task automatic table_read_race();
      stream_options options;
      session_stream stream;
      session_stream other;
      int index;

      options = header_only(0);
      options.lun_opcode_percent = 100;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.connection.initiator = 8'd10;
      stream.build(rng, options, 48 * 180);
      foreach (stream.header_first[h]) begin
        int first;
        first = stream.header_first[h];
        stream.tcp[first] = 8'h01;
        stream.tcp[first + 8] = 8'h00;
        stream.tcp[first + 9] = 8'h05;
        for (int i = 10; i < 16; i++) stream.tcp[first + i] = 8'h00;
      end
      load_stream(stream);

      // Entries that the reads fetch: row 20, and another session's connection and state
      other = new_stream(pick_session(), 0, 0, 0, 16);
      other.connection.initiator = 8'd20;
      load_stream(other);
      streams.push_back(stream);
      streams.push_back(other);

      index = 0;
      for (int swap = 0; swap < 2; swap++) begin
        write_lun_mask(10, swap ? 64'h0 : '1);
        write_lun_mask(20, swap ? '1 : 64'h0);
        for (int trial = 0; trial < 84; trial++) begin
          int lead;
          int word;
          logic [19:0] address;
          logic [31:0] wanted;
          logic [31:0] mask;
          segment_item item;

          lead = trial % 14;
          word = lead % 4;
          mask = '1;
          case (trial / 14)
            4: begin
              address = connection_address(other.way, other.bucket, word);
              wanted = model.connection[other.way][other.bucket][32 * word +: 32];
            end
            5: begin
              address = session_address(other.session, word);
              wanted = model.session[other.session][32 * word +: 32];
              mask = model.session_word_mask(other.session, word);
            end
            default: begin
              word = trial / 14 % 2;
              address = lun_address(20, word);
              wanted = model.lun_mask[20][32 * word +: 32];
            end
          endcase
          item = stream.make(rng, stream.header_first[index], stream.header_stop[index]);
          index++;

          // The segment's first beat is offered lead fabric cycles after the read's address phase
          fork
            begin
              logic [31:0] value;
              ahb_read(address, value);
              if ((value & mask) !== (wanted & mask))
                fail($sformatf("read of %05h beside a segment gives %08h, expected %08h", address, value, wanted));
            end
            begin
              @(posedge fabric_clk iff (ahb_hsel && ahb_htrans == 2'b10 && ahb_hready && ahb_haddr == address));
              repeat (lead) @(posedge fabric_clk);
              #(real'(rng.below(1000)) * core_period / 1000.0);
              send(item);
            end
          join
        end
        drain();
      end
      check_session(stream.session, "after table reads beside segments");
    endtask

    task automatic start_part();
      part_errors = 0;
      part_failure = "";
    endtask

    task automatic end_part(string what);
      if (part_errors == 0) $display("%s: no failure", what);
      else $display("%s: %0d failures, the first: %s", what, part_errors, part_failure);
    endtask

    task automatic test_races();
      enable_block(1);
      back_to_back_headers();
      session_write_race();
      connection_write_race();
      lun_write_race();
      reinit_with_open_header();
      start_part();
      table_read_race();
      end_part("table reads beside segments");
      check_counters("races");
    endtask

    task automatic framing_errors();
      stream_options options;
      session_stream stream;
      int position;
      options = new();
      options.data_max = 100;
      streams.delete();
      for (int i = 0; i < 4; i++) begin
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), i >= 2, 16);
        stream.build(rng, options, 5000);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
      foreach (streams[i]) begin
        stream = streams[i];
        position = 0;
        for (int trial = 0; trial < 9; trial++) begin
          int consumed;
          int stop;
          int restart;
          segment_item item;
          stop = position + rng.between(60, 300);
          send_run(stream, position, stop, 1, 64);
          position = stop;
          consumed = 0;
          // Only where the bytes taken leave no header open and no marker cut
          for (int tries = 0; tries < 100; tries++) begin
            item = framing_segment(stream, position, trial % 3, consumed);
            if (!open_at(stream, position + consumed) && !stream.inside_marker(position + consumed)) break;
            send_bytes(stream, position, position + 4);
            position += 4;
          end
          send(item);
          position += consumed;
          if (lost_for_good(stream)) begin
            restart = stream.header_at_or_after(position + 1);
            write_session(stream.session, stream.resume_state(restart));
            position = restart;
          end else if (!model.session[stream.session].sync) begin
            send_run(stream, position, position + 400, 1, 64);
            position += 400;
          end
        end
      end
      drain();
      check_stream_states("framing");

      // Framing on a segment that hits no connection
      for (int i = 0; i < 4; i++) begin
        segment_item item;
        item = stray_segment(rng, rng.between(17, 40));
        item.beats = i % 2 == 0 ? 1 : item.beats_needed() + 1;
        item.payload = new[8 * item.beats];
        send(item);
      end
      drain();
    endtask

    task automatic lookup_misses();
      session_stream stream;
      session_stream near;
      connection_t entry;
      stream_options options;
      options = new();
      streams.delete();

      for (int i = 0; i < 12; i++) send(stray_segment(rng, rng.between(1, 40)));

      // Same bucket, other tuple
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.build(rng, options, 1000);
      stream.cut_segments(rng, 1, 64, 0);
      load_stream(stream);
      near = new(pick_session());
      near.configure(rng, 0, 0, 0, 0, 16);
      near.move_tuple(rng, stream.connection);
      near.build(rng, options, 1000);
      near.cut_segments(rng, 1, 64, 0);
      for (int i = 0; i < 4; i++) send_index(near, i);
      for (int i = 0; i < 4; i++) send_index(stream, i);

      // An entry with its valid bit clear
      entry = near.connection;
      entry.valid = 0;
      near.way = stream.way == 0 ? 1 : 0;
      write_connection(near.way, near.bucket, entry);
      write_session(near.session, near.start_state());
      for (int i = 0; i < 4; i++) send_index(near, i);
      write_connection(near.way, near.bucket, near.connection);
      near.rewind(0);
      for (int i = 0; i < 6; i++) send_index(near, i);

      // Both ways hit: way 0 is taken
      entry = stream.connection;
      entry.session = near.session;
      write_connection(1, stream.bucket, entry);
      write_connection(0, stream.bucket, stream.connection);
      for (int i = 4; i < 10; i++) send_index(stream, i);
      drain();
      streams.push_back(stream);
      streams.push_back(near);
      check_stream_states("lookup");
    endtask

    // Three disjoint out-of-order segments with two ranges: the nearest range is widened over the gap.
    // The last two put the lower range in the second place, farther from the segment than the first.
    localparam int LAYOUTS = 8;
    int full_layouts [LAYOUTS][6] = '{'{40, 60, 80, 100, 120, 140}, '{40, 60, 120, 140, 80, 100},
                                      '{100, 120, 140, 160, 40, 60}, '{40, 60, 100, 120, 70, 90},
                                      '{30, 50, 60, 70, 140, 150}, '{90, 100, 20, 40, 60, 70},
                                      '{100, 120, 20, 40, 80, 90}, '{60, 80, 20, 40, 100, 110}};

    task automatic full_range_tables();
      stream_options options;
      session_stream stream;
      int position;
      int widenings;
      options = new();
      options.data_min = 40;
      options.data_max = 200;
      streams.delete();
      stream = new_stream(pick_session(), 1, 0, 1, 16);
      stream.build(rng, options, 12000);
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(85);
      position = 0;
      widenings = model.widenings;
      for (int trial = 0; trial < 2 * LAYOUTS; trial++) begin
        int layout;
        int target;
        layout = trial % LAYOUTS;
        send_run(stream, position, position + 200, 8, 60);
        position += 200;
        if (trial >= LAYOUTS) begin
          // Out of sync when the table fills
          session_t state;
          state = model.session[stream.session];
          state.sync = 0;
          write_session(stream.session, state);
        end
        for (int k = 0; k < 3; k++)
          send_bytes(stream, position + full_layouts[layout][2 * k], position + full_layouts[layout][2 * k + 1]);
        idle_core(10);

        // The sender goes on from what the block has taken, as TCP does
        target = position + 300;
        while (int'(model.session[stream.session].expected - stream.seq0) < target) begin
          int from;
          from = int'(model.session[stream.session].expected - stream.seq0);
          send_bytes(stream, from, from + rng.between(8, 60));
        end
        position = int'(model.session[stream.session].expected - stream.seq0);
        if (lost_for_good(stream)) begin
          int restart;
          restart = stream.header_at_or_after(position);
          write_session(stream.session, stream.resume_state(restart));
          position = restart;
        end
      end
      send_run(stream, position, position + 600, 8, 60);
      drain();
      if (model.widenings - widenings != 2 * LAYOUTS)
        fail($sformatf("%0d widenings, %0d planned", model.widenings - widenings, 2 * LAYOUTS));
      check_stream_states("full table");
    endtask

    function automatic bit model_has_range(session_stream stream, int first, int stop);
      for (int r = 0; r < RANGES; r++)
        if (model.range_start[r][stream.session] == stream.seq0 + first &&
            model.range_end[r][stream.session] == stream.seq0 + stop)
          return 1;
      return 0;
    endfunction

    // A full table of two one-beat ranges and a one-beat segment between them. A header starts in
    // the gap that the nearer range leaves open, so the tracker parses into it and loses the header
    // only at the next range. Widening the farther range instead, or merging the other range into
    // the widened one, jumps over the header start and reports it lost at an earlier offset.
    task automatic widen_beside_header(int trials);
      stream_options options;
      session_stream stream;
      int position;
      int widenings;
      int header;
      options = new();
      options.data_min = 200;
      options.data_max = 260;
      options.zero_data_percent = 0;
      streams.delete();
      stream = new_stream(pick_session(), rng.chance(50), 0, 0, 16);
      stream.build(rng, options, 700 * trials);
      streams.push_back(stream);
      load_stream(stream);
      load_stream_masks(85);
      position = 0;
      widenings = model.widenings;
      header = 1;
      for (int trial = 0; trial < trials; trial++) begin
        int first;
        int lower;
        int segment;
        int upper;
        int near_gap;
        int far_gap;
        int target;

        // Ranges at lower and upper and the segment between them, 8 bytes each
        first = stream.header_first[header];
        if (trial % 2 == 0) begin
          upper = first + rng.between(1, 30);
          near_gap = rng.between(1, 40);
          far_gap = rng.between(near_gap > upper - first ? near_gap : upper - first, 90);
          segment = upper - far_gap - 8;
          lower = segment - near_gap - 8;
        end else begin
          lower = first - 8 - rng.between(0, 60);
          segment = first + rng.between(2, 30);
          far_gap = segment - lower - 8;
          near_gap = rng.between(1, far_gap - 1);
          upper = segment + 8 + near_gap;
        end
        if (lower < position + 8 || lower < stream.header_stop[header - 1]) begin
          if (header + 2 >= stream.header_first.size()) begin
            fail("stream too short for the widening trials");
            break;
          end
          header++;
          trial--;
          continue;
        end

        send_bytes(stream, lower, lower + 8);
        send_bytes(stream, upper, upper + 8);
        send_bytes(stream, segment, segment + 8);
        if (!model_has_range(stream, lower, trial % 2 == 0 ? segment + 8 : lower + 8) ||
            !model_has_range(stream, trial % 2 == 0 ? upper : segment, upper + 8))
          fail($sformatf("model widened another range than planned in trial %0d", trial));
        send_run(stream, position, lower, 8, 60);

        target = upper + 16;
        while (int'(model.session[stream.session].expected - stream.seq0) < target) begin
          int from;
          from = int'(model.session[stream.session].expected - stream.seq0);
          send_bytes(stream, from, from + rng.between(8, 60));
        end
        position = int'(model.session[stream.session].expected - stream.seq0);
        if (lost_for_good(stream)) begin
          position = stream.header_at_or_after(position);
          write_session(stream.session, stream.resume_state(position));
        end
        while (header + 1 < stream.header_first.size() && stream.header_first[header] < position + 100) header++;
        if (header + 1 >= stream.header_first.size()) begin
          fail($sformatf("stream too short for widening trial %0d", trial + 1));
          break;
        end
      end
      drain();
      if (model.widenings - widenings != trials)
        fail($sformatf("%0d widenings beside a header, %0d planned", model.widenings - widenings, trials));
      check_stream_states("widening beside a header");
    endtask

    task automatic test_errors();
      stream_options options;
      enable_block(1);
      framing_errors();
      lookup_misses();
      full_range_tables();
      widen_beside_header(16);
      cut_headers(300, 0);
      beat_gap_percent = 30;
      cut_headers(300, 0, 1);
      beat_gap_percent = 0;

      // Digest, opcode and LUN errors with duplicates and out-of-window segments
      options = new();
      options.data_max = 200;
      options.bad_digest_percent = 20;
      options.bad_opcode_percent = 10;
      options.lun_format_percent = 25;
      options.lun_limit = 80;
      options.ahs_percent = 20;
      options.ahs_max = 4;
      streams.delete();
      for (int i = 0; i < 10; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), 1, rng.chance(50), rng.chance(70), rng.between(16, 80));
        stream.build(rng, options, 2500);
        stream.cut_segments(rng, 1, 200, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(50);
      duplicate_percent = 8;
      window_percent = 4;
      stray_percent = 4;
      retransmit_percent = 4;
      run_traffic(800, 1);
      drain();
      check_counters("errors");
      check_stream_states("errors");
    endtask

    task automatic background_traffic(int budget);
      traffic_running = 1;
      run_traffic(budget, 0);
      traffic_running = 0;
    endtask

    // The model follows a core reset: pipeline, queue, counters and straddle directory are gone
    task automatic after_core_reset();
      model.core_reset();
      beat_time.delete();
      formed_cycle.delete();
      optional_verdict.delete();
      alternate_reason.delete();
      if (seen_segments > sent_segments) sent_segments = seen_segments;
      else seen_segments = sent_segments;
    endtask

    // Tables survive a core reset; sessions are compared when they had no segment in flight
    task automatic check_tables_kept(longint reset_cycle);
      bit initiator_done [INITIATORS];
      foreach (initiator_done[i]) initiator_done[i] = 0;
      foreach (streams[i]) begin
        int s;
        int initiator;
        s = streams[i].session;
        for (int k = 0; k < 4; k++)
          expect_read(connection_address(streams[i].way, streams[i].bucket, k),
                      model.connection[streams[i].way][streams[i].bucket][32 * k +: 32], '1, "connection after reset");
        initiator = streams[i].connection.initiator;
        if (!initiator_done[initiator]) begin
          expect_read(lun_address(initiator, 0), model.lun_mask[initiator][31:0], '1, "LUN mask after reset");
          expect_read(lun_address(initiator, 1), model.lun_mask[initiator][63:32], '1, "LUN mask after reset");
          initiator_done[initiator] = 1;
        end
        if (reset_cycle - last_session_cycle[s] > 40) check_session(s, "after core reset");
      end
    endtask

    // Software starts every stream again at a header
    task automatic restart_streams();
      foreach (streams[i]) begin
        int first;
        first = streams[i].header_at_or_after(int'(model.session[streams[i].session].expected - streams[i].seq0));
        if (first < 0) begin
          streams[i].lowest_unsent = streams[i].segment_count();
          continue;
        end
        write_session(streams[i].session, streams[i].resume_state(first));
        streams[i].rewind(first);
      end
    endtask

    // An access driven in the first fabric cycle after a reset ends
    task automatic first_cycle_access(bit write, logic [19:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                      output bit error);
      ahb_transfer(write, address, wdata, 3'd2, rdata, error, 1);
    endtask

    task automatic hold_reset(realtime started);
      realtime hold;
      hold = 100.0 + real'(rng.below(20));
      if ($realtime < started + hold) #(started + hold - $realtime);
    endtask

    task automatic core_reset_in_traffic(bit both);
      longint reset_cycle;
      realtime started;
      logic [31:0] data;
      bit error;
      segment_item stray;

      fork
        background_traffic(100000);
      join_none
      wait_core(rng.between(150, 500));
      #(core_period * real'(rng.between(5, 95)) / 100.0);
      driver_abort = 1;
      core_rst_n = 0;
      if (both) fabric_rst_n = 0;
      started = $realtime;
      reset_cycle = cycle;
      if (!both) begin
        #30.0;
        expect_error(0, ADDR_ID, 3'd2, "core in reset");
        expect_error(1, lun_address(1, 1), 3'd2, "core in reset");
      end
      hold_reset(started);
      while (traffic_running) @(negedge core_clk);
      after_core_reset();
      driver_abort = 0;

      core_rst_n = 1;
      if (both) fabric_rst_n = 1;
      stray = stray_segment(rng, 12);
      fork
        send(stray);
      join_none
      // The slave ignores transfers just after its own reset, and answers ERROR for 8 cycles after the core's
      if (both) begin
        first_cycle_access(1, ADDR_CONTROL, 32'h1, data, error);
        if (error || data != 0) fail("access in the first cycle after a fabric reset not ignored");
      end else begin
        first_cycle_access(0, ADDR_ID, 0, data, error);
        if (!error) fail("access in the first cycle after a core reset answered OKAY");
      end
      wait_fabric(10);
      expect_read(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after core reset");
      for (int r = 0; r < 4; r++) expect_read(ADDR_CNT_SEGMENTS + 20'(4 * r), 0, '1, "counter after core reset");
      check_tables_kept(reset_cycle);
      restart_streams();
      enable_block(1);
      while (seg_valid) @(negedge core_clk);
      idle_core(2);
      run_traffic(300, 0);
      drain();
      check_counters(both ? "after both resets" : "after core reset");
    endtask

    task automatic fabric_reset_in_traffic();
      realtime started;
      logic [31:0] data;
      bit error;

      fork
        background_traffic(rng.between(300, 500));
      join_none
      wait_core(rng.between(100, 300));
      fork
        begin
          logic [31:0] value;
          bit failed;
          ahb_transfer(0, session_address(streams[0].session, 0), 0, 3'd2, value, failed);
        end
      join_none
      #(real'(rng.between(0, 60)));
      fabric_rst_n = 0;
      started = $realtime;
      hold_reset(started);
      while (ahb_busy) #1.0;
      fabric_rst_n = 1;
      first_cycle_access(1, ADDR_CONTROL, 32'h0, data, error);
      if (error) fail("access in the first cycle after a fabric reset answered ERROR");
      expect_read(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after an ignored write");
      while (traffic_running) @(negedge core_clk);
      drain();
      check_counters("after fabric reset");
    endtask

    // Reset at a given fabric cycle of a LUN mask write: the entry is old or new, never a mix
    task automatic reset_during_access(int kind, int offset);
      int initiator;
      logic [63:0] old_mask;
      logic [63:0] new_mask;
      logic [63:0] seen_mask;
      realtime started;

      initiator = 128 + rng.below(128);
      cover_lun_mask(initiator);
      old_mask = model.lun_mask[initiator];
      new_mask = {rng.next(), rng.next()};
      ahb_write(lun_address(initiator, 0), new_mask[31:0]);
      fork
        begin
          logic [31:0] value;
          bit failed;
          ahb_transfer(1, lun_address(initiator, 1), new_mask[63:32], 3'd2, value, failed);
        end
        begin
          while (!(ahb_hsel && ahb_htrans == 2'b10)) @(negedge fabric_clk);
          @(posedge fabric_clk);
          repeat (offset) @(posedge fabric_clk);
          #(fabric_period * real'(rng.between(5, 95)) / 100.0);
          if (kind != 1) core_rst_n = 0;
          if (kind != 0) fabric_rst_n = 0;
          started = $realtime;
          hold_reset(started);
          core_rst_n = 1;
          fabric_rst_n = 1;
        end
      join
      if (kind != 1) after_core_reset();
      wait_fabric(10);
      ahb_read(lun_address(initiator, 0), seen_mask[31:0]);
      ahb_read(lun_address(initiator, 1), seen_mask[63:32]);
      if (seen_mask != old_mask && seen_mask != new_mask)
        fail($sformatf("reset %0d at cycle %0d of a write: LUN entry %016h, neither old %016h nor new %016h", kind,
                       offset, seen_mask, old_mask, new_mask));
      model.write_lun_mask(initiator, seen_mask);
    endtask

    // Two out-of-order segments recorded (one widened range with a single range per session), then cleared
    // by a session write with the same start. A core reset must not bring them back: in-order data over
    // their positions is parsed and every header reported.
    task automatic ranges_across_core_reset(bit in_order_first);
      stream_options options;
      session_stream stream;
      int lead;
      int first [2];
      int stop [2];
      int jumps;
      int found;

      options = new();
      options.data_min = 4;
      options.data_max = 40;
      options.zero_data_percent = 40;
      options.ahs_percent = 0;
      options.lun_opcode_percent = 60;
      streams.delete();
      stream = new_stream(pick_session(), 0, 0, 0, 16);
      stream.connection.initiator = 8'd240;
      stream.build(rng, options, 2500);
      streams.push_back(stream);
      load_stream(stream);
      write_lun_mask(240, {rng.next(), rng.next()});

      // Ranges over whole headers, with a gap before each
      lead = in_order_first ? stream.header_first[3] : 0;
      first[0] = stream.header_first[6] + rng.between(1, 20);
      stop[0] = stream.header_stop[9] + rng.between(1, 20);
      first[1] = stream.header_first[13] + rng.between(1, 20);
      stop[1] = stream.header_stop[17] + rng.between(1, 20);
      found = model.headers_found;
      for (int r = 0; r < 2; r++) send_bytes(stream, first[r], stop[r]);
      idle_core(10);
      if (model.used_ranges(stream.session) != (RANGES < 2 ? RANGES : 2))
        fail($sformatf("%0d ranges before the session write", model.used_ranges(stream.session)));

      write_session(stream.session, stream.start_state());
      if (in_order_first) send_run(stream, 0, lead, 9, 40);
      drain();

      core_rst_n = 0;
      #100.0;
      after_core_reset();
      core_rst_n = 1;
      wait_fabric(12);
      enable_block(1);
      idle_core(4);

      jumps = model.jumps;
      send_run(stream, lead, stream.header_stop[20], 9, 60);
      drain();
      if (model.jumps != jumps) fail("model jumped over cleared ranges");
      if (model.headers_found - found != 21)
        fail($sformatf("model found %0d headers over cleared ranges, the stream holds 21", model.headers_found - found));
      check_session(stream.session, "in-order data over ranges cleared before a core reset");
    endtask

    // A table write in its data phase when the fabric reset falls, with the master's next transfer on the bus
    // in the address phase (early) or only during the reset. Returns whether the reset caught the write.
    task automatic cut_write(logic [19:0] address, logic [31:0] data, logic [19:0] next_address,
                             logic [31:0] next_data, bit early, real delay, output bit cut);
      bit finished;

      while (ahb_busy) @(negedge fabric_clk);
      ahb_busy = 1;
      ahb_state = $sformatf("write of %05h cut by a fabric reset", address);
      @(negedge fabric_clk);
      ahb_hsel = 1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1;
      ahb_hsize = 3'd2;
      do @(posedge fabric_clk); while (!ahb_hready);

      // The delay runs from the edge that ends the address phase
      finished = 0;
      cut = 0;
      fork
        begin
          #(delay);
          if (!finished) begin
            fabric_rst_n = 0;
            cut = 1;
            ahb_hsel = 1;
            ahb_haddr = next_address;
            ahb_htrans = 2'b10;
          end
        end
        begin
          @(negedge fabric_clk);
          ahb_hwdata = data;
          if (!cut) begin
            ahb_hsel = early;
            ahb_haddr = next_address;
            ahb_htrans = early ? 2'b10 : 2'b00;
          end
          while (!finished && !cut) begin
            @(posedge fabric_clk);
            if (fabric_rst_n && ahb_hreadyout) finished = 1;
          end
        end
      join

      if (!cut) begin
        // Data phase over before the reset: an early next transfer was taken and runs as usual
        if (early) begin
          @(negedge fabric_clk);
          ahb_hwdata = next_data;
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          do @(posedge fabric_clk); while (!ahb_hreadyout);
        end
      end else begin
        ahb_hwdata = next_data;
        #(100.0 + real'(rng.below(10)));
        @(negedge fabric_clk);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        #1.0;
        fabric_rst_n = 1;
      end
      @(negedge fabric_clk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_busy = 0;
      ahb_state = "idle";
      wait_fabric(12);
    endtask

    // Cut writes to a LUN row and a connection entry: each lands at its own address or not at all
    task automatic fabric_reset_cuts_write();
      logic [63:0] row;
      logic [63:0] neighbour;
      connection_t entry;
      int way;
      int bucket;
      int cut_count;
      int trials;
      int spoiled [6];
      bit bad;

      row = 64'hF52C4A59_7CC7461B;
      neighbour = {rng.next(), 32'h7CC7461B};
      way = 1;
      do bucket = rng.below(BUCKETS); while (connection_used[way][bucket]);
      connection_used[way][bucket] = 1;
      entry = {rng.next(), rng.next(), rng.next(), rng.next()};
      entry.reserved = 0;
      entry.valid = 1;
      cut_count = 0;
      trials = 0;
      spoiled = '{default: 0};
      bad = 0;

      for (int step = 0; step < 24; step++) begin
        for (int variant = 0; variant < 6; variant++) begin
          real delay;
          bit early;
          bit cut;
          logic [31:0] value;
          string what;
          string presented;

          // Entries as software left them, also after a failed trial
          if (trials == 0 || bad) begin
            write_lun_mask(250, row);
            write_lun_mask(251, neighbour);
            write_connection(way, bucket, entry);
          end

          delay = 1.0 + 1.8 * real'(step) + real'(rng.below(100)) / 100.0;
          // A reset on the clock edge itself would race the monitor's check of the idle outputs
          if (delay - fabric_period * $floor(delay / fabric_period + 0.5) < 0.05 &&
              fabric_period * $floor(delay / fabric_period + 0.5) - delay < 0.05)
            delay += 0.1;
          early = variant % 2;
          case (variant / 2)
            0: begin
              what = "LUN row 250 word 0, then word 1";
              cut_write(lun_address(250, 0), row[31:0], lun_address(250, 1), row[63:32], early, delay, cut);
            end
            1: begin
              what = "LUN row 250 word 0, then row 251 word 1";
              cut_write(lun_address(250, 0), row[31:0], lun_address(251, 1), neighbour[63:32], early, delay, cut);
            end
            default: begin
              what = "connection word 2, then word 3";
              ahb_write(connection_address(way, bucket, 0), entry[31:0]);
              ahb_write(connection_address(way, bucket, 1), entry[63:32]);
              cut_write(connection_address(way, bucket, 2), entry[95:64], connection_address(way, bucket, 3),
                        entry[127:96], early, delay, cut);
            end
          endcase
          trials++;
          cut_count += cut;
          if (early) presented = "in the address phase";
          else presented = "in the reset";
          what = $sformatf("fabric reset %0.1f ns into a write of %s presented %s", delay, what, presented);

          bad = 0;
          for (int k = 0; k < 2; k++) begin
            ahb_read(lun_address(250, k), value);
            if (value !== row[32 * k +: 32]) begin
              fail($sformatf("%s: row 250 word %0d reads %08h, expected %08h", what, k, value, row[32 * k +: 32]));
              bad = 1;
            end
            ahb_read(lun_address(251, k), value);
            if (value !== neighbour[32 * k +: 32]) begin
              fail($sformatf("%s: row 251 word %0d reads %08h, expected %08h", what, k, value,
                             neighbour[32 * k +: 32]));
              bad = 1;
            end
          end
          for (int k = 0; k < 4; k++) begin
            ahb_read(connection_address(way, bucket, k), value);
            if (value !== entry[32 * k +: 32]) begin
              fail($sformatf("%s: connection word %0d reads %08h, expected %08h", what, k, value,
                             entry[32 * k +: 32]));
              bad = 1;
            end
          end
          spoiled[variant] += bad;
        end
      end
      $display("fabric reset in a write's data phase: %0d of %0d writes cut, spoiled entries by case %0d %0d %0d %0d %0d %0d",
               cut_count, trials, spoiled[0], spoiled[1], spoiled[2], spoiled[3], spoiled[4], spoiled[5]);
      if (cut_count == 0) fail("no write was cut by the fabric reset");
    endtask

    // A core reset that changes on a core edge races the monitor's checks of the outputs held low
    function automatic bit near_core_edge();
      realtime since;
      since = $realtime - core_rise;
      return since < 0.005 || core_rise - core_rise_before - since < 0.005;
    endfunction

    // Both resets released together, then a CONTROL write in the first fabric cycle that the slave serves.
    // The release phase is swept over 50 ns, a whole period of both clocks, also with the two releases apart.
    task automatic enable_after_both_resets();
      int errors_seen;
      int okay_seen;
      errors_seen = 0;
      okay_seen = 0;
      drain();
      for (int trial = 0; trial < 600; trial++) begin
        real offset;
        real skew;
        logic [31:0] value;
        bit error;
        bit ready_seen;

        if (trial < 200) begin
          offset = 0.125 + 0.25 * real'(trial);
          skew = 0.0;
        end else begin
          offset = 0.125 + 0.5 * real'((trial - 200) % 100);
          case ((trial - 200) / 100)
            0: skew = -2.0;
            1: skew = -1.0;
            2: skew = 1.0;
            default: skew = 2.0;
          endcase
        end

        // Assert at a fabric edge and release 100 ns plus the offset later, so the offset is the release
        // time within the 50 ns pattern of both clocks. A positive skew releases the core reset after the
        // fabric reset.
        while (ahb_busy) @(negedge fabric_clk);
        ahb_busy = 1;
        @(posedge fabric_clk);
        #0.01;
        if (near_core_edge()) #0.01;
        core_rst_n = 0;
        fabric_rst_n = 0;
        fork
          begin
            #(100.0 + offset - (skew < 0.0 ? -skew : 0.0));
            if (skew < 0.0) begin
              if (near_core_edge()) #0.01;
              core_rst_n = 1;
              #(-skew);
              fabric_rst_n = 1;
            end else begin
              fabric_rst_n = 1;
              if (skew > 0.0) #(skew);
              if (near_core_edge()) #0.01;
              core_rst_n = 1;
            end
          end
          // Address phase at the third fabric edge after the fabric release
          begin
            @(posedge fabric_rst_n);
            repeat (2) @(posedge fabric_clk);
          end
        join
        after_core_reset();
        ahb_busy = 0;
        @(negedge fabric_clk);
        ahb_transfer(1, ADDR_CONTROL, 32'h1, 3'd2, value, error, 1);
        ready_seen = 0;
        repeat (30) begin
          @(negedge core_clk);
          if (seg_ready) ready_seen = 1;
        end
        ahb_read(ADDR_CONTROL, value);
        if (error) errors_seen++;
        else okay_seen++;
        if (error && (value[0] || ready_seen))
          fail($sformatf("both resets released at %0.3f ns of the clock pattern (core %0.1f ns later): CONTROL write answered ERROR, then CONTROL %08h, seg_ready %0d",
                         offset, skew, value, ready_seen));
        if (!error && (!value[0] || !ready_seen))
          fail($sformatf("both resets released at %0.3f ns of the clock pattern (core %0.1f ns later): CONTROL write answered OKAY, then CONTROL %08h, seg_ready %0d",
                         offset, skew, value, ready_seen));
      end
      $display("CONTROL write after both resets: %0d answered ERROR, %0d OKAY", errors_seen, okay_seen);
    endtask

    task automatic test_resets();
      stream_options options;
      options = new();
      options.data_max = 200;
      options.bad_digest_percent = 2;
      streams.delete();
      for (int i = 0; i < 12; i++) begin
        session_stream stream;
        stream = new_stream(pick_session(), rng.chance(50), rng.chance(50), rng.chance(50), rng.between(16, 100));
        stream.build(rng, options, 6000);
        stream.cut_segments(rng, 1, 120, 1);
        streams.push_back(stream);
        load_stream(stream);
      end
      load_stream_masks(85);
      enable_block(1);
      vrd_stall_percent = 10;
      segment_gap_max = 1;

      core_reset_in_traffic(0);
      fabric_reset_in_traffic();
      core_reset_in_traffic(1);

      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 16; offset++) reset_during_access(kind, offset);

      restart_streams();
      enable_block(1);
      run_traffic(300, 0);
      drain();
      check_counters("resets");
      check_stream_states("resets");

      vrd_stall_percent = 0;
      segment_gap_max = 0;
      start_part();
      ranges_across_core_reset(0);
      end_part("ranges cleared before a core reset");
      start_part();
      ranges_across_core_reset(1);
      end_part("ranges cleared before a core reset, in-order segment first");
      start_part();
      fabric_reset_cuts_write();
      end_part("fabric reset in a write's data phase");
      start_part();
      enable_after_both_resets();
      end_part("CONTROL write after both resets");
    endtask

  endclass

  // Run control

  initial begin
    bench runner;
    errors = 0;
    error_prints = 0;
    vrd_stall_percent = 0;
    pt_percent = 30;
    beat_gap_percent = 0;
    pt_isolated = 0;
    driver_abort = 0;
    race_window = 0;
    sent_segments = 0;
    seen_segments = 0;
    foreach (last_session_cycle[s]) last_session_cycle[s] = 0;
    foreach (session_taken[s]) session_taken[s] = 0;
    foreach (connection_used[w, b]) connection_used[w][b] = 0;
    foreach (lun_written[i]) lun_written[i] = 0;
    runner = new();
    runner.reset_scheduler();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("dense_gap=%d", dense_gap));
    void'($value$plusargs("streams=%d", workload_streams));
    rng = new(seed);
    background_rng = new(seed * 7919 + 13);
    model = new();
    $display("congaree_ice_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    runner.check_crc();

    #1.0;
    runner.reset_both(200.0);
    runner.idle_core(4);
    runner.wait_fabric(10);

    // A test that can go no further sets run_stopped, and the test with its own processes is ended
    fork
      case (test_name)
        "workload": runner.test_workload();
        "random": runner.test_random();
        "straddle": runner.test_straddle();
        "pipeline": runner.test_pipeline();
        "ahb": runner.test_ahb();
        "resets": runner.test_resets();
        "mbist": runner.test_mbist();
        "passthrough": runner.test_passthrough();
        "markers": runner.test_markers();
        "races": runner.test_races();
        "errors": runner.test_errors();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait (run_stopped);
    join_any
    if (run_stopped) disable fork;

    runner.idle_core(20);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("congaree_ice_tb: %0d segments, %0d verdicts checked", sent_segments, verdicts_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, the first: %s", errors, first_failure);
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 250000;
    void'($value$plusargs("watchdog=%d", limit));
    while (cycle < limit) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d core cycles: driver %s, AHB %s, %0d verdicts outstanding", limit,
             driver_state, ahb_state, model.expected.size());
    $finish;
  end

endmodule
