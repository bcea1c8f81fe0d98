module gmm_prm_fifo #(
  parameter int WIDTH = 257,
  parameter int DEPTH = 8
) (
  input  logic                    write_clk,
  input  logic                    write_clear,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [WIDTH-1:0]        write_data,
  output logic [$clog2(DEPTH):0]  write_used,
  input  logic                    read_clk,
  input  logic                    read_clear,
  input  logic                    read_enable,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [AW:0]      write_binary;
  logic [AW:0]      write_gray;
  logic [AW:0]      write_next;
  logic [AW:0]      read_binary;
  logic [AW:0]      read_gray;
  logic [AW:0]      read_next;
  logic [AW:0]      read_gray_sync;
  logic [AW:0]      read_binary_sync;
  logic [AW:0]      write_gray_sync;

  // entries take no reset, and their gates stay closed during a fabric
  // reset because the core side may still be reading them
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    gmm_clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(write_valid && write_binary[AW-1:0] == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // write pointer, cleared only once the read side has stopped
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  gmm_sync #(
    .WIDTH(AW + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  always_comb begin
    read_binary_sync[AW] = read_gray_sync[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      read_binary_sync[i] = read_binary_sync[i + 1] ^ read_gray_sync[i];
    end
  end

  assign write_used = write_binary - read_binary_sync;

  // read pointer
  gmm_sync #(
    .WIDTH(AW + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign read_valid = (read_gray != write_gray_sync);
  assign read_next = read_binary + 1'b1;
  assign read_data = entries[read_binary[AW-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable && read_valid) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
