module gmm_score_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        reserve,
  input  logic        release_handover,
  input  logic        sequencer_busy,
  output logic        slot_free,
  output logic        word_written,
  output logic        scr_valid,
  input  logic        scr_ready,
  output logic [63:0] scr_data
);

  // word register beside the macros
  logic        score_valid;
  logic [63:0] score_data;
  logic        score_clk;

  gmm_clock_gate u_score_gate (
    .clk(clk),
    .enable(word_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= word_valid;
    end
  end

  assign word_written = score_valid;

  // fill side and handover
  logic       fill_select;
  logic [8:0] fill_count;
  logic [8:0] in_flight;
  logic [9:0] used;
  logic       release_pending;
  logic       drain_active;
  logic [7:0] drain_address;
  logic [8:0] drain_remaining;
  logic       idle;
  logic       handover;
  logic [8:0] handed;
  logic       read_now;

  assign idle = (in_flight == 9'd0) & !sequencer_busy;
  // a release takes effect through the pending flag, a cycle after the
  // word, which keeps the token compare off the counter updates
  assign handover = !drain_active & (handed != 9'd0)
                  & (release_pending | handed[8]
                     | ((fill_count != 9'd0) & idle));
  assign handed = fill_count + {8'd0, score_valid};

  // a slot is reserved per word at issue, so words in flight always have
  // room. Slots of the next buffer may be taken while the drain side is
  // idle, because the full buffer is then handed over at once.
  assign slot_free = !in_flight[8] & ((used[9:8] == 2'b00) | !drain_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      fill_count <= 9'd0;
      in_flight <= 9'd0;
      used <= 10'd0;
      release_pending <= 1'b0;
    end else begin
      in_flight <= in_flight + {8'd0, reserve} - {8'd0, score_valid};

      if (handover) begin
        fill_select <= !fill_select;
        fill_count <= 9'd0;
        release_pending <= 1'b0;
        used <= used + {9'd0, reserve} - {1'b0, handed};
      end else begin
        fill_count <= handed;
        used <= used + {9'd0, reserve};
        if (release_handover) begin
          release_pending <= 1'b1;
        end
      end
    end
  end

  // drain side
  logic [1:0] out_count;
  logic       read_pending;
  logic       read_select;
  logic       pop;
  logic       push;

  assign read_now = drain_active & ({1'b0, out_count} + {2'b00, read_pending} <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_address <= 8'd0;
      drain_remaining <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;

      if (handover) begin
        drain_active <= 1'b1;
        drain_address <= 8'd0;
        drain_remaining <= handed;
      end else if (read_now) begin
        drain_address <= drain_address + 8'd1;
        drain_remaining <= drain_remaining - 9'd1;
        if (drain_remaining == 9'd1) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_select <= !fill_select;
  end

  // macros
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic filling;
    logic draining;

    assign filling = (fill_select == b);
    assign draining = !filling & read_now;

    gmm_sram_256x64 u_scores (
      .clk(clk),
      .enable((filling & score_valid) | draining),
      .write(filling & score_valid),
      .address(filling ? fill_count[7:0] : drain_address),
      .write_data(score_data),
      .read_data(read_data[b])
    );
  end

  // output queue, head register drives the port
  logic [2:0][63:0] out_data;
  logic [2:0]       out_load;
  logic [2:0]       out_clk;
  logic [63:0]      arriving;
  logic [2:0][63:0] behind;

  assign scr_valid = (out_count != 2'd0) & rst_n;
  assign scr_data = out_data[0];
  assign pop = scr_valid & scr_ready;
  assign push = read_pending;
  assign arriving = read_data[read_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign behind[0] = out_data[1];
  assign behind[1] = out_data[2];
  assign behind[2] = arriving;

  // an entry takes the one behind it on a pop, or the arriving word
  for (genvar e = 0; e < 3; e++) begin : g_out
    logic shift;
    logic arrive;

    if (e < 2) begin : g_shift
      assign shift = pop & (out_count > 2'(e + 1));
    end else begin : g_last
      assign shift = 1'b0;
    end
    assign arrive = push & ((out_count - {1'b0, pop}) == 2'(e));
    assign out_load[e] = shift | arrive;

    gmm_clock_gate u_out_gate (
      .clk(clk),
      .enable(out_load[e] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(out_clk[e])
    );

    always_ff @(posedge out_clk[e]) begin
      out_data[e] <= shift ? behind[e] : arriving;
    end
  end

endmodule
