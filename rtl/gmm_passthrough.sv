module gmm_passthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // valid stages reload every cycle and take no reset
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    out_valid <= stage1_valid;
  end

  // data stages load only on a valid beat
  gmm_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  gmm_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

endmodule
