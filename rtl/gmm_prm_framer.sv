module gmm_prm_framer #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         write_clear,
  input  logic         scan_en,
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [255:0] prm_data,
  input  logic [$clog2(DEPTH):0] fifo_used,
  output logic         fifo_write,
  output logic [256:0] fifo_write_data
);

  logic         ready_q;
  logic         transfer;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_clk;
  logic [15:0]  remaining;
  logic         is_header;
  logic [$clog2(DEPTH)+1:0] used_worst;

  // port ready from a flop, dropped at once by either reset
  assign prm_ready = ready_q & rst_n & core_rst_n;
  assign transfer = prm_valid & prm_ready;

  // input stage
  gmm_clock_gate u_input_gate (
    .clk(clk),
    .enable(transfer | !rst_n),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= prm_data;
  end

  always_ff @(posedge clk) begin
    in_valid <= transfer;
  end

  // packet framing
  assign is_header = (remaining == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 16'd0;
    end else if (in_valid) begin
      remaining <= is_header ? in_data[23:8] : remaining - 16'd1;
    end
  end

  // beats are counted during a core reset but not written, and the parser
  // drops the rest of the cut packet because it waits for a first beat
  assign fifo_write = in_valid & !write_clear;
  assign fifo_write_data = {is_header, in_data};

  // credit for the beat in the input stage and one more at the port
  assign used_worst = fifo_used + {{($clog2(DEPTH)+1){1'b0}}, in_valid} + {{($clog2(DEPTH)+1){1'b0}}, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !write_clear & (used_worst <= ($clog2(DEPTH)+2)'(DEPTH - 1));
    end
  end

endmodule
