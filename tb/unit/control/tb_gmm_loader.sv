`timescale 1ps / 1ps

module tb_gmm_loader;

  localparam int CORE_HALF = 471;
  localparam int FAB_HALF = 625;
  localparam int RESET_LENGTH = 40000;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(FAB_HALF) fab_clk = !fab_clk;

  // reset structure as in the top
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst_fab_n;

  gmm_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .rst_sync_n(core_rst_sync_n));
  gmm_reset_sync u_fab_reset (.clk(fab_clk), .rst_n(fab_rst_n), .rst_sync_n(fab_rst_sync_n));
  gmm_sync u_core_reset_fab (.clk(fab_clk), .async_in(core_rst_n), .sync_out(core_rst_fab_n));

  logic                   prm_valid = 1'b0;
  logic                   prm_ready;
  logic [255:0]           prm_data = '0;
  logic                   write_valid;
  logic                   write_set;
  logic [7:0]             write_row;
  logic [255:0]           write_data;
  logic                   take = 1'b0;
  logic                   release_valid = 1'b0;
  logic                   release_set = 1'b0;
  logic                   score_set;
  logic                   score_ready;
  logic                   config_change;
  logic [1:0][5:0]        mixtures;
  logic [1:0][7:0]        slots;
  logic [1:0][7:0]        gaussian_margin;
  logic [1:0][7:0]        set_number;
  logic [1:0][4:0]        distance_shift;
  logic [1:0][3:0]        index_shift;
  logic [1:0][31:0][15:0] table_entries;

  gmm_loader dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_sync_n),
    .core_rst_fab_n(core_rst_fab_n),
    .scan_en(1'b0),
    .prm_valid(prm_valid),
    .prm_ready(prm_ready),
    .prm_data(prm_data),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_row(write_row),
    .write_data(write_data),
    .take(take),
    .release_valid(release_valid),
    .release_set(release_set),
    .score_set(score_set),
    .score_ready(score_ready),
    .config_change(config_change),
    .mixtures(mixtures),
    .slots(slots),
    .gaussian_margin(gaussian_margin),
    .set_number(set_number),
    .distance_shift(distance_shift),
    .index_shift(index_shift),
    .table_entries(table_entries)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // bank model: the data register follows the write command by one edge
  logic [255:0] banks [2][256];
  logic         write_pending = 1'b0;
  logic         write_pending_set;
  logic [7:0]   write_pending_row;
  int           rows_written = 0;

  always @(posedge core_clk) begin
    if (write_pending) begin
      banks[write_pending_set][write_pending_row] = write_data;
    end
    write_pending <= write_valid;
    write_pending_set <= write_set;
    write_pending_row <= write_row;
    if (write_valid) begin
      rows_written++;
    end
  end

  // fabric-side sender
  logic [255:0] stream [$];
  int           transferred = 0;
  int           valid_percent = 100;
  bit           flush = 0;
  logic [255:0] idle_data = '0;
  bit           poison_beats = 0;

  always @(posedge fab_clk) begin
    bit fire;
    fire = prm_valid && prm_ready;
    if (fire) begin
      void'(stream.pop_front());
      transferred++;
    end
    if (flush) begin
      stream.delete();
      prm_valid <= 1'b0;
      prm_data <= idle_data;
      flush = 0;
    end else if (prm_valid && !fire) begin
      prm_valid <= 1'b1;
    end else if (stream.size() != 0 && $urandom_range(99) < valid_percent) begin
      prm_valid <= 1'b1;
      prm_data <= stream[0];
    end else begin
      prm_valid <= 1'b0;
      prm_data <= idle_data;
    end
  end

  // a transfer while the logic behind the port is in reset is an error
  always @(posedge fab_clk) begin
    if (prm_valid && prm_ready && (!fab_rst_sync_n || !core_rst_fab_n)) begin
      fail("parameter beat accepted during a reset");
    end
  end

  // packets
  function automatic logic [255:0] header(input int kind, input int length, input logic [31:0] fields);
    logic [255:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat[3:0] = kind[3:0];
    beat[7:4] = 4'($urandom);
    beat[23:8] = length[15:0];
    beat[31:24] = 8'($urandom);
    beat[63:32] = fields;
    return beat;
  endfunction

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic send_layout(input int mixture_count, input int slot_count);
    logic [31:0] fields;
    fields = 32'($urandom);
    fields[5:0] = mixture_count[5:0];
    fields[15:8] = slot_count[7:0];
    stream.push_back(header(1, 0, fields));
  endtask

  task automatic send_scaling(input int distance, input int index);
    logic [31:0] fields;
    fields = 32'($urandom);
    fields[4:0] = distance[4:0];
    fields[11:8] = index[3:0];
    stream.push_back(header(2, 0, fields));
  endtask

  task automatic send_table(output logic [31:0][15:0] entries);
    logic [255:0] low;
    logic [255:0] high;
    low = random_beat();
    high = random_beat();
    entries = {high, low};
    stream.push_back(header(3, 2, 32'($urandom)));
    stream.push_back(low);
    stream.push_back(high);
  endtask

  // returns the data beats so that loaded sets can be compared
  task automatic send_set(input int number, input int gaussians, output logic [255:0] beats [$],
                          input int length = -1);
    logic [31:0] fields;
    int words;
    fields = 32'($urandom);
    fields[6:0] = gaussians[6:0];
    fields[15:8] = number[7:0];
    words = (length < 0) ? (5 * gaussians + 1) / 2 : length;
    beats.delete();
    stream.push_back(header(4, words, fields));
    for (int b = 0; b < words; b++) begin
      logic [255:0] beat;
      beat = random_beat();
      // payload that looks like headers must never be taken for one
      if (b % 3 == 0) begin
        beat[3:0] = 4'(1 + b % 4);
        beat[23:8] = 16'd0;
      end
      if (poison_beats) begin
        beat[63:0] = header(2, 0, 32'h0000_0f1f)[63:0];
      end
      beats.push_back(beat);
      stream.push_back(beat);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (stream.size() == 0 && !prm_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // expected contents
  typedef struct {
    bit                loaded;
    int                number;
    int                mixture_count;
    int                slot_count;
    int                gaussians;
    int                distance;
    int                index;
    logic [31:0][15:0] entries;
    logic [255:0]      beats [$];
  } working_set_t;

  working_set_t expected [2];

  task automatic check_set(input int s, input string label);
    if (dut.u_parser.loaded[s] !== expected[s].loaded) begin
      fail($sformatf("%s: working set %0d loaded %b, expected %b", label, s,
                     dut.u_parser.loaded[s], expected[s].loaded));
      return;
    end
    if (!expected[s].loaded) begin
      return;
    end
    if (set_number[s] !== 8'(expected[s].number)) begin
      fail($sformatf("%s: set %0d number %0d, expected %0d", label, s, set_number[s], expected[s].number));
    end
    if (mixtures[s] !== 6'(expected[s].mixture_count) || slots[s] !== 8'(expected[s].slot_count)) begin
      fail($sformatf("%s: set %0d layout %0d/%0d, expected %0d/%0d", label, s, mixtures[s], slots[s],
                     expected[s].mixture_count, expected[s].slot_count));
    end
    if (gaussian_margin[s] !== 8'(expected[s].gaussians - expected[s].mixture_count)) begin
      fail($sformatf("%s: set %0d margin %0d", label, s, gaussian_margin[s]));
    end
    if (distance_shift[s] !== 5'(expected[s].distance) || index_shift[s] !== 4'(expected[s].index)) begin
      fail($sformatf("%s: set %0d shifts %0d/%0d, expected %0d/%0d", label, s, distance_shift[s],
                     index_shift[s], expected[s].distance, expected[s].index));
    end
    if (table_entries[s] !== expected[s].entries) begin
      fail($sformatf("%s: set %0d correction table differs", label, s));
    end
    foreach (expected[s].beats[b]) begin
      if (banks[s][b] !== expected[s].beats[b]) begin
        fail($sformatf("%s: set %0d row %0d differs", label, s, b));
        break;
      end
    end
  endtask

  task automatic check_sets(input string label);
    check_set(0, label);
    check_set(1, label);
  endtask

  // the sequencer's part: take the current set and release it
  task automatic release_current();
    int s;
    @(posedge core_clk);
    s = score_set;
    if (!score_ready) begin
      fail("release of a working set that is not ready");
    end
    take <= 1'b1;
    @(posedge core_clk);
    take <= 1'b0;
    repeat (3) @(posedge core_clk);
    release_valid <= 1'b1;
    release_set <= 1'(s);
    @(posedge core_clk);
    release_valid <= 1'b0;
    expected[s].loaded = 0;
  endtask

  task automatic pulse_reset(input bit core, input bit fabric, input int offset);
    int edges;
    #(offset);
    if (core) core_rst_n = 1'b0;
    if (fabric) fab_rst_n = 1'b0;
    #1;
    if (fabric && prm_ready !== 1'b0) begin
      fail("prm_ready did not fall with fab_rst_n");
    end
    if (core && !fabric) begin
      edges = 0;
      while (prm_ready !== 1'b0) begin
        @(posedge fab_clk);
        #1;
        edges++;
        if (edges > 3) begin
          fail("prm_ready still high three fab_clk edges after core_rst_n fell");
          break;
        end
      end
    end
    #(RESET_LENGTH);
    // a core reset empties the FIFO on both sides before it ends
    if (core && (dut.u_fifo.write_binary !== 4'd0 || dut.u_fifo.read_binary !== 4'd0 || dut.fifo_valid !== 1'b0)) begin
      fail("FIFO not cleared by the end of the reset");
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  // the sender repeats a packet exactly
  task automatic resend(input int s);
    logic [31:0] fields;
    fields = 32'($urandom);
    fields[6:0] = 7'(expected[s].gaussians);
    fields[15:8] = 8'(expected[s].number);
    stream.push_back(header(4, expected[s].beats.size(), fields));
    foreach (expected[s].beats[b]) begin
      stream.push_back(expected[s].beats[b]);
    end
  endtask

  task automatic configure(input int index, input int mixture_count, input int slot_count,
                           input int distance, input int shift, output logic [31:0][15:0] entries);
    send_layout(mixture_count, slot_count);
    send_scaling(distance, shift);
    send_table(entries);
  endtask

  task automatic load(input int s, input int number, input int gaussians, input int mixture_count,
                      input int slot_count, input int distance, input int index,
                      input logic [31:0][15:0] entries);
    logic [255:0] beats [$];
    send_set(number, gaussians, beats);
    expected[s].loaded = 1;
    expected[s].number = number;
    expected[s].gaussians = gaussians;
    expected[s].mixture_count = mixture_count;
    expected[s].slot_count = slot_count;
    expected[s].distance = distance;
    expected[s].index = index;
    expected[s].entries = entries;
    expected[s].beats = beats;
  endtask

  logic [31:0][15:0] table_a;
  logic [31:0][15:0] table_b;
  logic [31:0][15:0] table_c;
  logic [255:0]      dropped [$];
  int                seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    expected[0].loaded = 0;
    expected[1].loaded = 0;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // a set before any configuration is skipped
    send_set(9, 4, dropped);
    wait_idle();
    check_sets("set before configuration");

    // incomplete configuration still skips
    send_layout(2, 10);
    send_scaling(3, 2);
    send_set(9, 4, dropped);
    wait_idle();
    check_sets("set with two of three configuration types");

    send_table(table_a);
    load(0, 5, 7, 2, 10, 3, 2, table_a);
    wait_idle();
    check_sets("first set");
    if (dut.u_parser.fill_set !== 1'b1) fail("fill pointer did not move");

    // repeated number, bad lengths and ranges, unknown types
    valid_percent = 60;
    send_set(5, 3, dropped);
    stream.push_back(header(7, 3, 32'h0));
    stream.push_back(header(1, 0, 32'h0000_0a02));
    stream.push_back(header(2, 0, 32'h0));
    stream.push_back(header(3, 2, 32'h0));
    stream.push_back(header(1, 1, 32'h0000_0b03));
    stream.push_back(random_beat());
    stream.push_back(header(1, 0, 32'h0000_0c00));
    stream.push_back(header(1, 0, 32'h0000_0c21));
    stream.push_back(header(2, 1, 32'h0000_0505));
    stream.push_back(random_beat());
    stream.push_back(header(3, 1, 32'h0));
    stream.push_back(random_beat());
    stream.push_back(header(0, 0, 32'h0));
    stream.push_back(header(15, 1, 32'h0));
    stream.push_back(random_beat());
    send_set(6, 0, dropped, 0);
    send_set(6, 103, dropped, 258);
    send_set(6, 4, dropped, 11);
    wait_idle();
    check_sets("skipped packets");
    if (dut.u_parser.fill_set !== 1'b1) fail("a skipped set moved the fill pointer");
    if (dut.u_parser.stream_mixtures !== 6'd2 || dut.u_parser.stream_distance_shift !== 5'd3) begin
      fail("an invalid packet changed the stream configuration");
    end

    // copies per set: a later scaling packet changes only the next set
    send_scaling(17, 9);
    load(1, 6, 102, 2, 10, 17, 9, table_a);
    wait_idle();
    check_sets("second set with new scaling");

    // both sets loaded: the next set waits at its header, and so does the
    // configuration behind it
    send_layout(32, 3);
    send_table(table_b);
    begin
      working_set_t earlier;
      working_set_t waiting;
      earlier = expected[0];
      load(0, 7, 96, 32, 3, 17, 9, table_b);
      waiting = expected[0];
      expected[0] = earlier;
      send_scaling(4, 4);
      repeat (200) @(posedge core_clk);
      if (prm_ready !== 1'b0) fail("prm_ready high while a set waits at its header");
      if (dut.u_parser.stream_distance_shift !== 5'd17) fail("a packet behind a waiting set was applied");
      check_sets("set waiting at its header");
      release_current();
      expected[0] = waiting;
    end
    wait_idle();
    check_sets("set loaded after release");
    if (dut.u_parser.stream_distance_shift !== 5'd4) fail("scaling behind the waiting set was lost");

    // fabric reset in the middle of a set: the set leaves its working set empty
    release_current();
    valid_percent = 100;
    load(1, 8, 20, 32, 3, 4, 4, table_b);
    wait (transferred > 0);
    begin
      int start;
      start = transferred;
      wait (transferred >= start + 20);
    end
    fork
      pulse_reset(0, 1, $urandom_range(1249));
    join_none
    wait (fab_rst_n === 1'b0);
    flush = 1;
    wait (flush == 0);
    expected[1].loaded = 0;
    wait (fab_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);
    check_sets("fabric reset during a set");
    if (dut.u_parser.fill_set !== 1'b1) fail("a cut set moved the fill pointer");
    // the sender repeats the cut set, then a set whose number equals the last loaded is skipped
    load(1, 8, 20, 32, 3, 4, 4, table_b);
    send_set(8, 5, dropped);
    wait_idle();
    check_sets("repeated set after fabric reset");

    // core reset in the middle of a set: configuration is lost, the framer
    // drops the rest of the cut packet, and sets are skipped until the
    // configuration is complete again
    release_current();
    release_current();
    send_set(30, 60, dropped);
    wait (stream.size() < 100);
    fork
      pulse_reset(1, 0, $urandom_range(1249));
    join_none
    wait (core_rst_n === 1'b0);
    expected[0].loaded = 0;
    expected[1].loaded = 0;
    wait (core_rst_n === 1'b1);
    send_set(31, 4, dropped);
    send_layout(3, 40);
    send_scaling(1, 1);
    send_set(32, 4, dropped);
    send_table(table_c);
    load(0, 33, 9, 3, 40, 1, 1, table_c);
    wait_idle();
    check_sets("core reset during a set");
    if (dut.u_parser.fill_set !== 1'b1) fail("fill pointer after core reset");

    // both resets in the middle of a table packet, with the port busy at the end
    valid_percent = 100;
    send_table(table_c);
    repeat (200) send_layout(3, 40);
    wait (stream.size() < 150);
    fork
      pulse_reset(1, 1, $urandom_range(1249));
    join_none
    wait (core_rst_n === 1'b0);
    flush = 1;
    wait (flush == 0);
    expected[0].loaded = 0;
    wait (core_rst_n === 1'b1);
    configure(0, 4, 50, 6, 7, table_a);
    load(0, 40, 8, 4, 50, 6, 7, table_a);
    wait_idle();
    check_sets("both resets");

    // first cycle after each reset: the sender holds valid and a header ready
    release_current();
    fork
      pulse_reset(0, 1, $urandom_range(1249));
    join_none
    wait (fab_rst_n === 1'b0);
    flush = 1;
    wait (flush == 0);
    #100;
    configure(0, 4, 50, 6, 7, table_a);
    load(1, 41, 8, 4, 50, 6, 7, table_a);
    wait_idle();
    check_sets("traffic waiting at the end of a fabric reset");

    // fabric resets swept across the clock crossing just after the last beat
    // of a set, with a valid-looking header on the idle bus: each time the
    // set is either loaded or lost and sent again, and nothing else changes
    idle_data = header(2, 0, 32'h0000_0f1f);
    poison_beats = 1;
    release_current();
    for (int step = 0; step < 10; step++) begin
      int last;
      load(step % 2, 50 + step, 8, 4, 50, 6, 7, table_a);
      last = transferred + 20;
      wait (transferred == last);
      #(300 + 700 * step);
      fab_rst_n = 1'b0;
      flush = 1;
      wait (flush == 0);
      #(RESET_LENGTH);
      fab_rst_n = 1'b1;
      repeat (10) @(posedge fab_clk);
      // the sender repeats the set, which is skipped if it had been loaded
      resend(step % 2);
      wait_idle();
      check_sets($sformatf("fabric reset %0d ps after the last beat", 300 + 700 * step));
      release_current();
    end
    if (dut.u_parser.stream_distance_shift !== 5'd6) fail("idle bus data reached the parser");

    if (errors == 0) begin
      $display("PASS tb_gmm_loader seed %0d", seed);
    end else begin
      $fatal(1, "FAIL tb_gmm_loader: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "FAIL tb_gmm_loader: timeout");
  end

endmodule
