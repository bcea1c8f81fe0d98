`timescale 1ps / 1ps

module tb_gmm_score_buffer;

  localparam int HALF = 471;

  logic clk = 1'b0;
  logic rst_n_port = 1'b0;
  logic rst_n;

  always #(HALF) clk = !clk;

  gmm_reset_sync u_reset (.clk(clk), .rst_n(rst_n_port), .rst_sync_n(rst_n));

  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        reserve;
  logic        reserve_wanted = 1'b0;
  logic        release_handover;
  logic        sequencer_busy = 1'b0;
  logic        slot_free;
  logic        word_written;
  logic        scr_valid;
  logic        scr_ready = 1'b0;
  logic [63:0] scr_data;

  gmm_score_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_data(word_data),
    .reserve(reserve),
    .release_handover(release_handover),
    .sequencer_busy(sequencer_busy),
    .slot_free(slot_free),
    .word_written(word_written),
    .scr_valid(scr_valid),
    .scr_ready(scr_ready),
    .scr_data(scr_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // pipeline stand-in: reserved words come back in order after a latency
  typedef struct {
    longint due;
    bit     flag;
  } pending_t;

  pending_t    pipeline [$];
  longint      cycle = 0;
  longint      last_due = 0;
  longint      reserve_target = 0;
  longint      reserved = 0;
  bit          flagged [longint];
  int          latency_min = 3;
  int          latency_max = 30;
  int          ready_percent = 100;
  longint      issued = 0;
  longint      written = 0;
  longint      received = 0;
  logic [63:0] expected_words [$];
  logic        flag_at_write = 1'b0;
  logic        flag_in_register = 1'b0;

  // the sequencer reserves in the cycle that it sees a free slot
  assign reserve = reserve_wanted & slot_free & rst_n;

  always @(negedge clk) begin
    reserve_wanted <= (reserved < reserve_target);
  end

  // the release trigger comes with the write of the flagged word
  assign release_handover = flag_in_register & word_written;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      pipeline.delete();
      word_valid <= 1'b0;
      flag_in_register <= 1'b0;
    end else begin
      if (reserve) begin
        pending_t entry;
        longint due;
        due = cycle + $urandom_range(latency_max, latency_min);
        if (due <= last_due) due = last_due + 1;
        last_due = due;
        entry.due = due;
        entry.flag = flagged.exists(reserved);
        pipeline.push_back(entry);
        reserved++;
      end

      flag_in_register <= word_valid & flag_at_write;
      if (pipeline.size() != 0 && pipeline[0].due <= cycle) begin
        logic [63:0] data;
        data = {32'($urandom), 32'(issued)};
        issued++;
        expected_words.push_back(data);
        word_valid <= 1'b1;
        word_data <= data;
        flag_at_write <= pipeline[0].flag;
        void'(pipeline.pop_front());
      end else begin
        word_valid <= 1'b0;
      end
    end

    if (word_written) written++;
  end

  // output side: order, no loss, no repeat, stable valid and data
  logic        was_waiting = 1'b0;
  logic [63:0] waiting_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (was_waiting && (scr_valid !== 1'b1 || scr_data !== waiting_data)) begin
        fail("score beat changed before it was taken");
      end
      if (scr_valid && scr_ready) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("unexpected score word %h", scr_data));
        end else begin
          if (scr_data !== expected_words[0]) begin
            fail($sformatf("score word %h, expected %h", scr_data, expected_words[0]));
          end
          void'(expected_words.pop_front());
        end
        received++;
      end
      was_waiting = scr_valid && !scr_ready;
      waiting_data = scr_data;
    end else begin
      was_waiting = 0;
    end
    scr_ready <= ($urandom_range(99) < ready_percent);
  end

  bit saw_pending = 0;

  always @(posedge clk) begin
    if (dut.release_pending) saw_pending = 1;
  end

  // a handover needs one of its three triggers
  always @(posedge clk) begin
    if (rst_n && dut.handover) begin
      if (!(dut.release_pending || release_handover || dut.fill_count == 9'd256
            || dut.handed == 9'd256 || (dut.fill_count != 0 && dut.in_flight == 0 && !sequencer_busy))) begin
        fail("handover without a trigger");
      end
      if (dut.drain_active) begin
        fail("handover while the previous buffer drains");
      end
    end
  end

  task automatic reserve_words(input int count, input bit flag_last);
    reserve_target += count;
    if (flag_last) begin
      flagged[reserve_target - 1] = 1;
    end
    wait (reserved == reserve_target);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_drained(input string label, input int limit);
    int waited;
    waited = 0;
    while (expected_words.size() != 0 || pipeline.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d words still held", label, expected_words.size()));
        return;
      end
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (30) @(posedge clk);
    rst_n_port = 1'b1;
    repeat (5) @(posedge clk);

    // no trigger while the sequencer is busy: words stay in the buffer
    sequencer_busy = 1'b1;
    reserve_words(10, 0);
    settle(100);
    if (received != 0 || scr_valid) fail("words left without a trigger");
    // the last word of a releasing request hands the buffer over
    reserve_words(1, 1);
    expect_drained("release trigger", 80);

    // a full buffer is handed over while the sequencer stays busy
    reserve_words(256, 0);
    fork
      wait (received == 267);
      settle(400);
    join_any
    disable fork;
    if (received != 267) fail($sformatf("full buffer not handed over, %0d words received", received));
    reserve_words(5, 0);
    settle(60);
    if (received != 267) fail("words of an unfilled buffer left without a trigger");

    // idle: no word in flight and no request
    sequencer_busy = 1'b0;
    expect_drained("idle trigger", 100);

    // the decoder stops taking scores: slots run out, nothing is lost
    ready_percent = 0;
    sequencer_busy = 1'b1;
    fork
      reserve_words(600, 0);
    join_none
    settle(2000);
    if (issued - received > 512) fail($sformatf("%0d words held with only 512 slots", issued - received));
    if (slot_free) fail("slot free with both buffers full");
    ready_percent = 100;
    wait (issued == reserve_target);
    settle(10);
    sequencer_busy = 1'b0;
    expect_drained("after a stalled drain", 3000);

    // a releasing request while the previous buffer still drains
    ready_percent = 5;
    sequencer_busy = 1'b1;
    reserve_words(40, 1);
    settle(20);
    reserve_words(30, 1);
    settle(20);
    reserve_words(3, 0);
    settle(100);
    ready_percent = 100;
    settle(200);
    // words computed while the handover waits join the waiting buffer
    if (!saw_pending) fail("the release never waited for the drain side");
    if (expected_words.size() != 0) fail($sformatf("%0d words held, expected none", expected_words.size()));
    sequencer_busy = 1'b0;
    expect_drained("second release", 200);

    // random traffic
    for (int round = 0; round < 40; round++) begin
      ready_percent = $urandom_range(100, 20);
      latency_min = $urandom_range(1, 5);
      latency_max = latency_min + $urandom_range(40);
      sequencer_busy = $urandom_range(1);
      reserve_words($urandom_range(300, 1), $urandom_range(1));
      settle($urandom_range(50));
    end
    sequencer_busy = 1'b0;
    ready_percent = 100;
    expect_drained("random traffic", 5000);

    // reset with words in both buffers: the port drops valid at once
    ready_percent = 0;
    sequencer_busy = 1'b1;
    reserve_words(300, 0);
    settle(50);
    #(123);
    rst_n_port = 1'b0;
    #1;
    if (scr_valid !== 1'b0) fail("scr_valid did not fall with the reset");
    sequencer_busy = 1'b0;
    settle(45);
    reserve_target = reserved;
    expected_words.delete();
    rst_n_port = 1'b1;
    ready_percent = 100;
    settle(20);
    if (scr_valid !== 1'b0 || dut.fill_count != 0 || !slot_free) fail("state left after reset");
    reserve_words(7, 0);
    expect_drained("after reset", 200);

    if (errors == 0) begin
      $display("PASS tb_gmm_score_buffer seed %0d", seed);
    end else begin
      $fatal(1, "FAIL tb_gmm_score_buffer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $fatal(1, "FAIL tb_gmm_score_buffer: timeout");
  end

endmodule
