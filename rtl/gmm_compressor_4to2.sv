module gmm_compressor_4to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] transfer;
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-1:0] carry_bits;

  // the transfer to the next bit does not depend on the incoming one, so no carry ripples
  always_comb begin
    parity = a ^ b ^ c ^ d;
    transfer = (a & b) | (c & (a | b));
    transfer_in = {transfer[WIDTH-2:0], 1'b0};
    sum = parity ^ transfer_in;
    carry_bits = (parity & transfer_in) | (~parity & d);
    carry = {carry_bits[WIDTH-2:0], 1'b0};
  end

endmodule
