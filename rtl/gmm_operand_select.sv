module gmm_operand_select #(
  parameter int F = gmm_pkg::FRAMES_PER_FETCH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic                 issue_pair,
  input  logic                 issue_set,
  input  logic [2:0]           issue_chunk,
  input  logic                 issue_first,
  input  logic                 issue_last,
  input  logic                 issue_kill,
  input  logic [1:0][127:0]    west_data,
  input  logic [1:0][127:0]    east_data,
  input  logic [255:0]         frame_data,
  output logic                 out_valid,
  output logic [2:0]           out_chunk,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_set,
  output logic                 out_kill,
  output logic [127:0]         out_param,
  output logic [F*64-1:0]      out_frame
);

  typedef struct packed {
    logic       pair;
    logic       set;
    logic [2:0] chunk;
    logic       first;
    logic       last;
    logic       kill;
  } tag_t;

  // tags follow the address register, the macro read, capture and select
  logic [3:0] valid;
  tag_t       tags [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'd0;
    end else begin
      valid <= {valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tags[0] <= '{
      pair: issue_pair,
      set: issue_set,
      chunk: issue_chunk,
      first: issue_first,
      last: issue_last,
      kill: issue_kill
    };
    tags[1] <= tags[0];
    tags[2] <= tags[1];
    tags[3] <= tags[2];
  end

  // capture at each half of the bank row, set selected there
  logic [127:0] west_capture;
  logic [127:0] east_capture;
  logic [F*64-1:0] frame_capture;
  logic         west_clk;
  logic         east_clk;
  logic         frame_clk;

  gmm_clock_gate u_west_gate (
    .clk(clk),
    .enable((valid[1] & !tags[1].pair) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  gmm_clock_gate u_east_gate (
    .clk(clk),
    .enable((valid[1] & tags[1].pair) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  gmm_clock_gate u_frame_gate (
    .clk(clk),
    .enable(valid[1] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge west_clk) begin
    west_capture <= west_data[tags[1].set];
  end

  always_ff @(posedge east_clk) begin
    east_capture <= east_data[tags[1].set];
  end

  always_ff @(posedge frame_clk) begin
    frame_capture <= frame_data[F*64-1:0];
  end

  // central select
  logic select_clk;

  gmm_clock_gate u_select_gate (
    .clk(clk),
    .enable(valid[2] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    out_param <= tags[2].pair ? east_capture : west_capture;
    out_frame <= frame_capture;
  end

  assign out_valid = valid[3];
  assign out_chunk = tags[3].chunk;
  assign out_first = tags[3].first;
  assign out_last = tags[3].last;
  assign out_set = tags[3].set;
  assign out_kill = tags[3].kill;

endmodule
