module gmm_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [63:0]  frm_data,
  input  logic         frm_last,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         scr_valid,
  input  logic         scr_ready,
  output logic [63:0]  scr_data,
  input  logic         prm_valid,
  output logic         prm_ready,
  input  logic [255:0] prm_data,
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int F = gmm_pkg::FRAMES_PER_FETCH;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst_fab_n;

  gmm_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_sync_n(core_rst_sync_n)
  );

  gmm_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .rst_sync_n(fab_rst_sync_n)
  );

  // fabric copy of the core reset, synchronized on both edges
  gmm_sync u_core_reset_fab (
    .clk(fab_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_fab_n)
  );

  // pass-through
  gmm_passthrough u_passthrough (
    .clk(fab_clk),
    .scan_en(scan_en),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
  );

  // loader
  logic                   bank_write_valid;
  logic                   bank_write_set;
  logic [7:0]             bank_write_row;
  logic [255:0]           bank_write_data;
  logic                   set_take;
  logic                   set_release;
  logic                   set_release_index;
  logic                   score_set;
  logic                   set_ready;
  logic                   config_change;
  logic [1:0][5:0]        mixtures;
  logic [1:0][7:0]        slots;
  logic [1:0][7:0]        gaussian_margin;
  logic [1:0][7:0]        set_number;
  logic [1:0][4:0]        distance_shift;
  logic [1:0][3:0]        index_shift;
  logic [1:0][31:0][15:0] table_entries;

  gmm_loader u_loader (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_sync_n),
    .core_rst_fab_n(core_rst_fab_n),
    .scan_en(scan_en),
    .prm_valid(prm_valid),
    .prm_ready(prm_ready),
    .prm_data(prm_data),
    .write_valid(bank_write_valid),
    .write_set(bank_write_set),
    .write_row(bank_write_row),
    .write_data(bank_write_data),
    .take(set_take),
    .release_valid(set_release),
    .release_set(set_release_index),
    .score_set(score_set),
    .score_ready(set_ready),
    .config_change(config_change),
    .mixtures(mixtures),
    .slots(slots),
    .gaussian_margin(gaussian_margin),
    .set_number(set_number),
    .distance_shift(distance_shift),
    .index_shift(index_shift),
    .table_entries(table_entries)
  );

  // frame buffer
  logic         issue_valid;
  logic [7:0]   issue_row;
  logic         issue_pair;
  logic         issue_set;
  logic [5:0]   issue_frame_address;
  logic [2:0]   issue_chunk;
  logic         issue_first;
  logic         issue_last;
  logic         issue_kill;
  logic [255:0] frame_read_data;
  logic         frame_write_hold;
  logic         frames_take;
  logic         frames_release;
  logic         frames_release_half;
  logic         frames_half;
  logic         frames_ready;
  logic [2:0]   frames_groups;

  gmm_frame_buffer #(
    .F(F)
  ) u_frame_buffer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .frm_valid(frm_valid),
    .frm_ready(frm_ready),
    .frm_data(frm_data),
    .frm_last(frm_last),
    .read_valid(issue_valid),
    .read_address(issue_frame_address),
    .read_data(frame_read_data),
    .write_hold(frame_write_hold),
    .take(frames_take),
    .release_valid(frames_release),
    .release_half(frames_release_half),
    .score_half(frames_half),
    .score_ready(frames_ready),
    .score_groups(frames_groups)
  );

  // sequencer
  logic slot_free;
  logic reserve;
  logic word_written;
  logic release_handover;
  logic sequencer_busy;

  gmm_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .set_ready(set_ready),
    .set_index(score_set),
    .set_take(set_take),
    .config_change(config_change),
    .config_set(bank_write_set),
    .mixtures(mixtures),
    .slots(slots),
    .gaussian_margin(gaussian_margin),
    .set_number(set_number),
    .frames_ready(frames_ready),
    .frames_half(frames_half),
    .frames_groups(frames_groups),
    .frames_take(frames_take),
    .frame_write_hold(frame_write_hold),
    .slot_free(slot_free),
    .reserve(reserve),
    .word_written(word_written),
    .release_handover(release_handover),
    .busy(sequencer_busy),
    .set_release(set_release),
    .set_release_index(set_release_index),
    .frames_release(frames_release),
    .frames_release_half(frames_release_half),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_pair(issue_pair),
    .issue_set(issue_set),
    .issue_frame_address(issue_frame_address),
    .issue_chunk(issue_chunk),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_kill(issue_kill)
  );

  // parameter banks, pair 0 west and pair 1 east
  logic [1:0][127:0] west_data;
  logic [1:0][127:0] east_data;

  for (genvar s = 0; s < 2; s++) begin : g_set
    gmm_bank_pair u_west (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .read_valid(issue_valid && issue_set == s && !issue_pair),
      .read_row(issue_row),
      .write_valid(bank_write_valid && bank_write_set == s),
      .write_row(bank_write_row),
      .write_data(bank_write_data[127:0]),
      .read_data(west_data[s])
    );

    gmm_bank_pair u_east (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .read_valid(issue_valid && issue_set == s && issue_pair),
      .read_row(issue_row),
      .write_valid(bank_write_valid && bank_write_set == s),
      .write_row(bank_write_row),
      .write_data(bank_write_data[255:128]),
      .read_data(east_data[s])
    );
  end

  // operand path to the lane inputs
  logic            lane_valid;
  logic [2:0]      lane_chunk;
  logic            lane_first;
  logic            lane_last;
  logic            lane_set;
  logic            lane_kill;
  logic [127:0]    lane_param;
  logic [F*64-1:0] lane_frame;

  gmm_operand_select #(
    .F(F)
  ) u_operand_select (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_pair(issue_pair),
    .issue_set(issue_set),
    .issue_chunk(issue_chunk),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_kill(issue_kill),
    .west_data(west_data),
    .east_data(east_data),
    .frame_data(frame_read_data),
    .out_valid(lane_valid),
    .out_chunk(lane_chunk),
    .out_first(lane_first),
    .out_last(lane_last),
    .out_set(lane_set),
    .out_kill(lane_kill),
    .out_param(lane_param),
    .out_frame(lane_frame)
  );

  // lane array and one merger per frame
  logic              gaussian_valid;
  logic              gaussian_first;
  logic              gaussian_last;
  logic              gaussian_set;
  logic              gaussian_kill;
  logic [F-1:0][15:0] gaussian_score;
  logic [F-1:0]      merged_valid;
  logic [F-1:0][15:0] merged_score;

  gmm_lane_array #(
    .F(F)
  ) u_lane_array (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(lane_valid),
    .in_chunk(lane_chunk),
    .in_first(lane_first),
    .in_last(lane_last),
    .in_set(lane_set),
    .in_kill(lane_kill),
    .in_param(lane_param),
    .in_frame(lane_frame),
    .distance_shift(distance_shift),
    .out_valid(gaussian_valid),
    .out_first(gaussian_first),
    .out_last(gaussian_last),
    .out_set(gaussian_set),
    .out_kill(gaussian_kill),
    .out_score(gaussian_score)
  );

  for (genvar f = 0; f < F; f++) begin : g_merger
    gmm_logadd u_logadd (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .in_valid(gaussian_valid),
      .in_first(gaussian_first),
      .in_last(gaussian_last),
      .in_set(gaussian_set),
      .in_kill(gaussian_kill),
      .in_score(gaussian_score[f]),
      .index_shift(index_shift),
      .table_entries(table_entries),
      .out_valid(merged_valid[f]),
      .out_score(merged_score[f])
    );
  end

  // score word, unused frames read 0
  logic [63:0] score_word;

  always_comb begin
    score_word = '0;
    score_word[16*F-1:0] = merged_score;
  end

  gmm_score_buffer u_score_buffer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .word_valid(&merged_valid),
    .word_data(score_word),
    .reserve(reserve),
    .release_handover(release_handover),
    .sequencer_busy(sequencer_busy),
    .slot_free(slot_free),
    .word_written(word_written),
    .scr_valid(scr_valid),
    .scr_ready(scr_ready),
    .scr_data(scr_data)
  );

endmodule
