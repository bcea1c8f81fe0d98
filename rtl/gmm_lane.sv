module gmm_lane (
  input  logic [4:0]  stage_clk,
  input  logic [7:0]  feature,
  input  logic [7:0]  mean,
  input  logic [7:0]  precision,
  input  logic        zero_product,
  output logic [22:0] product_sum,
  output logic [23:6] product_carry
);

  logic [7:0]  feature_in;
  logic [7:0]  mean_in;
  logic [7:0]  precision_in;
  logic [8:0]  feature_minus_mean;
  logic [8:0]  mean_minus_feature;
  logic [7:0]  distance;
  logic [7:0]  distance_weight;
  logic [15:2] square_rows [8];
  logic [15:2] square_low_sum;
  logic [15:2] square_low_carry;
  logic [15:2] square_high_sum;
  logic [15:2] square_high_carry;
  logic [15:2] square_sum_next;
  logic [15:2] square_carry_next;
  logic [15:2] square_sum;
  logic [13:6] square_carry;
  logic        square_odd;
  logic [7:0]  square_weight;
  logic [15:2] square_upper;
  logic        square_lowest;
  logic [15:0] square;
  logic [7:0]  product_weight;
  logic [23:0] product_rows [8];
  logic [23:0] product_low_sum;
  logic [23:0] product_low_carry;
  logic [23:0] product_high_sum;
  logic [23:0] product_high_carry;
  logic [23:0] product_sum_next;
  logic [23:0] product_carry_next;

  // lane input register
  always_ff @(posedge stage_clk[0]) begin
    feature_in <= feature;
    mean_in <= mean;
    precision_in <= precision;
  end

  // absolute difference
  always_comb begin
    feature_minus_mean = {1'b0, feature_in} - {1'b0, mean_in};
    mean_minus_feature = {1'b0, mean_in} - {1'b0, feature_in};
  end

  always_ff @(posedge stage_clk[1]) begin
    distance <= feature_minus_mean[8] ? mean_minus_feature[7:0] : feature_minus_mean[7:0];
    distance_weight <= zero_product ? 8'd0 : precision_in;
  end

  // square rows, row i is e[i] * (1 + 4 * e[7:i+1]) << 2i
  // bit 0 of a square is e[0] and bit 1 is always 0, so only bits 15:2 go through the tree
  always_comb begin
    square_rows[0] = 14'(distance >> 1) & {14{distance[0]}};
    for (int i = 1; i < 8; i++) begin
      square_rows[i] = 14'(((16'd1 << (2 * i)) | (16'(distance >> (i + 1)) << (2 * i + 2))) >> 2) & {14{distance[i]}};
    end
  end

  // grouped so that the carry row only spans bits 13:6
  gmm_compressor_4to2 #(.WIDTH(14)) u_square_low (
    .a(square_rows[0]),
    .b(square_rows[1]),
    .c(square_rows[2]),
    .d(square_rows[4]),
    .sum(square_low_sum),
    .carry(square_low_carry)
  );

  gmm_compressor_4to2 #(.WIDTH(14)) u_square_high (
    .a(square_rows[3]),
    .b(square_rows[5]),
    .c(square_rows[6]),
    .d(square_rows[7]),
    .sum(square_high_sum),
    .carry(square_high_carry)
  );

  gmm_compressor_4to2 #(.WIDTH(14)) u_square_final (
    .a(square_low_sum),
    .b(square_low_carry),
    .c(square_high_carry),
    .d(square_high_sum),
    .sum(square_sum_next),
    .carry(square_carry_next)
  );

  always_ff @(posedge stage_clk[2]) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next[13:6];
    square_odd <= distance[0];
    square_weight <= distance_weight;
  end

  // square carry-propagate add
  always_ff @(posedge stage_clk[3]) begin
    square_upper <= square_sum + {2'd0, square_carry, 4'd0};
    square_lowest <= square_odd;
    product_weight <= square_weight;
  end

  always_comb begin
    square = {square_upper, 1'b0, square_lowest};
  end

  // two 8x8 products, the high byte weighted by 256
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product_rows[k] = (24'({8{product_weight[k]}} & square[15:8]) << (k + 8)) | (24'({8{product_weight[k]}} & square[7:0]) << k);
    end
  end

  gmm_compressor_4to2 #(.WIDTH(24)) u_product_low (
    .a(product_rows[0]),
    .b(product_rows[1]),
    .c(product_rows[2]),
    .d(product_rows[3]),
    .sum(product_low_sum),
    .carry(product_low_carry)
  );

  gmm_compressor_4to2 #(.WIDTH(24)) u_product_high (
    .a(product_rows[4]),
    .b(product_rows[5]),
    .c(product_rows[6]),
    .d(product_rows[7]),
    .sum(product_high_sum),
    .carry(product_high_carry)
  );

  gmm_compressor_4to2 #(.WIDTH(24)) u_product_final (
    .a(product_low_sum),
    .b(product_low_carry),
    .c(product_high_sum),
    .d(product_high_carry),
    .sum(product_sum_next),
    .carry(product_carry_next)
  );

  // the sum row never sets bit 23 and the carry row never sets bits 5:0
  always_ff @(posedge stage_clk[4]) begin
    product_sum <= product_sum_next[22:0];
    product_carry <= product_carry_next[23:6];
  end

endmodule
