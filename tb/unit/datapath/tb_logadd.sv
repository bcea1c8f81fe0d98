module tb_logadd;
  import datapath_model::*;

  localparam int LATENCY = 5;
  localparam int STATES = 4000;

  typedef struct {
    int issue_cycle;
    int score;
  } expected_t;

  logic                   clk;
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_first;
  logic                   in_last;
  logic                   in_set;
  logic                   in_kill;
  logic [15:0]            in_score;
  logic [1:0][3:0]        index_shift;
  logic [1:0][31:0][15:0] table_entries;
  logic                   out_valid;
  logic [15:0]            out_score;

  expected_t expected [$];
  int        cycle;
  logic      reset_seen;
  logic      release_pending;
  logic      armed;
  int        errors;
  int        checked;
  int        components;
  int        single;
  int        full;
  int        back_to_back;
  int        killed;
  int        limited;
  int        interpolated;
  int        exact;
  int        far;
  int        resets;
  int        last_entry;

  gmm_logadd u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_set(in_set),
    .in_kill(in_kill),
    .in_score(in_score),
    .index_shift(index_shift),
    .table_entries(table_entries),
    .out_valid(out_valid),
    .out_score(out_score)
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
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    in_set = 1'($urandom);
    in_kill = 1'($urandom);
    in_score = 16'($urandom);
  endtask

  task automatic idle(input int length);
    repeat (length) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    release_pending = 1'b0;
    resets++;
    drive_idle();
    @(posedge clk);
    expected.delete();
    idle(length);
    release_pending = 1'b1;
  endtask

  function automatic int random_score(input int mode, input int previous);
    case (mode)
      0: return $urandom_range(0, 65535) - 32768;
      1: return (previous + $urandom_range(0, 4000) - 2000 > 32767) ? 32767 :
                (previous + $urandom_range(0, 4000) - 2000 < -32768) ? -32768 : previous + $urandom_range(0, 4000) - 2000;
      2: return ($urandom_range(0, 1) == 1) ? 32767 : -32768;
      3: return previous;
      4: return $urandom_range(0, 200) + 32567;
      default: return $urandom_range(0, 12768) - 32768;
    endcase
  endfunction

  function automatic logic [31:0][15:0] random_table(input int kind);
    logic [31:0][15:0] entries;
    for (int i = 0; i < 32; i++) begin
      case (kind)
        0: entries[i] = 16'($urandom);
        1: entries[i] = 16'(((31 - i) * 23) + $urandom_range(0, 20));
        2: entries[i] = (i % 2 == 0) ? 16'hffff : 16'h0000;
        3: entries[i] = 16'hffff;
        5: entries[i] = 16'($urandom_range(0, 32767));
        default: entries[i] = 16'($urandom_range(0, 2047));
      endcase
    end
    return entries;
  endfunction

  // one state of m components; spacing is five cycles plus a random gap
  task automatic send_state(input int m, input int gap_percent, input int cut);
    int   a;
    int   b;
    int   mode;
    logic set;
    logic kill_state;
    logic kill;
    logic killed_any;
    expected_t item;
    set = 1'($urandom);
    kill_state = ($urandom_range(0, 15) == 0);
    killed_any = 1'b0;
    mode = $urandom_range(0, 7);
    a = 0;
    b = random_score(0, 0);
    for (int k = 0; k < m; k++) begin
      b = random_score(mode, b);
      if ($urandom_range(0, 9) == 0) begin
        mode = $urandom_range(0, 7);
      end
      kill = kill_state & ($urandom_range(0, 1) == 1 || k == m - 1);
      killed_any |= kill;
      if (k == 0) begin
        a = b;
      end else begin
        int v;
        v = (a > b) ? a - b : b - a;
        if ((v >> index_shift[set]) >= 1024) begin
          far++;
        end else if ((v >> index_shift[set]) >= 992) begin
          last_entry++;
        end
        a = logadd_merge(a, b, int'(index_shift[set]), table_entries[set]);
        if (a == 32767) begin
          limited++;
        end else if ((v >> index_shift[set]) < 1024) begin
          interpolated++;
        end
      end
      if (k == cut) begin
        apply_reset($urandom_range(1, 3));
        return;
      end
      @(negedge clk);
      release_reset();
      in_valid = 1'b1;
      in_first = (k == 0);
      in_last = (k == m - 1);
      in_set = set;
      in_kill = kill;
      in_score = 16'(b);
      components++;
      if (k == m - 1) begin
        item.issue_cycle = cycle;
        item.score = killed_any ? -32768 : a;
        expected.push_back(item);
      end
      idle(4);
      while ($urandom_range(0, 99) < gap_percent) begin
        idle(1);
      end
    end
    if (m == 1) begin
      single++;
    end
    if (m == 32) begin
      full++;
    end
    if (killed_any) begin
      killed++;
    end
  endtask

  // two components from the bottom of the range, so every correction reaches the result unlimited
  task automatic send_pair(input int distance, input logic swap);
    int        first_score;
    int        second_score;
    logic      set;
    expected_t item;
    set = 1'($urandom);
    first_score = swap ? -32768 + distance : -32768;
    second_score = swap ? -32768 : -32768 + distance;
    item.score = logadd_merge(first_score, second_score, int'(index_shift[set]), table_entries[set]);
    if (item.score < 32767 && ((distance >> index_shift[set]) < 1024)) begin
      interpolated++;
      exact++;
    end
    for (int k = 0; k < 2; k++) begin
      @(negedge clk);
      release_reset();
      in_valid = 1'b1;
      in_first = (k == 0);
      in_last = (k == 1);
      in_set = set;
      in_kill = 1'b0;
      in_score = 16'((k == 0) ? first_score : second_score);
      components++;
      if (k == 1) begin
        item.issue_cycle = cycle;
        expected.push_back(item);
      end
      idle(4);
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
        if (int'($signed(out_score)) !== item.score) begin
          $error("score %0d, expected %0d (cycle %0d)", $signed(out_score), item.score, cycle);
          errors++;
        end
      end
    end
    if (reset_seen && out_valid) begin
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
    components = 0;
    single = 0;
    full = 0;
    killed = 0;
    limited = 0;
    interpolated = 0;
    exact = 0;
    far = 0;
    resets = 0;
    last_entry = 0;
    rst_n = 1'b0;
    index_shift = '0;
    table_entries = '0;
    drive_idle();
    idle(4);
    rst_n = 1'b1;

    // phases of tables and shifts, each drained before they change
    for (int phase = 0; phase < 16; phase++) begin
      for (int s = 0; s < 2; s++) begin
        table_entries[s] = random_table((phase < 4) ? phase : $urandom_range(0, 6));
        index_shift[s] = (phase == 0) ? 4'd0 : (phase == 1) ? 4'd15 : 4'($urandom);
      end
      for (int n = 0; n < STATES / 16; n++) begin
        int m;
        int gap;
        case ($urandom_range(0, 3))
          0: m = 1;
          1: m = 32;
          default: m = $urandom_range(1, 32);
        endcase
        gap = (phase % 2 == 0) ? 0 : 30;
        if (gap == 0) begin
          back_to_back++;
        end
        send_state(m, gap, ($urandom_range(0, 99) == 0) ? $urandom_range(0, m - 1) : m);
      end
      idle(LATENCY + 2);
    end

    // corrections below the limit, over small index shifts
    for (int phase = 0; phase < 4; phase++) begin
      for (int s = 0; s < 2; s++) begin
        table_entries[s] = random_table(5);
        index_shift[s] = 4'($urandom_range(0, 5));
      end
      for (int n = 0; n < 1000; n++) begin
        send_pair($urandom_range(0, 65535 >> $urandom_range(0, 10)), 1'($urandom));
      end
      idle(LATENCY + 2);
    end

    // reset in mid-traffic, then a state right after it
    send_state(3, 0, 5);
    apply_reset(2);
    send_state(2, 0, 5);
    idle(LATENCY + 2);

    if (expected.size() != 0) begin
      $error("%0d states without a result", expected.size());
      errors++;
    end
    if (single == 0 || full == 0 || killed == 0 || limited == 0 || interpolated == 0 || exact < 2000 || far == 0 || last_entry == 0 || resets < 3) begin
      $error("a case was not reached");
      errors++;
    end
    $display("logadd: %0d states checked, %0d components, %0d with M=1, %0d with M=32, %0d killed, %0d limited to 32767, %0d interpolated below it (%0d from the bottom of the range), %0d beyond the table, %0d in its last interval, %0d resets, %0d errors",
             checked, components, single, full, killed, limited, interpolated, exact, far, last_entry, resets, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
