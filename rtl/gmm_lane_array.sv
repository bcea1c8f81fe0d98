module gmm_lane_array #(
  parameter int F = gmm_pkg::FRAMES_PER_FETCH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [2:0]          in_chunk,
  input  logic                in_first,
  input  logic                in_last,
  input  logic                in_set,
  input  logic                in_kill,
  input  logic [127:0]        in_param,
  input  logic [F*64-1:0]     in_frame,
  input  logic [1:0][4:0]     distance_shift,
  output logic                out_valid,
  output logic                out_first,
  output logic                out_last,
  output logic                out_set,
  output logic                out_kill,
  output logic [F-1:0][15:0]  out_score
);

  localparam int STAGES = 10;

  logic [STAGES-1:0] valid;
  logic [5:0]        first_chunk;
  logic [6:0]        last_chunk;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;
  logic [STAGES-1:0] set;
  logic [STAGES-1:0] kill;
  logic [STAGES-1:0] stage_load;
  logic              constant_load;
  logic              constant_move;
  logic              constant_clk;
  logic              constant_move_clk;
  logic [15:0]       constant_held;
  logic [15:0]       constant;
  logic [4:0]        shift;

  // stage loads, the distance stage loads once per gaussian
  always_comb begin
    stage_load[0] = in_valid;
    for (int s = 1; s < STAGES; s++) begin
      stage_load[s] = valid[s-1];
    end
    stage_load[7] = valid[6] & last_chunk[6];
  end

  // valid and tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first_chunk <= '0;
      last_chunk <= '0;
      first <= '0;
      last <= '0;
      set <= '0;
      kill <= '0;
    end else begin
      valid <= stage_load;
      first_chunk <= {first_chunk[4:0], in_chunk == 3'd0};
      last_chunk <= {last_chunk[5:0], in_chunk == 3'd4};
      first <= {first[STAGES-2:0], in_first};
      last <= {last[STAGES-2:0], in_last};
      set <= {set[STAGES-2:0], in_set};
      kill <= {kill[STAGES-2:0], in_kill};
    end
  end

  // the constant is held in two registers instead of a ten-stage pipeline. Chunk 4 of successive
  // gaussians is at least five cycles apart, so each register keeps its value until the next has taken it.
  always_comb begin
    constant_load = in_valid & (in_chunk == 3'd4);
    constant_move = valid[4] & last_chunk[4];
  end

  gmm_clock_gate u_constant_gate (
    .clk(clk),
    .enable(constant_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(constant_clk)
  );

  gmm_clock_gate u_constant_move_gate (
    .clk(clk),
    .enable(constant_move | !rst_n),
    .test_enable(scan_en),
    .gated_clk(constant_move_clk)
  );

  always_ff @(posedge constant_clk) begin
    constant_held <= in_param[127:112];
  end

  always_ff @(posedge constant_move_clk) begin
    constant <= constant_held;
  end

  always_comb begin
    shift = distance_shift[set[7]];
  end

  // frame columns
  for (genvar f = 0; f < F; f++) begin : g_column
    gmm_lane_column u_column (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .stage_load(stage_load),
      .constant_slot(last_chunk[0]),
      .first_chunk(first_chunk[5]),
      .frame(in_frame[64*f +: 64]),
      .param(in_param),
      .distance_shift(shift),
      .constant(constant),
      .score(out_score[f])
    );
  end

  always_comb begin
    out_valid = valid[9];
    out_first = first[9];
    out_last = last[9];
    out_set = set[9];
    out_kill = kill[9];
  end

endmodule
