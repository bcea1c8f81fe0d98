module gmm_frame_buffer #(
  parameter int F = gmm_pkg::FRAMES_PER_FETCH
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           frm_valid,
  output logic           frm_ready,
  input  logic [63:0]    frm_data,
  input  logic           frm_last,
  input  logic           read_valid,
  input  logic [5:0]     read_address,
  output logic [255:0]   read_data,
  output logic           write_hold,
  input  logic           take,
  input  logic           release_valid,
  input  logic           release_half,
  output logic           score_half,
  output logic           score_ready,
  output logic [2:0]     score_groups
);

  localparam int FW = (F > 1) ? $clog2(F) : 1;

  // link counters, one step per transferred beat
  logic          ready_q;
  logic          transfer;
  logic [FW-1:0] frame_count;
  logic [2:0]    chunk_count;
  logic [2:0]    group_count;
  logic [4:0]    word_count;
  logic          fill_half;
  logic [1:0]    full;
  logic [1:0][2:0] groups;
  logic          word_end;
  logic          group_end;
  logic          set_end;
  logic [2:0]    groups_done;
  logic          set_kept;
  logic [1:0]    full_next;
  logic          fill_next;

  assign frm_ready = ready_q & rst_n;
  assign transfer = frm_valid & ready_q;

  assign word_end = (frame_count == FW'(F - 1));
  assign group_end = word_end & (chunk_count == 3'd4);
  assign set_end = frm_last | (group_end & (group_count == 3'd5));
  assign groups_done = group_count + {2'b00, group_end};
  assign set_kept = set_end & (groups_done != 3'd0);

  // a frame set is full from its last beat until its release
  always_comb begin
    full_next = full;
    if (release_valid) begin
      full_next[release_half] = 1'b0;
    end
    if (transfer && set_kept) begin
      full_next[fill_half] = 1'b1;
    end
  end

  assign fill_next = (transfer & set_kept) ? !fill_half : fill_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      frame_count <= '0;
      chunk_count <= 3'd0;
      group_count <= 3'd0;
      word_count <= 5'd0;
      fill_half <= 1'b0;
      full <= 2'b00;
    end else begin
      // ready sees the beat on the link, so it falls right after the last
      // beat of a set while the other set is full
      ready_q <= !full_next[fill_next];
      full <= full_next;
      fill_half <= fill_next;

      if (transfer) begin
        if (set_end) begin
          frame_count <= '0;
          chunk_count <= 3'd0;
          group_count <= 3'd0;
          word_count <= 5'd0;
        end else if (word_end) begin
          frame_count <= '0;
          word_count <= word_count + 5'd1;
          if (chunk_count == 3'd4) begin
            chunk_count <= 3'd0;
            group_count <= group_count + 3'd1;
          end else begin
            chunk_count <= chunk_count + 3'd1;
          end
        end else begin
          frame_count <= frame_count + FW'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && set_kept) begin
      groups[fill_half] <= groups_done;
    end
  end

  // input stage and a second stage, so the sequencer learns of a word
  // write one cycle before the write takes the macro port
  logic          input_valid;
  logic [63:0]   input_data;
  logic [FW-1:0] input_frame;
  logic [5:0]    input_address;
  logic          input_word_end;
  logic          input_kept;
  logic          input_half;
  logic          stage_valid;
  logic [63:0]   stage_data;
  logic [FW-1:0] stage_frame;
  logic [5:0]    stage_address;
  logic          stage_word_end;
  logic          stage_kept;
  logic          stage_half;
  logic          input_clk;
  logic          stage_clk;

  gmm_clock_gate u_input_gate (
    .clk(clk),
    .enable(transfer | !rst_n),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= frm_data;
    input_frame <= frame_count;
    input_address <= {fill_half, word_count};
    input_word_end <= word_end;
    input_half <= fill_half;
  end

  gmm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(input_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= input_data;
    stage_frame <= input_frame;
    stage_address <= input_address;
    stage_word_end <= input_word_end;
    stage_half <= input_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_kept <= 1'b0;
      stage_valid <= 1'b0;
      stage_kept <= 1'b0;
    end else begin
      input_valid <= transfer;
      input_kept <= transfer & set_kept;
      stage_valid <= input_valid;
      stage_kept <= input_kept;
    end
  end

  assign write_hold = input_valid & input_word_end;

  // word assembly, frame f in bits 64f+63:64f
  logic [F-1:0][63:0] word;

  for (genvar f = 0; f < F; f++) begin : g_slot
    logic slot_clk;

    gmm_clock_gate u_slot_gate (
      .clk(clk),
      .enable((stage_valid && stage_frame == FW'(f)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [63:0] slot_data;

    always_ff @(posedge slot_clk) begin
      slot_data <= stage_data;
    end

    assign word[f] = slot_data;
  end

  // macro port: a word write has the port, reads are held off the cycle before
  logic         port_enable;
  logic         port_write;
  logic [5:0]   port_address;
  logic [255:0] port_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= (stage_valid & stage_word_end) | read_valid;
      port_write <= stage_valid & stage_word_end;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= (stage_valid & stage_word_end) ? stage_address : read_address;
  end

  always_comb begin
    port_write_data = '0;
    port_write_data[64*F-1:0] = word;
  end

  gmm_sram_64x256 u_frames (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .read_data(read_data)
  );

  // a kept set is offered for scoring once its last word is in the macro
  logic       ready_mark;
  logic       ready_mark_half;
  logic [1:0] ready;
  logic [1:0] taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_mark <= 1'b0;
      ready <= 2'b00;
      taken <= 2'b00;
      score_half <= 1'b0;
    end else begin
      ready_mark <= stage_valid & stage_kept;

      if (ready_mark) begin
        ready[ready_mark_half] <= 1'b1;
      end

      if (take) begin
        taken[score_half] <= 1'b1;
        score_half <= !score_half;
      end

      if (release_valid) begin
        ready[release_half] <= 1'b0;
        taken[release_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_mark_half <= stage_half;
  end

  assign score_ready = ready[score_half] & !taken[score_half];
  assign score_groups = groups[score_half];

endmodule
