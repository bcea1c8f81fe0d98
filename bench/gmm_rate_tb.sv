`timescale 1ns/1ps

module gmm_rate_tb;

  import gmm_pkg::*;

  localparam int F = FRAMES_PER_FETCH;
  localparam int LOADED_SETS = 24;
  localparam int SCORED_SETS = 22;
  localparam int SETTLING_SETS = 2;
  localparam int MIXTURES = 1;
  localparam int SLOTS = 4;
  localparam int GROUPS = 1;
  localparam int DISTANCE_SHIFT = 10;
  localparam int INDEX_SHIFT = 2;
  localparam int MAX_GAUSSIANS = 4;
  localparam int MAX_REQUESTS = 64;
  localparam int PRM_DEPTH = 512;
  localparam int REQ_DEPTH = SCORED_SETS * MAX_REQUESTS;
  localparam int BURST_DEPTH = REQ_DEPTH * GROUPS + 1;
  localparam longint FAB_PERIOD_PS = 1250;
  localparam longint FAB_PHASE_PS = 310;
  localparam longint RESET_PS = 40000;
  localparam int DRAIN_CYCLES = 200;

  // ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic frm_valid = 1'b0;
  logic frm_ready;
  logic [63:0] frm_data = '0;
  logic frm_last = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [63:0] req_data = '0;
  logic scr_valid;
  logic scr_ready = 1'b1;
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

  // run settings
  real core_period_ns = 0.943;
  longint core_period_ps = 0;
  longint core_high_ps = 0;
  int gaussians = 2;
  int requests = 6;
  int expected_spacing = 0;
  longint watchdog_cycles = 0;

  // stream
  logic [255:0] prm_beats [PRM_DEPTH];
  logic [63:0] frm_beats [5 * F];
  logic [63:0] req_beats [REQ_DEPTH];
  int prm_count = 0;
  int req_count = 0;
  int word_count = 0;

  // bench state
  int errors = 0;
  bit finishing = 1'b0;
  bit links_open = 1'b0;
  longint core_cycles = 0;
  longint fab_cycles = 0;
  int prm_sent = 0;
  int frm_sent = 0;
  int req_sent = 0;
  int words = 0;
  int mismatches = 0;
  int bursts = 0;
  bit in_burst = 1'b0;
  longint burst_start [BURST_DEPTH];
  int burst_first [BURST_DEPTH];
  int burst_words [BURST_DEPTH];

  // stream contents
  function automatic int feature(input int frame, input int dimension);
    return (50 + 37 * frame + 23 * dimension) % 256;
  endfunction

  function automatic int mean(input int set, input int gaussian, input int dimension);
    return (7 * set + 29 * gaussian + 13 * dimension) % 256;
  endfunction

  function automatic int precision(input int set, input int gaussian, input int dimension);
    return 1 + (set + 3 * gaussian + dimension) % 5;
  endfunction

  function automatic int gaussian_constant(input int set, input int gaussian);
    return 2000 - 150 * set + 700 * gaussian;
  endfunction

  function automatic int expected_score(input int set, input int gaussian, input int frame);
    longint distance;
    longint difference;
    longint score;
    distance = 0;
    for (int d = 0; d < 39; d++) begin
      difference = longint'(feature(frame, d)) - longint'(mean(set, gaussian, d));
      if (difference < 0) begin
        difference = -difference;
      end
      distance += difference * difference * longint'(precision(set, gaussian, d));
    end
    score = longint'(gaussian_constant(set, gaussian)) - (distance >>> DISTANCE_SHIFT);
    if (score > 32767) begin
      score = 32767;
    end else if (score < -32768) begin
      score = -32768;
    end
    return int'(score);
  endfunction

  function automatic logic [255:0] header(input int kind, input int length, input logic [31:0] fields);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = kind[3:0];
    beat[23:8] = length[15:0];
    beat[63:32] = fields;
    return beat;
  endfunction

  function automatic logic [127:0] parameter_word(input int set, input int word);
    logic [127:0] value;
    int gaussian;
    int chunk;
    int dimension;
    int constant;
    gaussian = word / 5;
    chunk = word % 5;
    for (int j = 0; j < 8; j++) begin
      dimension = 8 * chunk + j;
      if (dimension == 39) begin
        constant = gaussian_constant(set, gaussian);
        value[16 * j +: 16] = constant[15:0];
      end else begin
        value[16 * j +: 8] = 8'(mean(set, gaussian, dimension));
        value[16 * j + 8 +: 8] = 8'(precision(set, gaussian, dimension));
      end
    end
    return value;
  endfunction

  function automatic logic [63:0] expected_word(input int word);
    logic [63:0] value;
    int request;
    int set;
    int slot;
    int score;
    request = word / GROUPS;
    set = 1 + request / requests;
    slot = (request % requests) % gaussians;
    value = '0;
    for (int f = 0; f < F; f++) begin
      score = expected_score(set, slot * MIXTURES, f);
      value[16 * f +: 16] = score[15:0];
    end
    return value;
  endfunction

  task automatic add_prm(input logic [255:0] beat);
    if (prm_count >= PRM_DEPTH) begin
      fail("the parameter stream is larger than the testbench's memory");
    end else begin
      prm_beats[prm_count] = beat;
      prm_count++;
    end
  endtask

  task automatic build_stream();
    logic [31:0] fields;
    logic [255:0] beat;
    int length;
    int table_entry;

    // configuration
    fields = '0;
    fields[5:0] = 6'(MIXTURES);
    fields[15:8] = 8'(SLOTS);
    add_prm(header(1, 0, fields));
    fields = '0;
    fields[4:0] = 5'(DISTANCE_SHIFT);
    fields[11:8] = 4'(INDEX_SHIFT);
    add_prm(header(2, 0, fields));
    add_prm(header(3, 2, '0));
    for (int b = 0; b < 2; b++) begin
      beat = '0;
      for (int i = 0; i < 16; i++) begin
        table_entry = 720 - 22 * (16 * b + i);
        beat[16 * i +: 16] = table_entry[15:0];
      end
      add_prm(beat);
    end

    // parameter sets
    length = (5 * gaussians + 1) / 2;
    for (int set = 1; set <= LOADED_SETS; set++) begin
      fields = '0;
      fields[6:0] = 7'(gaussians);
      fields[15:8] = 8'(set);
      add_prm(header(4, length, fields));
      for (int b = 0; b < length; b++) begin
        beat = '0;
        beat[127:0] = parameter_word(set, 2 * b);
        if (2 * b + 1 < 5 * gaussians) begin
          beat[255:128] = parameter_word(set, 2 * b + 1);
        end
        add_prm(beat);
      end
    end

    // one frame set of one group, chunk by chunk; byte 7 of chunk 4 is no dimension
    for (int i = 0; i < 5 * F; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (8 * (i / F) + k == 39) begin
          frm_beats[i][8 * k +: 8] = 8'ha5;
        end else begin
          frm_beats[i][8 * k +: 8] = 8'(feature(i % F, 8 * (i / F) + k));
        end
      end
    end

    // requests, the last of each set releasing its working set
    req_count = 0;
    for (int set = 1; set <= SCORED_SETS; set++) begin
      for (int r = 0; r < requests; r++) begin
        req_beats[req_count] = '0;
        req_beats[req_count][7:0] = 8'(r % gaussians);
        req_beats[req_count][15:8] = 8'(set);
        req_beats[req_count][61] = r == requests - 1;
        req_count++;
      end
    end
    word_count = req_count * GROUPS;
  endtask

  // failure
  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endtask

  // clocks
  initial begin
    wait (core_period_ps > 0);
    forever begin
      core_cycles++;
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    #(real'(FAB_PHASE_PS) / 1000.0);
    forever begin
      fab_cycles++;
      fab_clk = 1'b1;
      #(real'(FAB_PERIOD_PS / 2) / 1000.0);
      fab_clk = 1'b0;
      #(real'(FAB_PERIOD_PS - FAB_PERIOD_PS / 2) / 1000.0);
    end
  end

  // the resets are released off every clock edge, so that the edge order is not left to the simulator
  function automatic longint clear_of_edges(input longint time_ps);
    longint t;
    t = time_ps;
    for (int tries = 0; tries < 8; tries++) begin
      if (t % core_period_ps == 0 || t % core_period_ps == core_high_ps
          || (t - FAB_PHASE_PS) % FAB_PERIOD_PS == 0
          || (t - FAB_PHASE_PS) % FAB_PERIOD_PS == FAB_PERIOD_PS / 2) begin
        t++;
      end
    end
    return t;
  endfunction

  // parameter link
  always @(posedge fab_clk) begin
    if (prm_valid === 1'b1 && prm_ready === 1'b1) begin
      prm_sent++;
    end
    prm_valid <= links_open && prm_sent < prm_count;
    prm_data <= prm_sent < prm_count ? prm_beats[prm_sent] : '0;
  end

  // frame link
  always @(posedge core_clk) begin
    if (frm_valid === 1'b1 && frm_ready === 1'b1) begin
      frm_sent++;
    end
    frm_valid <= links_open && frm_sent < 5 * F;
    frm_data <= frm_sent < 5 * F ? frm_beats[frm_sent] : '0;
    frm_last <= frm_sent == 5 * F - 1;
  end

  // request link
  always @(posedge core_clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      req_sent++;
    end
    req_valid <= links_open && req_sent < req_count;
    req_data <= req_sent < req_count ? req_beats[req_sent] : '0;
  end

  // score link
  always @(posedge core_clk) begin
    logic [63:0] expected;
    if (scr_valid === 1'b1 && scr_ready === 1'b1) begin
      if (!in_burst) begin
        if (bursts < BURST_DEPTH) begin
          burst_start[bursts] = core_cycles;
          burst_first[bursts] = words;
          burst_words[bursts] = 0;
        end
        bursts++;
      end
      if (bursts <= BURST_DEPTH) begin
        burst_words[bursts - 1]++;
      end
      if (words >= word_count) begin
        fail($sformatf("score word %0d seen (0x%016h), only %0d expected", words, scr_data, word_count));
      end else begin
        expected = expected_word(words);
        if (scr_data !== expected) begin
          mismatches++;
          if (mismatches <= 10) begin
            fail($sformatf("score word %0d (set %0d, request %0d): expected 0x%016h, seen 0x%016h", words,
                           1 + words / GROUPS / requests, words / GROUPS % requests, expected, scr_data));
          end
        end
      end
      words++;
      in_burst = 1'b1;
    end else begin
      in_burst = 1'b0;
    end
  end

  // control outputs are known once the resets have acted
  always @(posedge core_clk) begin
    if (!finishing && core_cycles > 2 && $isunknown({frm_ready, req_ready, scr_valid})) begin
      fail($sformatf("unknown control output: frm_ready %b, req_ready %b, scr_valid %b", frm_ready, req_ready,
                     scr_valid));
      finish_run();
    end
  end

  always @(posedge fab_clk) begin
    if (!finishing && fab_cycles > 2 && $isunknown(prm_ready)) begin
      fail("unknown control output: prm_ready x");
      finish_run();
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (!finishing && watchdog_cycles > 0 && core_cycles > watchdog_cycles) begin
      fail($sformatf("time-out after %0d core cycles: %0d of %0d score words, parameter beats %0d of %0d, frame beats %0d of %0d, requests %0d of %0d",
                     watchdog_cycles, words, word_count, prm_sent, prm_count, frm_sent, 5 * F, req_sent,
                     req_count));
      finish_run();
    end
  end

  // bursts and their spacing
  function automatic int burst_of_word(input int word);
    for (int b = 0; b < bursts && b < BURST_DEPTH; b++) begin
      if (word >= burst_first[b] && word < burst_first[b] + burst_words[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic report();
    int burst;
    int first;
    longint start;
    longint previous;
    longint spacing;
    longint steady_min;
    longint steady_max;
    int steady_count;
    string spacings;

    if (words < word_count) begin
      fail($sformatf("only %0d of %0d score words arrived", words, word_count));
    end
    if (prm_sent < prm_count || frm_sent < 5 * F || req_sent < req_count) begin
      fail($sformatf("links not drained: parameter beats %0d of %0d, frame beats %0d of %0d, requests %0d of %0d",
                     prm_sent, prm_count, frm_sent, 5 * F, req_sent, req_count));
    end
    if (mismatches > 10) begin
      fail($sformatf("%0d score words in all differ from the expected", mismatches));
    end
    if (bursts > BURST_DEPTH) begin
      fail($sformatf("%0d bursts, more than the testbench records", bursts));
    end

    previous = -1;
    steady_min = 0;
    steady_max = 0;
    steady_count = 0;
    spacings = "";
    for (int set = 1; set <= SCORED_SETS; set++) begin
      first = (set - 1) * requests * GROUPS;
      burst = burst_of_word(set * requests * GROUPS - 1);
      if (burst < 0) begin
        fail($sformatf("set %0d: no burst holds its last score word", set));
        previous = -1;
        if (set > 1) begin
          spacings = {spacings, " -"};
        end
        continue;
      end
      start = burst_start[burst];
      spacing = previous < 0 ? -1 : start - previous;
      if (spacing < 0) begin
        $display("set %2d: burst of %0d words from word %0d at core cycle %0d", set, burst_words[burst],
                 burst_first[burst], start);
      end else begin
        $display("set %2d: burst of %0d words from word %0d at core cycle %0d, %0d cycles after the last", set,
                 burst_words[burst], burst_first[burst], start, spacing);
      end
      if (set > 1) begin
        spacings = {spacings, spacing < 0 ? " -" : $sformatf(" %0d", spacing)};
      end
      if (set > SETTLING_SETS) begin
        if (burst_first[burst] != first || burst_words[burst] != requests * GROUPS) begin
          fail($sformatf("set %0d: burst of %0d words from word %0d, expected %0d words from word %0d", set,
                         burst_words[burst], burst_first[burst], requests * GROUPS, first));
        end
        if (spacing > longint'(expected_spacing)) begin
          fail($sformatf("spacing of set %0d: its burst started %0d core cycles after the last, above the stated %0d (%0d Gaussians of five cycles)",
                         set, spacing, expected_spacing, requests * GROUPS * MIXTURES));
        end
        if (spacing >= 0 && spacing < longint'(expected_spacing)) begin
          fail($sformatf("spacing of set %0d: its burst started %0d core cycles after the last, below the %0d that %0d Gaussians take",
                         set, spacing, expected_spacing, requests * GROUPS * MIXTURES));
        end
        if (spacing >= 0) begin
          if (steady_count == 0 || spacing < steady_min) begin
            steady_min = spacing;
          end
          if (steady_count == 0 || spacing > steady_max) begin
            steady_max = spacing;
          end
          steady_count++;
        end
      end
      previous = start;
    end

    $display("spacings from set 2:%s", spacings);
    if (steady_count > 0) begin
      $display("steady spacing %0d to %0d core cycles over %0d bursts, stated %0d; %0.4f frame-scores per cycle at the widest, F/5 = %0.4f",
               steady_min, steady_max, steady_count, expected_spacing,
               real'(F * requests * GROUPS) / real'(steady_max), real'(F) / 5.0);
    end
    if (steady_count != SCORED_SETS - SETTLING_SETS) begin
      fail($sformatf("%0d steady spacings measured, %0d expected", steady_count, SCORED_SETS - SETTLING_SETS));
    end
    $display("%0d score words in %0d bursts, %0d core cycles, period %0d ps, %0d Gaussians a set, %0d requests a set",
             words, bursts, core_cycles, core_period_ps, gaussians, requests);
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    report();
    if (errors == 0) begin
      $display("RATE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RATE FAIL");
      $error("rate testbench found %0d errors", errors);
    end
    $finish(0);
  endtask

  // main sequence
  initial begin
    longint release_ps;

    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("gaussians=%d", gaussians));
    void'($value$plusargs("requests=%d", requests));
    if (gaussians < 1 || gaussians > MAX_GAUSSIANS || requests < 1 || requests > MAX_REQUESTS) begin
      $display("+gaussians must be 1 to %0d and +requests 1 to %0d", MAX_GAUSSIANS, MAX_REQUESTS);
      $display("RATE FAIL");
      $error("bad plusargs");
      $finish(0);
    end
    core_period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
    core_high_ps = core_period_ps / 2;
    expected_spacing = 5 * MIXTURES * requests * GROUPS;
    watchdog_cycles = 2000 + 2 * longint'(SCORED_SETS) * longint'(expected_spacing);
    build_stream();
    $display("F %0d, core period %0d ps, %0d sets of %0d Gaussians, %0d requests a set for sets 1 to %0d",
             F, core_period_ps, LOADED_SETS, gaussians, requests, SCORED_SETS);

    // both resets from time zero
    release_ps = clear_of_edges(RESET_PS);
    #(real'(release_ps) / 1000.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    links_open = 1'b1;

    wait (words >= word_count && prm_sent >= prm_count);
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (!finishing) begin
      finish_run();
    end
  end

endmodule
