`timescale 1ps / 1ps

module tb_gmm_slice_smoke;

  localparam int F = gmm_pkg::FRAMES_PER_FETCH;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(471) core_clk = !core_clk;
  always #(625) fab_clk = !fab_clk;

  logic         frm_valid = 1'b0;
  logic         frm_ready;
  logic [63:0]  frm_data = '0;
  logic         frm_last = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data = '0;
  logic         scr_valid;
  logic         scr_ready = 1'b1;
  logic [63:0]  scr_data;
  logic         prm_valid = 1'b0;
  logic         prm_ready;
  logic [255:0] prm_data = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic [7:0]   scan_out;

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
    .pt_in_valid(1'b0),
    .pt_in_data(256'd0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // reference model of the specification's scoring
  typedef logic [127:0] word_t;

  typedef struct {
    int                mixture_count;
    int                slot_count;
    int                gaussians;
    int                number;
    int                distance;
    int                index;
    logic [31:0][15:0] entries;
    word_t             words [$];
  } set_t;

  function automatic int saturate(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int gaussian_score(input set_t set, input int g, input logic [4:0][63:0] frame);
    longint distance;
    int constant;
    distance = 0;
    for (int c = 0; c < 5; c++) begin
      word_t w;
      w = set.words[5 * g + c];
      for (int j = 0; j < 8; j++) begin
        int x;
        int u;
        int p;
        int e;
        if (c == 4 && j == 7) continue;
        x = frame[c][8*j +: 8];
        u = w[16*j +: 8];
        p = w[16*j + 8 +: 8];
        e = (x > u) ? x - u : u - x;
        distance += longint'(e * e) * p;
      end
    end
    constant = $signed(set.words[5 * g + 4][127:112]);
    return saturate(longint'(constant) - (distance >>> set.distance));
  endfunction

  function automatic int merge(input set_t set, input int a, input int b);
    int h;
    int v;
    int w;
    int c;
    h = (a > b) ? a : b;
    v = (a > b) ? a - b : b - a;
    w = v >> set.index;
    if (w >= 1024) begin
      c = 0;
    end else begin
      int i;
      int r;
      int t0;
      int t1;
      i = w >> 5;
      r = w & 31;
      t0 = set.entries[i];
      t1 = (i < 31) ? int'(set.entries[i + 1]) : 0;
      c = t0 + int'($floor(real'((t1 - t0) * r) / 32.0));
    end
    return (h + c > 32767) ? 32767 : h + c;
  endfunction

  function automatic int state_score(input set_t set, input int s, input logic [4:0][63:0] frame);
    int a;
    a = gaussian_score(set, s * set.mixture_count, frame);
    for (int m = 1; m < set.mixture_count; m++) begin
      a = merge(set, a, gaussian_score(set, s * set.mixture_count + m, frame));
    end
    return a;
  endfunction

  // parameter stream
  logic [255:0] stream [$];

  always @(posedge fab_clk) begin
    bit fire;
    fire = prm_valid && prm_ready;
    if (fire) void'(stream.pop_front());
    if (prm_valid && !fire) begin
      prm_valid <= 1'b1;
    end else if (stream.size() != 0) begin
      prm_valid <= 1'b1;
      prm_data <= stream[0];
    end else begin
      prm_valid <= 1'b0;
    end
  end

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic send_configuration(inout set_t set);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd1;
    beat[37:32] = 6'(set.mixture_count);
    beat[47:40] = 8'(set.slot_count);
    stream.push_back(beat);
    beat = '0;
    beat[3:0] = 4'd2;
    beat[36:32] = 5'(set.distance);
    beat[43:40] = 4'(set.index);
    stream.push_back(beat);
    beat = '0;
    beat[3:0] = 4'd3;
    beat[23:8] = 16'd2;
    stream.push_back(beat);
    for (int i = 0; i < 32; i++) begin
      // a falling table, as a log-add correction is
      set.entries[i] = 16'(600 - 18 * i + $urandom_range(8));
    end
    stream.push_back(set.entries[15:0]);
    stream.push_back(set.entries[31:16]);
  endtask

  task automatic send_set(inout set_t set);
    logic [255:0] beat;
    int beats;
    set.words.delete();
    for (int w = 0; w < 5 * set.gaussians; w++) begin
      word_t word;
      word = {$urandom, $urandom, $urandom, $urandom};
      // small precisions keep most scores off the saturation limits
      for (int j = 0; j < 8; j++) word[16*j + 8 +: 8] = 8'($urandom_range(3));
      if (w % 5 == 4) word[127:112] = 16'($urandom_range(20000) - 10000);
      set.words.push_back(word);
    end
    beats = (5 * set.gaussians + 1) / 2;
    beat = '0;
    beat[3:0] = 4'd4;
    beat[23:8] = 16'(beats);
    beat[38:32] = 7'(set.gaussians);
    beat[47:40] = 8'(set.number);
    stream.push_back(beat);
    for (int b = 0; b < beats; b++) begin
      beat[127:0] = set.words[2 * b];
      beat[255:128] = (2 * b + 1 < 5 * set.gaussians) ? set.words[2 * b + 1] : random_beat();
      stream.push_back(beat);
    end
  endtask

  // frame link
  typedef logic [4:0][63:0] frame_t;

  logic [63:0] frame_beats [$];
  logic        frame_lasts [$];

  bit core_flush = 0;

  always @(posedge core_clk) begin
    bit fire;
    if (core_flush) begin
      frame_beats.delete();
      frame_lasts.delete();
      requests.delete();
      frm_valid <= 1'b0;
      req_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!dut.core_rst_sync_n && ((frm_valid && frm_ready) || (req_valid && req_ready) || (scr_valid && scr_ready))) begin
      fail("core port transfer during a core reset");
    end
  end

  always @(posedge core_clk) begin
    bit fire;
    fire = frm_valid && frm_ready;
    if (fire) begin
      void'(frame_beats.pop_front());
      void'(frame_lasts.pop_front());
    end
    if (frm_valid && !fire) begin
      frm_valid <= 1'b1;
    end else if (frame_beats.size() != 0) begin
      frm_valid <= 1'b1;
      frm_data <= frame_beats[0];
      frm_last <= frame_lasts[0];
    end else begin
      frm_valid <= 1'b0;
    end
  end

  task automatic send_frames(input int groups, output frame_t frames [$]);
    frames.delete();
    for (int g = 0; g < groups; g++) begin
      frame_t group [F];
      for (int f = 0; f < F; f++) begin
        for (int c = 0; c < 5; c++) group[f][c] = {$urandom, $urandom};
        frames.push_back(group[f]);
      end
      for (int c = 0; c < 5; c++) begin
        for (int f = 0; f < F; f++) begin
          frame_beats.push_back(group[f][c]);
          frame_lasts.push_back(g == groups - 1 && c == 4 && f == F - 1);
        end
      end
    end
  endtask

  // a set that ends inside a group: the partial group is dropped
  task automatic send_partial(input int full_groups, input int extra_beats, output frame_t frames [$]);
    frame_t kept [$];
    send_frames(full_groups + 1, frames);
    repeat ((5 * F) - extra_beats) begin
      void'(frame_beats.pop_back());
      void'(frame_lasts.pop_back());
    end
    frame_lasts[frame_lasts.size() - 1] = 1'b1;
    repeat (F) void'(frames.pop_back());
  endtask

  // requests and expected score words
  logic [63:0] requests [$];
  logic [63:0] expected [$];
  int          received = 0;

  always @(posedge core_clk) begin
    bit fire;
    fire = req_valid && req_ready;
    if (fire) void'(requests.pop_front());
    if (req_valid && !fire) begin
      req_valid <= 1'b1;
    end else if (requests.size() != 0) begin
      req_valid <= 1'b1;
      req_data <= requests[0];
    end else begin
      req_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (scr_valid && scr_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected score word %h", scr_data));
      end else begin
        if (received < 3 || received == 300) $display("score word %0d: %h", received, scr_data);
        if (scr_data !== expected[0]) begin
          fail($sformatf("score word %0d is %h, expected %h", received, scr_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      received++;
    end
  end

  task automatic request(input set_t set, input frame_t frames [$], input int slot, input int number,
                         input bit release_set, input bit release_frames);
    logic [63:0] beat;
    bit scored;
    beat = '0;
    beat[7:0] = 8'(slot);
    beat[15:8] = 8'(number);
    beat[61] = release_set;
    beat[62] = release_frames;
    requests.push_back(beat);
    scored = (number == set.number) && (slot < set.slot_count)
          && ((slot + 1) * set.mixture_count <= set.gaussians);
    for (int g = 0; g < frames.size() / F; g++) begin
      logic [63:0] word;
      word = '0;
      for (int f = 0; f < F; f++) begin
        word[16*f +: 16] = scored ? 16'(state_score(set, slot, frames[g * F + f])) : 16'h8000;
      end
      expected.push_back(word);
    end
  endtask

  // issue rate while work waits
  int first_issue = -1;
  int last_issue = 0;
  int issues = 0;
  int cycle = 0;
  bit measuring = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (measuring && dut.issue_valid) begin
      if (first_issue < 0) first_issue = cycle;
      last_issue = cycle;
      issues++;
    end
  end

  // latency of the first request, from an idle block
  int request_cycle = -1;
  int issue_cycle = -1;
  int lane_cycle = -1;
  int merged_cycle = -1;
  int score_cycle = -1;

  always @(posedge core_clk) begin
    if (request_cycle < 0 && req_valid && req_ready) request_cycle = cycle;
    if (issue_cycle < 0 && dut.issue_valid) issue_cycle = cycle;
    if (lane_cycle < 0 && dut.lane_valid && dut.lane_chunk == 3'd4 && dut.lane_last) lane_cycle = cycle;
    if (merged_cycle < 0 && dut.merged_valid[0]) merged_cycle = cycle;
    if (score_cycle < 0 && scr_valid) score_cycle = cycle;
  end

  set_t   first_set;
  set_t   second_set;
  frame_t frames_a [$];
  frame_t frames_b [$];
  frame_t frames_c [$];
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(40000);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // functional: two mixtures, scored and killed states, two groups
    first_set.mixture_count = 2;
    first_set.slot_count = 4;
    first_set.gaussians = 9;
    first_set.number = 11;
    first_set.distance = 12;
    first_set.index = 1;
    send_configuration(first_set);
    send_set(first_set);
    send_frames(2, frames_a);
    for (int s = 0; s < 4; s++) request(first_set, frames_a, s, 11, 0, 0);
    request(first_set, frames_a, 4, 11, 0, 0);
    request(first_set, frames_a, 1, 12, 0, 0);
    request(first_set, frames_a, 2, 11, 1, 1);

    // sustained: one mixture, 102 states, six groups, the next frame set
    // arriving while the first one is scored
    second_set.mixture_count = 1;
    second_set.slot_count = 102;
    second_set.gaussians = 102;
    second_set.number = 12;
    second_set.distance = 10;
    second_set.index = 0;
    send_configuration(second_set);
    send_set(second_set);
    wait (expected.size() == 0);
    repeat (20) @(posedge core_clk);
    if (received != 14) fail($sformatf("%0d score words from the first set, expected 14", received));


    send_frames(6, frames_b);
    wait (dut.frames_ready);
    repeat (300) @(posedge core_clk);
    measuring = 1;
    for (int s = 0; s < 102; s++) request(second_set, frames_b, s, 12, 0, s == 101);
    repeat (100) @(posedge core_clk);
    send_frames(6, frames_c);
    wait (expected.size() == 0);
    measuring = 0;
    begin
      real rate;
      rate = real'(102 * 6 * F) / real'(last_issue - first_issue + 1);
      $display("issues %0d over %0d cycles: %0.4f frame-scores per cycle against %0.4f",
               issues, last_issue - first_issue + 1, rate, real'(F) / 5.0);
      if (rate < 0.95 * real'(F) / 5.0) fail("sustained rate below 95% of F/5");
    end

    // frame set rules and a request that only releases
    begin
      frame_t frames_d [$];
      frame_t frames_e [$];
      frame_t frames_f [$];
      logic [63:0] beat;
      request(second_set, frames_c, 5, 12, 0, 1);
      send_partial(2, 7, frames_d);
      send_partial(0, 3, frames_e);
      send_frames(1, frames_f);
      request(second_set, frames_d, 7, 12, 0, 0);
      beat = '0;
      beat[63] = 1'b1;
      beat[62] = 1'b1;
      requests.push_back(beat);
      request(second_set, frames_f, 8, 12, 0, 0);
      wait (expected.size() == 0);
      repeat (50) @(posedge core_clk);
      request_cycle = -1;
      issue_cycle = -1;
      lane_cycle = -1;
      merged_cycle = -1;
      score_cycle = -1;
      request(second_set, frames_f, 9, 12, 1, 1);
      wait (expected.size() == 0);
      $display("latency in core cycles from an idle block: request to first issue %0d, issue of the last chunk to the lane inputs %0d, lane inputs to merged score %0d, merged score to scr_valid %0d",
               issue_cycle - request_cycle, lane_cycle - issue_cycle - 4, merged_cycle - lane_cycle,
               score_cycle - merged_cycle);
      wait (expected.size() == 0);
      repeat (50) @(posedge core_clk);
      if (received != 626 + 6 + 2 + 2) fail($sformatf("%0d score words in all", received));
    end

    // core reset while scoring: the block starts empty and works again
    for (int round = 0; round < 2; round++) begin
      frame_t frames_g [$];
      set_t third_set;
      third_set = first_set;
      third_set.number = 20 + round;
      send_configuration(third_set);
      send_set(third_set);
      send_frames(3, frames_g);
      for (int s = 0; s < 4; s++) request(third_set, frames_g, s, third_set.number, 0, s == 3);
      wait (received > 636 + 2 * round);
      #($urandom_range(942));
      core_rst_n = 1'b0;
      #1;
      if (frm_ready !== 1'b0 || req_ready !== 1'b0 || scr_valid !== 1'b0) begin
        fail("core port still ready after core_rst_n fell");
      end
      core_flush = 1;
      @(posedge core_clk);
      core_flush = 0;
      expected.delete();
      #(40000);
      core_rst_n = 1'b1;
      repeat (20) @(posedge core_clk);
      if (frm_ready !== 1'b1 || req_ready !== 1'b1 || scr_valid !== 1'b0) begin
        fail("core ports after core reset");
      end
      received = 636 + 2 * round + 2;
    end
    begin
      frame_t frames_h [$];
      set_t fourth_set;
      fourth_set = first_set;
      fourth_set.number = 30;
      send_configuration(fourth_set);
      send_set(fourth_set);
      send_frames(2, frames_h);
      for (int s = 0; s < 4; s++) request(fourth_set, frames_h, s, 30, s == 3, s == 3);
      wait (expected.size() == 0);
      repeat (50) @(posedge core_clk);
    end

    if (errors == 0) begin
      $display("PASS tb_gmm_slice_smoke seed %0d, %0d score words", seed, received);
    end else begin
      $fatal(1, "FAIL tb_gmm_slice_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "FAIL tb_gmm_slice_smoke: timeout, %0d words outstanding", expected.size());
  end

endmodule
