`timescale 1ps / 1ps

module tb_gmm_passthrough;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(471) core_clk = !core_clk;
  always #(625) fab_clk = !fab_clk;

  logic         pt_in_valid = 1'bx;
  logic [255:0] pt_in_data = 'x;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         frm_ready;
  logic         req_ready;
  logic         scr_valid;
  logic [63:0]  scr_data;
  logic         prm_ready;
  logic [7:0]   scan_out;

  gmm_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .frm_valid(1'b0),
    .frm_ready(frm_ready),
    .frm_data(64'd0),
    .frm_last(1'b0),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(64'd0),
    .scr_valid(scr_valid),
    .scr_ready(1'b1),
    .scr_data(scr_data),
    .prm_valid(1'b0),
    .prm_ready(prm_ready),
    .prm_data(256'd0),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int beats = 0;
  int known_edges = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // what went in at each of the last two edges
  logic         valid_history [2];
  logic [255:0] data_history [2];
  int           edges = 0;

  always @(posedge fab_clk) begin
    if (edges >= 2) begin
      if (pt_out_valid !== valid_history[1]) begin
        fail($sformatf("pt_out_valid %b, expected %b", pt_out_valid, valid_history[1]));
      end else if (valid_history[1] === 1'b1) begin
        if (pt_out_data !== data_history[1]) fail("pt_out_data differs from the beat two edges before");
        beats++;
      end
    end
    valid_history[1] = valid_history[0];
    data_history[1] = data_history[0];
    valid_history[0] = pt_in_valid;
    data_history[0] = pt_in_data;
    edges++;
  end

  // inputs change away from the edge
  int valid_percent = 50;
  bit drive = 0;

  always @(negedge fab_clk) begin
    if (drive) begin
      pt_in_valid <= ($urandom_range(99) < valid_percent);
      pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic reset_pulse(input bit core, input bit fabric);
    #($urandom_range(1249));
    if (core) core_rst_n = 1'b0;
    if (fabric) fab_rst_n = 1'b0;
    #(40000);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // unknown input during reset, known afterwards: the output is known two edges later
    repeat (5) @(posedge fab_clk);
    @(negedge fab_clk);
    pt_in_valid <= 1'b0;
    repeat (2) @(posedge fab_clk);
    #1;
    if (pt_out_valid !== 1'b0) fail("pt_out_valid not known two edges after pt_in_valid");
    drive = 1;

    // traffic across each reset alone and both
    reset_pulse(0, 1);
    repeat (10) @(posedge core_clk);
    if ($isunknown({frm_ready, req_ready, scr_valid, prm_ready, scan_out})) begin
      fail("a control output is unknown after reset");
    end
    repeat (40) @(posedge fab_clk);
    reset_pulse(1, 0);
    repeat (50) @(posedge fab_clk);
    valid_percent = 100;
    reset_pulse(1, 1);
    repeat (50) @(posedge fab_clk);
    valid_percent = 20;
    repeat (300) @(posedge fab_clk);
    drive = 0;
    repeat (3) @(posedge fab_clk);

    if (beats < 200) fail($sformatf("only %0d beats checked", beats));
    if (errors == 0) begin
      $display("PASS tb_gmm_passthrough seed %0d, %0d beats", seed, beats);
    end else begin
      $fatal(1, "FAIL tb_gmm_passthrough: %0d errors", errors);
    end
    $finish;
  end

endmodule
