// The score offset's logic as it is spliced into the metal-only ECO's netlist. Inputs ending in _n are
// the start registers' QN nets, and running is the true value that the score buffer's word register
// took until now.
module gmm_score_offset_delta (
  input  logic             parser_clk,
  input  logic [1:0]       copy_clk,
  input  logic [3:0]       tag_clk,
  input  logic [3:0]       stage_clk,
  input  logic             parser_reset,
  input  logic [3:0]       merger_reset,
  input  logic             hold_valid_n,
  input  logic             hold_first_n,
  input  logic             hold_scaling_ok_n,
  input  logic [15:0]      hold_offset_n,
  input  logic [3:0]       set_2_n,
  input  logic [3:0]       first_4_n,
  input  logic [3:0]       last_4_n,
  input  logic [3:0]       kill_4_n,
  input  logic [3:0]       state_killed_n,
  input  logic [3:0][15:0] running,
  output logic [3:0][15:0] word
);

  // stream offset, loaded with the shifts from a scaling header
  logic [15:0] stream_score_offset;

  always_ff @(posedge parser_clk) begin
    if (parser_reset) begin
      stream_score_offset <= 16'd0;
    end else if (!hold_valid_n && !hold_first_n && !hold_scaling_ok_n) begin
      stream_score_offset <= ~hold_offset_n;
    end
  end

  // copy per working set
  logic [1:0][15:0] copy_score_offset;

  for (genvar s = 0; s < 2; s++) begin : g_copy
    always_ff @(posedge copy_clk[s]) begin
      copy_score_offset[s] <= stream_score_offset;
    end
  end

  // per merger: set and scored flags with the word, then the add
  for (genvar f = 0; f < 4; f++) begin : g_merger
    logic [4:3]  set;
    logic        word_scored;
    logic        word_set;
    logic        killed;
    logic [15:0] offset;
    logic [16:0] offset_sum;
    logic [15:0] offset_score;

    always_ff @(posedge tag_clk[f]) begin
      if (merger_reset[f]) begin
        set <= '0;
      end else begin
        set <= {set[3], !set_2_n[f]};
      end
    end

    always_comb begin
      killed = !last_4_n[f] & (!kill_4_n[f] | (!state_killed_n[f] & first_4_n[f]));
    end

    always_ff @(posedge stage_clk[f]) begin
      word_scored <= !killed;
      word_set <= set[4];
    end

    always_comb begin
      offset = copy_score_offset[word_set];
      offset_sum = {running[f][15], running[f]} + {offset[15], offset};
      if (offset_sum[16] != offset_sum[15]) begin
        offset_score = offset_sum[16] ? 16'h8000 : 16'h7fff;
      end else begin
        offset_score = offset_sum[15:0];
      end
      word[f] = word_scored ? offset_score : running[f];
    end
  end

endmodule
