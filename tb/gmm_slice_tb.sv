`timescale 1ns/1ps

module gmm_slice_tb;

  import gmm_pkg::*;

  localparam int F = FRAMES_PER_FETCH;
  localparam int PRM_DEPTH = 8192;
  localparam int FRM_DEPTH = 8192;
  localparam int REQ_DEPTH = 2048;
  localparam int EXP_DEPTH = 4096;
  localparam int META_DEPTH = 1024;
  localparam int EVT_DEPTH = 64;
  localparam int MAX_WINDOWS = 16;
  localparam longint FAB_PERIOD_PS = 1250;

  // event kinds, triggers and offset units of evt.hex
  localparam int FABRIC_RESET = 1;
  localparam int CORE_RESET = 2;
  localparam int BOTH_RESETS = 3;
  localparam int SCORE_HOLD = 4;
  localparam int AT_SEGMENT_START = 0;
  localparam int AT_PARAMETER_BEAT = 1;
  localparam int AT_SCORE_WORD = 2;
  localparam int AT_REQUEST = 4;
  localparam int AT_SEGMENT_END = 5;
  localparam int OFFSET_CORE_MILLI = 1;
  localparam int OFFSET_FABRIC_MILLI = 2;

  // ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic frm_valid = 1'b0;
  logic frm_ready;
  logic [63:0] frm_data = '0;
  logic frm_last = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic scr_valid;
  logic scr_ready = 1'b0;
  logic [63:0] scr_data;
  logic prm_valid = 1'b0;
  logic prm_ready;
  logic [255:0] prm_data = '0;
  logic pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [255:0] pt_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  gmm_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .scr_valid(scr_valid),
    .scr_ready(scr_ready),
    .scr_data(scr_data),
    .prm_valid(prm_valid),
    .prm_ready(prm_ready),
    .prm_data(prm_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [319:0] prm_mem [PRM_DEPTH];
  logic [127:0] frm_mem [FRM_DEPTH];
  logic [127:0] req_mem [REQ_DEPTH];
  logic [95:0] exp_mem [EXP_DEPTH];
  logic [31:0] meta_mem [META_DEPTH];
  logic [159:0] evt_mem [EVT_DEPTH];

  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.943;
  longint core_period_ps = 0;
  longint core_high_ps = 0;
  int segments = 0;
  int windows = 0;
  int events = 0;
  int watchdog_cycles = 0;
  int gap_percent = 0;
  int ready_percent = 100;

  // bench state
  int errors = 0;
  bit finishing = 1'b0;
  longint core_cycles = 0;
  longint core_rise_ps = 0;
  longint fab_rise_ps = 0;
  longint fab_phase_ps = 0;
  longint last_progress = 0;

  int core_segment = 0;
  int prm_segment = 0;
  int pending_event = -1;

  bit core_window = 1'b1;
  bit core_released = 1'b0;
  bit fab_window = 1'b1;
  bit fab_released = 1'b0;
  bit core_window_fabric = 1'b1;
  bit core_released_fabric = 1'b0;
  int core_fall_fab_edges = 0;
  int core_edges_after = 0;
  int fab_edges_after = 0;
  int core_fab_edges_after = 0;

  int scr_count = 0;
  int scr_seen = 0;
  int scr_hold = 0;
  int scr_total = 0;

  realtime marker_time [MAX_WINDOWS];
  realtime window_end_time [MAX_WINDOWS];

  logic [31:0] frm_random = 32'h1;
  logic [31:0] req_random = 32'h2;
  logic [31:0] prm_random = 32'h3;
  logic [31:0] scr_random = 32'h4;
  logic [31:0] pt_random = 32'h5;
  logic [31:0] event_random = 32'h6;

  // r2 coverage: valid and ready both high at the last edge before a reset fell
  bit frm_open = 1'b0;
  bit req_open = 1'b0;
  bit scr_open = 1'b0;
  bit prm_open = 1'b0;
  int frm_cover = 0;
  int req_cover = 0;
  int scr_cover = 0;
  int prm_cover = 0;
  int prm_cover_core = 0;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int segment_field(input int segment, input int field);
    return int'(meta_mem[16 + 8 * segment + field]);
  endfunction

  function automatic int window_field(input int window, input int field);
    return int'(meta_mem[16 + 8 * segments + 8 * window + field]);
  endfunction

  function automatic string figure_name(input int name);
    case (name)
      0: return "frame_scores_per_cycle";
      1: return "frame_scores_per_cycle_n8";
      2: return "frame_scores_per_cycle_n32";
      3: return "frame_set_latency_cycles";
      4: return "first_handover_cycles";
      default: return "unnamed";
    endcase
  endfunction

  // the time goes through a real variable, since Verilator takes $realtime as a whole number of
  // units when it stands inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  // failure
  task automatic fail(input string message);
    errors++;
    $display("[%0d ps] ERROR %s", now_ps(), message);
    if (!finishing) begin
      finishing = 1'b1;
      fork
        begin
          repeat (20) @(posedge core_clk);
          finish_run();
        end
      join_none
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish(0);
  endtask

  // clocks
  initial begin
    wait (core_period_ps > 0);
    forever begin
      core_clk = 1'b1;
      core_rise_ps = now_ps();
      core_cycles++;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    wait (fab_phase_ps > 0);
    #(real'(fab_phase_ps) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      fab_rise_ps = now_ps();
      #0.625;
      fab_clk = 1'b0;
      #0.625;
    end
  end

  // a reset edge never lands on a clock edge, so that the edge order is not left to the simulator
  function automatic longint clear_of_edges(input longint time_ps);
    longint t;
    t = time_ps;
    for (int tries = 0; tries < 8; tries++) begin
      if ((t - core_rise_ps) % core_period_ps == 0
          || (t - core_rise_ps) % core_period_ps == core_high_ps
          || (t - fab_rise_ps) % FAB_PERIOD_PS == 0
          || (t - fab_rise_ps) % FAB_PERIOD_PS == FAB_PERIOD_PS / 2) begin
        t++;
      end
    end
    return t;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #(real'(time_ps - now) / 1000.0);
    end
  endtask

  // frame link
  int frm_index = 0;
  int frm_end = 0;
  bit frm_on = 1'b0;
  bit frm_armed = 1'b0;
  int frm_idle = 0;

  function automatic int gap(inout logic [31:0] state);
    state = step(state);
    if (gap_percent == 0 || int'(state[31:16]) % 100 >= gap_percent) begin
      return 0;
    end
    return 1 + int'(state[1:0]);
  endfunction

  always @(posedge core_clk) begin
    frm_open <= frm_valid && frm_ready;
    if (frm_valid === 1'b1 && frm_ready === 1'b1 && frm_on) begin
      if (frm_mem[frm_index][71:68] != 0) begin
        marker_time[frm_mem[frm_index][71:68]] = $realtime;
      end
      frm_index++;
      frm_on = 1'b0;
      frm_armed = 1'b0;
      last_progress = core_cycles;
    end
    if (!frm_on && frm_index < frm_end) begin
      if (!frm_armed) begin
        frm_idle = int'(frm_mem[frm_index][95:80]) + gap(frm_random);
        frm_armed = 1'b1;
      end
      if (frm_idle > 0) begin
        frm_idle--;
      end else if (scr_seen >= int'(frm_mem[frm_index][111:96])) begin
        frm_on = 1'b1;
      end
    end
    // data and last are noise while valid is low
    frm_random = step(frm_random);
    frm_valid <= frm_on;
    frm_data <= frm_on ? frm_mem[frm_index][63:0] : {frm_random, ~frm_random};
    frm_last <= frm_on ? frm_mem[frm_index][64] : frm_random[7];
  end

  // request link
  int req_index = 0;
  int req_end = 0;
  bit req_on = 1'b0;
  bit req_armed = 1'b0;
  int req_idle = 0;
  int req_beat = -1;
  longint req_beat_count = 0;

  always @(posedge core_clk) begin
    req_open <= req_valid && req_ready;
    if (req_valid === 1'b1 && req_ready === 1'b1 && req_on) begin
      req_beat = req_index - segment_field(core_segment, 4);
      req_beat_count++;
      if (req_mem[req_index][71:68] != 0) begin
        marker_time[req_mem[req_index][71:68]] = $realtime;
      end
      req_index++;
      req_on = 1'b0;
      req_armed = 1'b0;
      last_progress = core_cycles;
    end
    if (!req_on && req_index < req_end) begin
      if (!req_armed) begin
        req_idle = int'(req_mem[req_index][95:80]) + gap(req_random);
        req_armed = 1'b1;
      end
      if (req_idle > 0) begin
        req_idle--;
      end else if (scr_seen >= int'(req_mem[req_index][111:96])) begin
        req_on = 1'b1;
      end
    end
    req_random = step(req_random);
    req_valid <= req_on;
    req_data <= req_on ? req_mem[req_index][63:0] : {req_random, ~req_random};
  end

  // score link
  bit ready_after_reset = 1'b0;

  always @(posedge core_clk) begin
    int base;
    int expected_count;
    logic [63:0] expected;
    scr_open <= scr_valid && scr_ready;
    if (scr_valid === 1'b1 && scr_ready === 1'b1 && !core_window) begin
      base = segment_field(core_segment, 6);
      expected_count = segment_field(core_segment, 7);
      if (scr_count >= expected_count) begin
        fail($sformatf("segment %0d: score word %0d seen (0x%016h), only %0d expected",
                       core_segment, scr_count, scr_data, expected_count));
      end else begin
        expected = exp_mem[base + scr_count][63:0];
        if (scr_data !== expected) begin
          fail($sformatf("segment %0d: score word %0d (request %0d, group %0d): expected 0x%016h, seen 0x%016h",
                         core_segment, scr_count, exp_mem[base + scr_count][79:64],
                         exp_mem[base + scr_count][95:80], expected, scr_data));
        end
      end
      scr_count++;
      scr_total++;
      last_progress = core_cycles;
      for (int w = 0; w < windows; w++) begin
        if (window_field(w, 0) == core_segment && window_field(w, 4) == scr_count) begin
          window_end_time[window_field(w, 1)] = $realtime;
        end
      end
    end
    scr_seen <= scr_count;

    if (scr_hold > 0) begin
      scr_hold--;
      scr_ready <= 1'b0;
    end else if (!ready_after_reset) begin
      scr_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      scr_ready <= 1'b1;
    end else begin
      scr_random = step(scr_random);
      scr_ready <= int'(scr_random[31:16]) % 100 < ready_percent;
    end
  end

  // parameter link
  int prm_index = 0;
  int prm_end = 0;
  int prm_start = 0;
  bit prm_on = 1'b0;
  bit prm_armed = 1'b0;
  int prm_idle = 0;
  int prm_repeat = 0;
  longint prm_total = 0;
  int packet_header = 0;
  bit packet_started = 1'b0;
  bit prm_finish = 1'b0;
  bit prm_abort = 1'b0;
  bit prm_rewind = 1'b0;
  bit prm_repeat_set = 1'b0;
  int prm_hold = 0;
  int last_set_header = 0;
  longint last_set_done = 0;
  bit last_set_known = 1'b0;
  int prm_beat = -1;
  int prm_beat_segment = -1;
  longint prm_beat_count = 0;

  task automatic prm_switch();
    prm_segment = core_segment;
    prm_start = segment_field(prm_segment, 0);
    prm_index = prm_start;
    prm_end = prm_start + segment_field(prm_segment, 1);
    prm_on = 1'b0;
    prm_armed = 1'b0;
    prm_repeat = 0;
    packet_started = 1'b0;
    last_set_known = 1'b0;
    prm_finish = 1'b0;
  endtask

  always @(posedge fab_clk) begin
    logic [319:0] item;
    int target;
    prm_open <= prm_valid && prm_ready;
    if (prm_valid === 1'b1 && prm_ready === 1'b1 && prm_on) begin
      item = prm_mem[prm_index];
      prm_total++;
      prm_beat = prm_index - prm_start;
      prm_beat_segment = prm_segment;
      prm_beat_count++;
      last_progress = core_cycles;
      if (item[291:288] != 0) begin
        marker_time[item[291:288]] = $realtime;
      end
      if (item[292]) begin
        packet_header = prm_index;
      end
      packet_started = 1'b1;
      prm_on = 1'b0;
      if (prm_repeat > 0) begin
        prm_repeat--;
        prm_idle = 0;
      end else begin
        prm_index++;
        prm_armed = 1'b0;
        if (item[293]) begin
          packet_started = 1'b0;
          if (item[294]) begin
            last_set_header = packet_header;
            last_set_done = prm_total;
            last_set_known = 1'b1;
          end
        end
      end
    end

    // after a core reset the packet on the link is finished, and the next segment starts once
    // prm_ready has had its three edges to fall, since beats taken before then are dropped
    if (prm_hold > 0) begin
      prm_hold--;
    end
    if (prm_finish && !packet_started && !prm_on && prm_hold == 0) begin
      prm_switch();
    end
    if (prm_abort) begin
      prm_switch();
      prm_abort = 1'b0;
    end

    // after a fabric reset the sender starts again at the header of the packet that the reset cut,
    // or, when told to, at its last set if that ended within the last 16 beats
    if (prm_rewind) begin
      target = -1;
      if (prm_repeat_set && last_set_known && prm_total - last_set_done < 16) begin
        target = last_set_header;
      end else if (packet_started) begin
        target = packet_header;
      end
      if (target >= 0) begin
        prm_index = target;
        prm_on = 1'b1;
        prm_armed = 1'b1;
        prm_repeat = 0;
      end
      last_set_known = 1'b0;
      packet_started = 1'b0;
      prm_rewind = 1'b0;
    end

    if (!prm_on && prm_index < prm_end && !(prm_finish && !packet_started)) begin
      if (!prm_armed) begin
        prm_idle = int'(prm_mem[prm_index][271:256]) + gap(prm_random);
        prm_repeat = int'(prm_mem[prm_index][311:296]);
        prm_armed = 1'b1;
      end
      if (prm_idle > 0) begin
        prm_idle--;
      end else if (scr_seen >= int'(prm_mem[prm_index][287:272])) begin
        prm_on = 1'b1;
      end
    end
    prm_random = step(prm_random);
    prm_valid <= prm_on;
    prm_data <= prm_on ? prm_mem[prm_index][255:0] : {8{prm_random}};
  end

  // pass-through: every beat leaves two fabric edges later, across resets
  logic pt_valid_1 = 1'b0;
  logic pt_valid_2 = 1'b0;
  logic [255:0] pt_data_1 = '0;
  logic [255:0] pt_data_2 = '0;
  int pt_edges = 0;
  bit pt_quiet = 1'b1;
  longint pt_beats = 0;

  always @(posedge fab_clk) begin
    logic [255:0] data;
    if (pt_edges >= 2) begin
      if ($isunknown(pt_out_valid)) begin
        fail("pt_out_valid is unknown two edges after pt_in_valid was driven");
      end else if (pt_out_valid !== pt_valid_2) begin
        fail($sformatf("pt_out_valid: expected %b, seen %b", pt_valid_2, pt_out_valid));
      end else if (pt_valid_2 && pt_out_data !== pt_data_2) begin
        fail($sformatf("pt_out_data: expected 0x%064h, seen 0x%064h", pt_data_2, pt_out_data));
      end else if (pt_valid_2) begin
        pt_beats++;
      end
    end
    pt_valid_2 = pt_valid_1;
    pt_data_2 = pt_data_1;
    pt_valid_1 = pt_in_valid;
    pt_data_1 = pt_in_data;
    pt_edges++;

    for (int i = 0; i < 8; i++) begin
      pt_random = step(pt_random);
      data[32 * i +: 32] = pt_random;
    end
    pt_random = step(pt_random);
    pt_in_valid <= !pt_quiet && pt_random[31:30] != 2'b00;
    pt_in_data <= data;
  end

  // no port takes a beat while the logic behind it is in reset, and readies stay low up to and
  // including the third edge after the release
  always @(posedge core_clk) begin
    if (core_window && core_cycles > 2) begin
      if (frm_ready !== 1'b0) begin
        fail($sformatf("frm_ready is %b (frm_valid %b) while the core logic is in reset", frm_ready, frm_valid));
      end
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready is %b (req_valid %b) while the core logic is in reset", req_ready, req_valid));
      end
      if (scr_valid !== 1'b0) begin
        fail($sformatf("scr_valid is %b (scr_ready %b) while the core logic is in reset", scr_valid, scr_ready));
      end
      if (core_released) begin
        core_edges_after++;
        core_window = core_edges_after < 3;
      end
    end
  end

  always @(posedge fab_clk) begin
    if (fab_window && pt_edges > 2) begin
      if (prm_ready !== 1'b0) begin
        fail($sformatf("prm_ready is %b (prm_valid %b) while the fabric logic is in reset", prm_ready, prm_valid));
      end
      if (fab_released) begin
        fab_edges_after++;
        fab_window = fab_edges_after < 3;
      end
    end
    if (core_window_fabric) begin
      core_fall_fab_edges++;
      if (core_fall_fab_edges > 3 && prm_ready !== 1'b0) begin
        fail($sformatf("prm_ready is %b at fabric edge %0d after core_rst_n fell", prm_ready,
                       core_fall_fab_edges));
      end
      if (core_released_fabric) begin
        core_fab_edges_after++;
        core_window_fabric = core_fab_edges_after < 3;
      end
    end
  end

  // control outputs are known once the resets have been applied
  always @(posedge core_clk) begin
    if (core_cycles > 2 && $isunknown({frm_ready, req_ready, scr_valid})) begin
      fail($sformatf("unknown control output: frm_ready %b, req_ready %b, scr_valid %b",
                     frm_ready, req_ready, scr_valid));
    end
  end

  always @(posedge fab_clk) begin
    if (pt_edges > 2 && $isunknown(prm_ready)) begin
      fail("prm_ready is unknown");
    end
  end

  // segments
  function automatic bit segment_done(input int segment);
    return core_segment == segment && scr_count == segment_field(segment, 7)
        && frm_index == frm_end && !frm_on && req_index == req_end && !req_on
        && prm_segment == segment && prm_index == prm_end && !prm_on;
  endfunction

  task automatic core_switch();
    $display("[%0d ps] segment %0d left after %0d of %0d score words", now_ps(), core_segment,
             scr_count, segment_field(core_segment, 7));
    core_segment++;
    if (core_segment >= segments) begin
      fail("a core reset has no segment to follow it");
      core_segment = segments - 1;
    end
    frm_index = segment_field(core_segment, 2);
    frm_end = frm_index + segment_field(core_segment, 3);
    frm_on = 1'b0;
    frm_armed = 1'b0;
    req_index = segment_field(core_segment, 4);
    req_end = req_index + segment_field(core_segment, 5);
    req_on = 1'b0;
    req_armed = 1'b0;
    scr_count = 0;
    scr_seen = 0;
  endtask

  // events
  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab_edges(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic apply_reset(input int kind, input bit repeat_set, input longint fall_ps, input longint length_ps);
    longint rise_ps;
    wait_until_ps(clear_of_edges(fall_ps));
    if (kind == CORE_RESET || kind == BOTH_RESETS) begin
      frm_cover += frm_open;
      req_cover += req_open;
      scr_cover += scr_open;
      prm_cover_core += prm_open;
      core_rst_n = 1'b0;
      core_window = 1'b1;
      core_released = 1'b0;
      core_edges_after = 0;
      core_window_fabric = 1'b1;
      core_released_fabric = 1'b0;
      core_fab_edges_after = 0;
      core_fall_fab_edges = 0;
      core_switch();
      if (kind == BOTH_RESETS) begin
        prm_abort = 1'b1;
      end else begin
        prm_finish = 1'b1;
        prm_hold = 3;
      end
    end
    if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
      prm_cover += prm_open;
      fab_rst_n = 1'b0;
      fab_window = 1'b1;
      fab_released = 1'b0;
      fab_edges_after = 0;
      if (kind == FABRIC_RESET) begin
        prm_rewind = 1'b1;
        prm_repeat_set = repeat_set;
      end
    end
    rise_ps = clear_of_edges(now_ps() + length_ps);
    wait_until_ps(rise_ps);
    if (kind == CORE_RESET || kind == BOTH_RESETS) begin
      core_rst_n = 1'b1;
      core_released = 1'b1;
      core_released_fabric = 1'b1;
    end
    if (kind == FABRIC_RESET || kind == BOTH_RESETS) begin
      fab_rst_n = 1'b1;
      fab_released = 1'b1;
    end
    fork
      wait_core_edges(4);
      wait_fab_edges(4);
    join
  endtask

  task automatic run_event(input int number);
    logic [159:0] entry;
    int kind;
    bit random_offset;
    bit repeat_set;
    int trigger;
    int segment;
    int value;
    longint offset;
    int unit;
    longint length;
    longint base_ps;
    bit fired;

    entry = evt_mem[number];
    pending_event = number;
    kind = int'(entry[5:0]);
    repeat_set = entry[6];
    random_offset = entry[7];
    trigger = int'(entry[15:8]);
    segment = int'(entry[31:16]);
    value = int'(entry[63:32]);
    offset = longint'(entry[95:64]);
    unit = int'(entry[127:96]);
    length = longint'(entry[159:128]);
    if (unit == OFFSET_CORE_MILLI) begin
      offset = offset * core_period_ps / 1000;
    end else if (unit == OFFSET_FABRIC_MILLI) begin
      offset = offset * FAB_PERIOD_PS / 1000;
    end
    if (random_offset) begin
      event_random = step(event_random);
      offset += longint'(event_random[19:0]) % 20000;
    end

    fired = 1'b0;
    base_ps = 0;
    while (!fired) begin
      case (trigger)
        AT_PARAMETER_BEAT: begin
          longint seen;
          seen = prm_beat_count;
          @(posedge fab_clk);
          #0.001;
          if (prm_beat_count != seen && prm_beat_segment == segment && prm_beat == value) begin
            fired = 1'b1;
            base_ps = fab_rise_ps;
          end
        end
        AT_REQUEST: begin
          longint seen;
          seen = req_beat_count;
          @(posedge core_clk);
          #0.001;
          if (req_beat_count != seen && core_segment == segment && req_beat == value) begin
            fired = 1'b1;
            base_ps = core_rise_ps;
          end
        end
        AT_SCORE_WORD: begin
          @(posedge core_clk);
          #0.001;
          if (core_segment == segment && scr_count >= value) begin
            fired = 1'b1;
            base_ps = core_rise_ps;
          end
        end
        AT_SEGMENT_END: begin
          @(posedge core_clk);
          #0.001;
          if (segment_done(segment)) begin
            fired = 1'b1;
            base_ps = core_rise_ps;
          end
        end
        AT_SEGMENT_START: begin
          if (core_segment == segment) begin
            fired = 1'b1;
            base_ps = now_ps();
          end else begin
            @(posedge core_clk);
          end
        end
        default: begin
          fail($sformatf("event %0d has an unknown trigger %0d", number, trigger));
          fired = 1'b1;
          base_ps = now_ps();
        end
      endcase
    end

    $display("[%0d ps] event %0d: kind %0d, trigger %0d at %0d, offset %0d ps", base_ps + offset, number,
             kind, trigger, value, offset);
    if (kind == SCORE_HOLD) begin
      scr_hold = int'(length);
    end else begin
      apply_reset(kind, repeat_set, base_ps + offset, length);
    end
    pending_event = -1;
  endtask

  // windows
  task automatic report_windows();
    for (int w = 0; w < windows; w++) begin
      int marker;
      int kind;
      int end_count;
      int work;
      int bound;
      int lower;
      real cycles;
      real figure;
      marker = window_field(w, 1);
      kind = window_field(w, 3);
      end_count = window_field(w, 4);
      work = window_field(w, 5);
      bound = window_field(w, 6);
      lower = window_field(w, 7);
      if (window_field(w, 0) != core_segment) begin
        continue;
      end
      if (window_end_time[marker] == 0 || marker_time[marker] == 0) begin
        fail($sformatf("window %0d was never opened or closed", w));
        continue;
      end
      cycles = (window_end_time[marker] - marker_time[marker]) / core_period_ns;
      if (kind == 3 || kind == 4) begin
        $display("FIGURE %s %0.1f", figure_name(window_field(w, 2)), cycles);
        if (cycles > bound || cycles < lower) begin
          fail($sformatf("window %0d: score word %0d came %0.1f cycles after the work was ready, outside %0d to %0d",
                         w, end_count - 1, cycles, lower, bound));
        end
      end else begin
        figure = real'(work) / cycles;
        $display("FIGURE %s %0.4f", figure_name(window_field(w, 2)), figure);
        if (window_field(w, 2) == 0) begin
          // the scoring window, for the power analysis
          $display("FIGURE workload_start_ns %0.3f", marker_time[marker]);
          $display("FIGURE workload_end_ns %0.3f", window_end_time[marker]);
        end
        $display("window %0d: %0d frame-scores in %0.1f core cycles, ideal %0.4f", w, work, cycles,
                 real'(F) / 5.0);
        if (kind == 1 && figure < 0.95 * real'(F) / 5.0) begin
          fail($sformatf("%s is %0.4f, below 0.95 F/5 = %0.4f", figure_name(window_field(w, 2)), figure,
                         0.95 * real'(F) / 5.0));
        end
      end
    end
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (!finishing && core_cycles > longint'(watchdog_cycles) && watchdog_cycles > 0) begin
      fail($sformatf("watchdog: %0d core cycles; segment %0d at %0d of %0d words, frames %0d of %0d, requests %0d of %0d, parameters %0d of %0d, event %0d pending",
                     watchdog_cycles, core_segment, scr_count, segment_field(core_segment, 7),
                     frm_index, frm_end, req_index, req_end, prm_index, prm_end, pending_event));
    end
    if (!finishing && core_cycles - last_progress > 20000) begin
      fail($sformatf("no transfer on any link for 20000 core cycles; segment %0d at %0d of %0d words, frames %0d of %0d, requests %0d of %0d, parameters %0d of %0d (segment %0d), event %0d pending",
                     core_segment, scr_count, segment_field(core_segment, 7), frm_index, frm_end, req_index,
                     req_end, prm_index, prm_end, prm_segment, pending_event));
    end
  end

  // main sequence
  initial begin
    string folder;
    longint release_ps;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    frm_random = step(32'h9E3779B9 ^ seed);
    req_random = step(32'h85EBCA6B ^ (seed << 3));
    prm_random = step(32'hC2B2AE35 ^ (seed << 6));
    scr_random = step(32'h27D4EB2F ^ (seed << 9));
    pt_random = step(32'h165667B1 ^ (seed << 12));
    event_random = step(32'hD3A2646C ^ (seed << 15));
    fab_phase_ps = 100 + longint'(step(32'h1234567 ^ seed)) % 1000;

    folder = $sformatf("tests/cases/f%0d/%s", F, test_name);
    for (int i = 0; i < META_DEPTH; i++) begin
      meta_mem[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/prm.hex"}, prm_mem);
    $readmemh({folder, "/frm.hex"}, frm_mem);
    $readmemh({folder, "/req.hex"}, req_mem);
    $readmemh({folder, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/evt.hex"}, evt_mem);
    segments = int'(meta_mem[0]);
    windows = int'(meta_mem[1]);
    events = int'(meta_mem[2]);
    watchdog_cycles = int'(meta_mem[3]);
    gap_percent = int'(meta_mem[4]);
    ready_percent = int'(meta_mem[5]);
    $display("test %s, seed %0d, F %0d, core period %0d ps, %0d segments, %0d events", test_name, seed, F,
             core_period_ps, segments, events);
    if (int'(meta_mem[6]) != F || segments == 0) begin
      $display("no cases for F = %0d in %s", F, folder);
      $display("BENCH FAIL");
      $error("missing test case");
      $finish(0);
    end
    if (segment_field(segments - 1, 0) + segment_field(segments - 1, 1) > PRM_DEPTH
        || segment_field(segments - 1, 2) + segment_field(segments - 1, 3) > FRM_DEPTH
        || segment_field(segments - 1, 4) + segment_field(segments - 1, 5) > REQ_DEPTH
        || segment_field(segments - 1, 6) + segment_field(segments - 1, 7) > EXP_DEPTH
        || events > EVT_DEPTH || windows >= MAX_WINDOWS) begin
      fail("the case is larger than the testbench's memories");
    end
    for (int m = 0; m < MAX_WINDOWS; m++) begin
      marker_time[m] = 0;
      window_end_time[m] = 0;
    end

    core_segment = 0;
    frm_index = segment_field(0, 2);
    frm_end = frm_index + segment_field(0, 3);
    req_index = segment_field(0, 4);
    req_end = req_index + segment_field(0, 5);
    prm_switch();

    // both resets from time zero, released apart
    #50;
    release_ps = clear_of_edges(now_ps());
    wait_until_ps(release_ps);
    fab_rst_n = 1'b1;
    fab_released = 1'b1;
    #3.1;
    wait_until_ps(clear_of_edges(now_ps()));
    core_rst_n = 1'b1;
    core_released = 1'b1;
    core_released_fabric = 1'b1;
    pt_quiet = 1'b0;
    fork
      begin
        repeat (50) @(posedge core_clk);
        ready_after_reset = 1'b1;
      end
    join_none

    for (int e = 0; e < events; e++) begin
      run_event(e);
    end

    while (!segment_done(segments - 1)) begin
      @(posedge core_clk);
    end
    repeat (300) @(posedge core_clk);

    report_windows();
    if (test_name == "workload") begin
      $display("FIGURE frames_per_fetch %0d", F);
    end
    if (test_name == "reset_edges") begin
      $display("resets with a beat open on the port: frm %0d, req %0d, scr %0d, prm %0d (fabric), prm %0d (core)",
               frm_cover, req_cover, scr_cover, prm_cover, prm_cover_core);
      if (frm_cover == 0 || req_cover == 0 || scr_cover == 0 || prm_cover == 0) begin
        fail("a port never had a beat open when a reset fell");
      end
    end
    $display("%0d score words, %0d pass-through beats, %0d core cycles", scr_total, pt_beats, core_cycles);
    $display("FIGURE cycles %0d", core_cycles);
    if (!finishing) begin
      finishing = 1'b1;
      finish_run();
    end
  end

endmodule
