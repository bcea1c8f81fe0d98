module tb_lane_array;
  import datapath_model::*;

  localparam int LATENCY = 10;
  localparam int GAUSSIANS = 3000;

  typedef struct {
    int       issue_cycle;
    logic     first;
    logic     last;
    logic     set;
    logic     kill;
    int       score [4];
  } expected_t;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [2:0]       in_chunk;
  logic             in_first;
  logic             in_last;
  logic             in_set;
  logic             in_kill;
  logic [127:0]     in_param;
  logic [255:0]     in_frame;
  logic [1:0][4:0]  distance_shift;
  logic             out_valid;
  logic             out_first;
  logic             out_last;
  logic             out_set;
  logic             out_kill;
  logic [3:0][15:0] out_score;
  logic             out3_valid;
  logic             out3_first;
  logic             out3_last;
  logic             out3_set;
  logic             out3_kill;
  logic [2:0][15:0] out3_score;

  expected_t expected [$];
  int        cycle;
  logic      reset_seen;
  logic      release_pending;
  logic      armed;
  int        errors;
  int        checked;
  int        saturated;
  int        unsaturated;
  int        resets;
  int        constant_only;
  int        killed;
  int        mode_count [7];

  gmm_lane_array #(.F(4)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_chunk(in_chunk),
    .in_first(in_first),
    .in_last(in_last),
    .in_set(in_set),
    .in_kill(in_kill),
    .in_param(in_param),
    .in_frame(in_frame),
    .distance_shift(distance_shift),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_last(out_last),
    .out_set(out_set),
    .out_kill(out_kill),
    .out_score(out_score)
  );

  gmm_lane_array #(.F(3)) u_dut3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_chunk(in_chunk),
    .in_first(in_first),
    .in_last(in_last),
    .in_set(in_set),
    .in_kill(in_kill),
    .in_param(in_param),
    .in_frame(in_frame[191:0]),
    .distance_shift(distance_shift),
    .out_valid(out3_valid),
    .out_first(out3_first),
    .out_last(out3_last),
    .out_set(out3_set),
    .out_kill(out3_kill),
    .out_score(out3_score)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_seen <= !rst_n;
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  function automatic logic [7:0] random_byte(input int mode, input int kind);
    case (mode)
      1: return (kind == 2) ? 8'd0 : 8'($urandom);
      2: return (kind == 0) ? 8'd255 : (kind == 1) ? 8'd0 : 8'd255;
      3: return 8'($urandom_range(0, 3));
      4: return (kind == 2) ? 8'($urandom) : 8'd77;
      default: return 8'($urandom);
    endcase
  endfunction

  // a pending release goes with the next driven cycle, so that cycle is the first one out of reset
  task automatic release_reset();
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
  endtask

  task automatic drive_idle();
    release_reset();
    in_valid = 1'b0;
    in_chunk = 3'($urandom);
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    in_set = 1'($urandom);
    in_kill = 1'($urandom);
    in_param = {$urandom, $urandom, $urandom, $urandom};
    in_frame = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    release_pending = 1'b0;
    resets++;
    drive_idle();
    @(posedge clk);
    expected.delete();
    repeat (length) begin
      @(negedge clk);
      drive_idle();
    end
    release_pending = 1'b1;
  endtask

  // one gaussian, chunks 0 to 4 with random idle cycles; a reset may cut it
  task automatic send_gaussian(input int mode, input int gap_percent, input logic set, input logic fixed_set,
                               input int cut_chunk);
    logic [4:0][127:0] param;
    logic [4:0][63:0]  frame [4];
    logic [3:0][63:0]  frame_word [5];
    expected_t         item;
    logic              first;
    logic              last;
    logic              kill;
    for (int c = 0; c < 5; c++) begin
      for (int j = 0; j < 8; j++) begin
        param[c][16*j +: 8] = random_byte(mode, 1);
        param[c][16*j+8 +: 8] = random_byte(mode, 2);
        for (int f = 0; f < 4; f++) begin
          frame[f][c][8*j +: 8] = (mode == 3) ? 8'(int'(param[c][16*j +: 8]) + $urandom_range(0, 3))
                                              : (mode == 4) ? param[c][16*j +: 8] : random_byte(mode, 0);
        end
      end
    end
    if (mode == 2 && $urandom_range(0, 1) == 1) begin
      for (int c = 0; c < 5; c++) begin
        for (int j = 0; j < 8; j++) begin
          param[c][16*j +: 8] = 8'd255;
          for (int f = 0; f < 4; f++) begin
            frame[f][c][8*j +: 8] = 8'd0;
          end
        end
      end
    end
    // sparse: a few dimensions only, so that the low distance bits reach the score
    if (mode == 6) begin
      for (int c = 0; c < 5; c++) begin
        for (int j = 0; j < 8; j++) begin
          if ($urandom_range(0, 19) != 0) begin
            param[c][16*j+8 +: 8] = 8'd0;
          end
        end
      end
    end
    case ($urandom_range(0, 5))
      0: param[4][127:112] = 16'h8000;
      1: param[4][127:112] = 16'h7fff;
      2: param[4][127:112] = 16'(-32768 + $urandom_range(0, 300));
      default: ;
    endcase
    first = 1'($urandom);
    last = 1'($urandom);
    kill = ($urandom_range(0, 9) == 0);
    item.first = first;
    item.last = last;
    item.set = fixed_set ? set : 1'($urandom);
    item.kill = kill;
    for (int f = 0; f < 4; f++) begin
      item.score[f] = gaussian_score(param, frame[f], int'(distance_shift[item.set]));
    end
    for (int c = 0; c < 5; c++) begin
      for (int f = 0; f < 4; f++) begin
        frame_word[c][f] = frame[f][c];
      end
    end
    for (int c = 0; c < 5; c++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        drive_idle();
      end
      if (c == cut_chunk) begin
        apply_reset($urandom_range(1, 4));
        return;
      end
      @(negedge clk);
      release_reset();
      in_valid = 1'b1;
      in_chunk = 3'(c);
      in_first = item.first;
      in_last = item.last;
      in_set = item.set;
      in_kill = item.kill;
      in_param = param[c];
      in_frame = frame_word[c];
      if (c == 4) begin
        item.issue_cycle = cycle;
        expected.push_back(item);
        mode_count[mode]++;
      end
    end
  endtask

  // output check, from the first reset on
  always @(negedge clk) if (armed) begin
    if (!reset_seen && out_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected out_valid at cycle %0d", cycle);
        errors++;
      end else begin
        expected_t item;
        item = expected.pop_front();
        checked++;
        if (cycle - item.issue_cycle != LATENCY) begin
          $error("latency %0d, expected %0d", cycle - item.issue_cycle, LATENCY);
          errors++;
        end
        if (out_first !== item.first || out_last !== item.last || out_set !== item.set || out_kill !== item.kill) begin
          $error("tags %b%b%b%b, expected %b%b%b%b", out_first, out_last, out_set, out_kill,
                 item.first, item.last, item.set, item.kill);
          errors++;
        end
        if (item.kill) begin
          killed++;
        end
        for (int f = 0; f < 4; f++) begin
          if (int'($signed(out_score[f])) !== item.score[f]) begin
            $error("frame %0d score %0d, expected %0d (cycle %0d)", f, $signed(out_score[f]), item.score[f], cycle);
            errors++;
          end
          if (item.score[f] == -32768) begin
            saturated++;
          end else begin
            unsaturated++;
          end
        end
        for (int f = 0; f < 3; f++) begin
          if (int'($signed(out3_score[f])) !== item.score[f]) begin
            $error("three-frame array, frame %0d score %0d, expected %0d", f, $signed(out3_score[f]), item.score[f]);
            errors++;
          end
        end
      end
    end
    if (out3_valid !== out_valid || (out_valid && {out3_first, out3_last, out3_set, out3_kill} !== {out_first, out_last, out_set, out_kill})) begin
      $error("three-frame array control differs at cycle %0d", cycle);
      errors++;
    end
    if (reset_seen && (out_valid || out3_valid)) begin
      $error("out_valid during reset");
      errors++;
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    armed = 1'b0;
    release_pending = 1'b0;
    checked = 0;
    saturated = 0;
    unsaturated = 0;
    resets = 0;
    killed = 0;
    rst_n = 1'b0;
    distance_shift = '0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // phases of shift settings, each drained before the shifts change
    for (int phase = 0; phase < 12; phase++) begin
      distance_shift[0] = (phase == 0) ? 5'd0 : (phase == 1) ? 5'd31 : 5'($urandom_range(0, (phase < 6) ? 10 : 31));
      distance_shift[1] = (phase == 0) ? 5'd31 : (phase == 1) ? 5'd0 : 5'($urandom_range(0, (phase < 6) ? 10 : 31));
      for (int g = 0; g < GAUSSIANS / 12; g++) begin
        int mode;
        int gap;
        mode = $urandom_range(0, 6);
        gap = (phase % 3 == 0) ? 0 : (phase % 3 == 1) ? 20 : 60;
        send_gaussian(mode, gap, 1'b0, 1'b0, ($urandom_range(0, 199) == 0) ? $urandom_range(0, 4) : 5);
      end
      repeat (LATENCY + 2) begin
        @(negedge clk);
        drive_idle();
      end
    end

    // the other set's shift may change while this set is scored
    for (int g = 0; g < 200; g++) begin
      send_gaussian($urandom_range(0, 6), 10, 1'b0, 1'b1, 5);
      distance_shift[1] = 5'($urandom);
    end
    repeat (LATENCY + 2) begin
      @(negedge clk);
      drive_idle();
    end

    // reset in mid-traffic, then a gaussian right after it
    send_gaussian(0, 0, 1'b0, 1'b0, 5);
    send_gaussian(0, 0, 1'b0, 1'b0, 5);
    apply_reset(2);
    send_gaussian(0, 0, 1'b0, 1'b0, 5);
    repeat (LATENCY + 2) begin
      @(negedge clk);
      drive_idle();
    end

    if (expected.size() != 0) begin
      $error("%0d gaussians without a result", expected.size());
      errors++;
    end
    if (mode_count[1] == 0 || mode_count[2] == 0 || mode_count[6] == 0 || saturated == 0 || unsaturated == 0 || killed == 0 || resets < 3) begin
      $error("a case was not reached");
      errors++;
    end
    $display("lane array: %0d gaussians checked, %0d saturated and %0d other frame scores, %0d killed, %0d resets, modes %0d %0d %0d %0d %0d %0d %0d, %0d errors",
             checked, saturated, unsaturated, killed, resets, mode_count[0], mode_count[1], mode_count[2], mode_count[3], mode_count[4],
             mode_count[5], mode_count[6], errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
