module gmm_lane_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   stage_load,
  input  logic         constant_slot,
  input  logic         first_chunk,
  input  logic [63:0]  frame,
  input  logic [127:0] param,
  input  logic [4:0]   distance_shift,
  input  logic [15:0]  constant,
  output logic [15:0]  score
);

  logic [9:0]  stage_clk;
  logic [22:0] product_sum [8];
  logic [23:6] product_carry [8];
  logic [24:0] pair_sum [4];
  logic [24:0] pair_carry [4];
  logic [25:0] quad_sum_next [2];
  logic [25:0] quad_carry_next [2];
  logic [24:0] quad_sum [2];
  logic [25:2] quad_carry [2];
  logic [26:0] column_sum;
  logic [26:0] column_carry;
  logic [29:0] accumulator_sum;
  logic [29:2] accumulator_carry;
  logic [29:0] previous_sum;
  logic [29:0] previous_carry;
  logic [29:0] accumulator_sum_next;
  logic [29:0] accumulator_carry_next;
  logic [29:0] distance;
  logic [29:0] shifted_distance;
  logic [15:0] scaled_distance;
  logic        scaled_overflow;
  logic [17:0] difference;
  logic        underflow;

  // one gate per stage
  for (genvar s = 0; s < 10; s++) begin : g_stage_gate
    gmm_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[s] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // eight lanes, lane 7 of chunk 4 carries the constant
  for (genvar j = 0; j < 8; j++) begin : g_lane
    gmm_lane u_lane (
      .stage_clk(stage_clk[4:0]),
      .feature(frame[8*j +: 8]),
      .mean(param[16*j +: 8]),
      .precision(param[16*j+8 +: 8]),
      .zero_product((j == 7) ? constant_slot : 1'b0),
      .product_sum(product_sum[j]),
      .product_carry(product_carry[j])
    );
  end

  // column sum, sixteen rows to four
  // rows are cut to the width of their true sum (below n * 2^24 for n lanes), because both rows of a
  // carry-save pair are no larger than the nonnegative sum they hold, so the dropped carries are always 0
  for (genvar k = 0; k < 4; k++) begin : g_pair
    gmm_compressor_4to2 #(.WIDTH(25)) u_pair (
      .a(25'(product_sum[2*k])),
      .b(25'({product_carry[2*k], 6'd0})),
      .c(25'(product_sum[2*k+1])),
      .d(25'({product_carry[2*k+1], 6'd0})),
      .sum(pair_sum[k]),
      .carry(pair_carry[k])
    );
  end

  gmm_compressor_4to2 #(.WIDTH(26)) u_quad_low (
    .a(26'(pair_sum[0])),
    .b(26'(pair_carry[0])),
    .c(26'(pair_sum[1])),
    .d(26'(pair_carry[1])),
    .sum(quad_sum_next[0]),
    .carry(quad_carry_next[0])
  );

  gmm_compressor_4to2 #(.WIDTH(26)) u_quad_high (
    .a(26'(pair_sum[2])),
    .b(26'(pair_carry[2])),
    .c(26'(pair_sum[3])),
    .d(26'(pair_carry[3])),
    .sum(quad_sum_next[1]),
    .carry(quad_carry_next[1])
  );

  // sum rows never set bit 25, and carry rows keep 0 in their two lowest bits from here on
  always_ff @(posedge stage_clk[5]) begin
    quad_sum[0] <= quad_sum_next[0][24:0];
    quad_sum[1] <= quad_sum_next[1][24:0];
    quad_carry[0] <= quad_carry_next[0][25:2];
    quad_carry[1] <= quad_carry_next[1][25:2];
  end

  // accumulate five chunks in carry-save form
  gmm_compressor_4to2 #(.WIDTH(27)) u_column (
    .a(27'(quad_sum[0])),
    .b(27'({quad_carry[0], 2'd0})),
    .c(27'(quad_sum[1])),
    .d(27'({quad_carry[1], 2'd0})),
    .sum(column_sum),
    .carry(column_carry)
  );

  always_comb begin
    previous_sum = first_chunk ? 30'd0 : accumulator_sum;
    previous_carry = first_chunk ? 30'd0 : {accumulator_carry, 2'd0};
  end

  gmm_compressor_4to2 #(.WIDTH(30)) u_accumulate (
    .a(30'(column_sum)),
    .b(30'(column_carry)),
    .c(previous_sum),
    .d(previous_carry),
    .sum(accumulator_sum_next),
    .carry(accumulator_carry_next)
  );

  always_ff @(posedge stage_clk[6]) begin
    accumulator_sum <= accumulator_sum_next;
    accumulator_carry <= accumulator_carry_next[29:2];
  end

  // distance carry-propagate add
  always_ff @(posedge stage_clk[7]) begin
    distance <= accumulator_sum + {accumulator_carry, 2'd0};
  end

  // distance shift
  always_comb begin
    shifted_distance = distance >> distance_shift;
  end

  always_ff @(posedge stage_clk[8]) begin
    scaled_distance <= shifted_distance[15:0];
    scaled_overflow <= |shifted_distance[29:16];
  end

  // constant minus distance, saturated
  always_comb begin
    difference = {{2{constant[15]}}, constant} - {2'b00, scaled_distance};
    underflow = scaled_overflow | (difference[17] & !(difference[16] & difference[15]));
  end

  always_ff @(posedge stage_clk[9]) begin
    score <= underflow ? 16'h8000 : difference[15:0];
  end

endmodule
