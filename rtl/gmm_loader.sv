module gmm_loader (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fab_clk,
  input  logic                    fab_rst_n,
  input  logic                    core_rst_fab_n,
  input  logic                    scan_en,
  input  logic                    prm_valid,
  output logic                    prm_ready,
  input  logic [255:0]            prm_data,
  output logic                    write_valid,
  output logic                    write_set,
  output logic [7:0]              write_row,
  output logic [255:0]            write_data,
  input  logic                    take,
  input  logic                    release_valid,
  input  logic                    release_set,
  output logic                    score_set,
  output logic                    score_ready,
  output logic                    config_change,
  output logic [1:0][5:0]         mixtures,
  output logic [1:0][7:0]         slots,
  output logic [1:0][7:0]         gaussian_margin,
  output logic [1:0][7:0]         set_number,
  output logic [1:0][4:0]         distance_shift,
  output logic [1:0][3:0]         index_shift,
  output logic [1:0][31:0][15:0]  table_entries
);

  localparam int DEPTH = 8;

  logic                   write_clear;
  logic                   fifo_write;
  logic [256:0]           fifo_write_data;
  logic [$clog2(DEPTH):0] fifo_used;
  logic                   fifo_valid;
  logic                   fifo_read;
  logic [256:0]           fifo_data;

  // only the core reset clears the fifo: beats taken before a fabric
  // reset still reach the parser, so the sender knows what was delivered
  assign write_clear = !core_rst_fab_n;

  gmm_prm_framer #(
    .DEPTH(DEPTH)
  ) u_framer (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .core_rst_n(core_rst_fab_n),
    .write_clear(write_clear),
    .scan_en(scan_en),
    .prm_valid(prm_valid),
    .prm_ready(prm_ready),
    .prm_data(prm_data),
    .fifo_used(fifo_used),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data)
  );

  gmm_prm_fifo #(
    .WIDTH(257),
    .DEPTH(DEPTH)
  ) u_fifo (
    .write_clk(fab_clk),
    .write_clear(write_clear),
    .scan_en(scan_en),
    .write_valid(fifo_write),
    .write_data(fifo_write_data),
    .write_used(fifo_used),
    .read_clk(core_clk),
    .read_clear(!core_rst_n),
    .read_enable(fifo_read),
    .read_valid(fifo_valid),
    .read_data(fifo_data)
  );

  gmm_prm_parser u_parser (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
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

endmodule
