module tb_lane;

  localparam int LATENCY = 5;

  logic        clk;
  logic [7:0]  feature;
  logic [7:0]  mean;
  logic [7:0]  precision;
  logic        zero_product;
  logic [22:0] product_sum;
  logic [23:6] product_carry;
  logic        zero_next;
  int          expected [$];
  int          errors;
  int          checked;

  gmm_lane u_dut (
    .stage_clk({5{clk}}),
    .feature(feature),
    .mean(mean),
    .precision(precision),
    .zero_product(zero_product),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic drive(input int x, input int u, input int p, input logic zero);
    int e;
    @(negedge clk);
    feature = 8'(x);
    mean = 8'(u);
    precision = 8'(p);
    // the flag belongs to the operands already in the lane input register
    zero_product = zero_next;
    zero_next = zero;
    e = (x > u) ? x - u : u - x;
    expected.push_back(zero ? 0 : e * e * p);
    if (expected.size() > LATENCY) begin
      int value;
      value = expected.pop_front();
      checked++;
      if (int'(product_sum) + int'({product_carry, 6'd0}) != value) begin
        $error("product %0d + %0d, expected %0d", product_sum, {product_carry, 6'd0}, value);
        errors++;
      end
    end
  endtask

  // every distance against every precision, from both sides, then random operands
  initial begin
    errors = 0;
    checked = 0;
    zero_next = 1'b0;
    for (int e = 0; e < 256; e++) begin
      for (int p = 0; p < 256; p++) begin
        drive(e, 0, p, 1'b0);
        drive(0, e, p, 1'b0);
      end
    end
    repeat (20000) begin
      drive($urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), ($urandom_range(0, 9) == 0));
    end
    $display("lane: %0d products checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 150000) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
