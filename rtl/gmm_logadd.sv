module gmm_logadd (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_set,
  input  logic                   in_kill,
  input  logic [15:0]            in_score,
  input  logic [1:0][3:0]        index_shift,
  input  logic [1:0][31:0][15:0] table_entries,
  output logic                   out_valid,
  output logic [15:0]            out_score
);

  logic [4:1]            valid;
  logic [4:1]            first;
  logic [4:1]            last;
  logic [2:1]            set;
  logic [4:1]            kill;
  logic                  state_killed;
  logic                  state_killed_next;
  logic [5:1]            stage_load;
  logic [5:1]            stage_clk;
  logic [16:0]           difference_next;
  logic [16:0]           difference;
  logic [15:0]           maximum_1;
  logic [15:0]           maximum_2;
  logic [15:0]           maximum_3;
  logic [15:0]           maximum_4;
  logic [15:0]           magnitude;
  logic [15:0]           scaled;
  logic [4:0]            index;
  logic [4:0]            fraction_2;
  logic [4:0]            fraction_3;
  logic                  far;
  logic [31:0][15:0]     entries;
  logic [15:0]           entry_low;
  logic [15:0]           entry_high;
  logic [15:0]           table_low;
  logic [15:0]           table_high;
  logic [20:0]           interpolation_rows [6];
  logic [20:0]           rows_sum;
  logic [20:0]           rows_carry;
  logic [20:0]           interpolation_sum_next;
  logic [20:0]           interpolation_carry_next;
  logic [19:4]           interpolation_sum;
  logic [19:4]           interpolation_carry;
  logic [22:0]           maximum_scaled;
  logic [22:0]           interpolation_sum_wide;
  logic [22:0]           interpolation_carry_wide;
  logic [22:0]           total_sum;
  logic [22:0]           total_carry;
  logic [22:0]           total;
  logic                  overflow;
  logic [15:0]           merged;
  logic [15:0]           running;

  always_comb begin
    stage_load = {valid[4:1], in_valid};
  end

  // valid and tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      set <= '0;
      kill <= '0;
      state_killed <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid <= stage_load[4:1];
      first <= {first[3:1], in_first};
      last <= {last[3:1], in_last};
      set <= {set[1], in_set};
      kill <= {kill[3:1], in_kill};
      if (valid[4]) begin
        state_killed <= state_killed_next;
      end
      out_valid <= valid[4] & last[4];
    end
  end

  // one gate per stage
  for (genvar s = 1; s <= 5; s++) begin : g_stage_gate
    gmm_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[s] | !rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // difference and maximum, the first component replaces the running value
  always_comb begin
    difference_next = {running[15], running} - {in_score[15], in_score};
  end

  always_ff @(posedge stage_clk[1]) begin
    difference <= difference_next;
    maximum_1 <= (in_first | difference_next[16]) ? in_score : running;
  end

  // magnitude and index
  always_comb begin
    magnitude = difference[16] ? 16'(-difference) : difference[15:0];
    scaled = magnitude >> index_shift[set[1]];
  end

  always_ff @(posedge stage_clk[2]) begin
    index <= scaled[9:5];
    fraction_2 <= scaled[4:0];
    far <= first[1] | (|scaled[15:10]);
    maximum_2 <= maximum_1;
  end

  // table read
  always_comb begin
    entries = table_entries[set[2]];
    entry_low = far ? 16'd0 : entries[index];
    entry_high = (far | (index == 5'd31)) ? 16'd0 : entries[5'(index + 5'd1)];
  end

  always_ff @(posedge stage_clk[3]) begin
    table_low <= entry_low;
    table_high <= entry_high;
    fraction_3 <= fraction_2;
    maximum_3 <= maximum_2;
  end

  // interpolation product, 32 c = t0 + sum over k of (r[k] ? t1 : t0) << k
  always_comb begin
    interpolation_rows[0] = 21'(table_low);
    for (int k = 0; k < 5; k++) begin
      interpolation_rows[k+1] = 21'(fraction_3[k] ? table_high : table_low) << k;
    end
  end

  gmm_compressor_4to2 #(.WIDTH(21)) u_rows (
    .a(interpolation_rows[0]),
    .b(interpolation_rows[1]),
    .c(interpolation_rows[2]),
    .d(interpolation_rows[3]),
    .sum(rows_sum),
    .carry(rows_carry)
  );

  gmm_compressor_4to2 #(.WIDTH(21)) u_interpolation (
    .a(rows_sum),
    .b(rows_carry),
    .c(interpolation_rows[4]),
    .d(interpolation_rows[5]),
    .sum(interpolation_sum_next),
    .carry(interpolation_carry_next)
  );

  // the carry row is 0 below bit 4, so bits 3:0 of the sum never carry into the result and are dropped.
  // neither row ever sets bit 20.
  always_ff @(posedge stage_clk[4]) begin
    interpolation_sum <= interpolation_sum_next[19:4];
    interpolation_carry <= interpolation_carry_next[19:4];
    maximum_4 <= maximum_3;
  end

  // final add, (32 h + 32 t0 + r (t1 - t0)) >> 5 limited to 32767
  always_comb begin
    maximum_scaled = {{2{maximum_4[15]}}, maximum_4, 5'd0};
    interpolation_sum_wide = 23'({interpolation_sum, 4'd0});
    interpolation_carry_wide = 23'({interpolation_carry, 4'd0});
    total_sum = maximum_scaled ^ interpolation_sum_wide ^ interpolation_carry_wide;
    total_carry = ((maximum_scaled & interpolation_sum_wide) | (interpolation_carry_wide & (maximum_scaled | interpolation_sum_wide))) << 1;
    total = total_sum + total_carry;
    overflow = !total[22] & (total[21] | total[20]);
    merged = overflow ? 16'h7fff : total[20:5];
    state_killed_next = kill[4] | (state_killed & !first[4]);
  end

  // a killed state reads -32768
  always_ff @(posedge stage_clk[5]) begin
    running <= (last[4] & state_killed_next) ? 16'h8000 : merged;
  end

  always_comb begin
    out_score = running;
  end

endmodule
