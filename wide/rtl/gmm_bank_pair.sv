// Bank pair of the derivative: the 128-bit rows of the pair's two 64-bit banks lie in one 256x128 macro.
// The ports, the address register beside the macro pins and the row mapping are those of the slice's pair.
module gmm_bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [7:0] row_q;

  // address register beside the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read_valid | write_valid;
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= write_valid ? write_row : read_row;
  end

  gmm_sram_256x128 u_bank (
    .clk(clk),
    .enable(enable_q),
    .write(write_q),
    .address(row_q),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
