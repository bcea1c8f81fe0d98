module gmm_prm_parser (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    fifo_valid,
  input  logic [256:0]            fifo_data,
  output logic                    fifo_read,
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

  import gmm_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_LOW,
    TABLE_HIGH,
    DATA
  } state_t;

  state_t state;

  // header checks made on the way into the holding register
  logic [3:0]   next_type;
  logic [15:0]  next_length;
  logic [5:0]   next_mixtures;
  logic [6:0]   next_gaussians;
  logic [8:0]   next_words_plus_one;
  logic [7:0]   next_words;
  logic         next_layout_ok;
  logic         next_scaling_ok;
  logic         next_table_ok;
  logic         next_set_ok;

  assign next_type = fifo_data[3:0];
  assign next_length = fifo_data[23:8];
  assign next_mixtures = fifo_data[37:32];
  assign next_gaussians = fifo_data[38:32];
  assign next_words_plus_one = {2'b00, next_gaussians} + {next_gaussians, 2'b00} + 9'd1;
  assign next_words = next_words_plus_one[8:1];

  assign next_layout_ok = (next_type == PACKET_LAYOUT) && (next_length == 16'd0)
                       && (next_mixtures != 6'd0) && (next_mixtures <= 6'd32);
  assign next_scaling_ok = (next_type == PACKET_SCALING) && (next_length == 16'd0);
  assign next_table_ok = (next_type == PACKET_TABLE) && (next_length == 16'd2);
  assign next_set_ok = (next_type == PACKET_SET) && (next_gaussians != 7'd0)
                    && (next_gaussians <= 7'd102)
                    && (next_length == {8'd0, next_words});

  // holding register
  logic         hold_valid;
  logic [255:0] hold_data;
  logic         hold_first;
  logic         hold_layout_ok;
  logic         hold_scaling_ok;
  logic         hold_table_ok;
  logic         hold_set_ok;
  logic         hold_consume;
  logic         hold_clk;

  assign fifo_read = fifo_valid & (!hold_valid | hold_consume);

  gmm_clock_gate u_hold_gate (
    .clk(clk),
    .enable(fifo_read | !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= fifo_data[255:0];
    hold_first <= fifo_data[256];
    hold_layout_ok <= next_layout_ok;
    hold_scaling_ok <= next_scaling_ok;
    hold_table_ok <= next_table_ok;
    hold_set_ok <= next_set_ok;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (!hold_valid || hold_consume) begin
      hold_valid <= fifo_valid;
    end
  end

  // stream configuration
  logic [5:0]        stream_mixtures;
  logic [7:0]        stream_slots;
  logic [4:0]        stream_distance_shift;
  logic [3:0]        stream_index_shift;
  logic [31:0][15:0] stream_table;
  logic              have_layout;
  logic              have_scaling;
  logic              have_table;
  logic              have_last;
  logic [7:0]        last_number;

  // working sets
  logic [1:0] loaded;
  logic [1:0] taken;
  logic       fill_set;
  logic [7:0] row;
  logic [7:0] last_row;

  logic header;
  logic body;
  logic set_wanted;
  logic set_accept;
  logic set_done;
  logic table_low_write;
  logic table_high_write;

  assign header = hold_valid & hold_first;
  assign body = hold_valid & !hold_first;
  assign set_wanted = hold_set_ok & have_layout & have_scaling & have_table
                    & !(have_last & (hold_data[47:40] == last_number));
  assign set_accept = header & set_wanted & !loaded[fill_set];
  assign hold_consume = !(header & set_wanted & loaded[fill_set]);
  assign set_done = body & (state == DATA) & (row == last_row);
  assign table_low_write = body & (state == TABLE_LOW);
  assign table_high_write = body & (state == TABLE_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (header) begin
      if (hold_table_ok) begin
        state <= TABLE_LOW;
      end else if (set_accept) begin
        state <= DATA;
      end else begin
        state <= IDLE;
      end
    end else if (body) begin
      case (state)
        TABLE_LOW: state <= TABLE_HIGH;
        TABLE_HIGH: state <= IDLE;
        DATA: state <= set_done ? IDLE : DATA;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_layout <= 1'b0;
      have_scaling <= 1'b0;
      have_table <= 1'b0;
      have_last <= 1'b0;
      last_number <= 8'd0;
      stream_mixtures <= 6'd1;
      stream_slots <= 8'd0;
      stream_distance_shift <= 5'd0;
      stream_index_shift <= 4'd0;
      loaded <= 2'b00;
      taken <= 2'b00;
      fill_set <= 1'b0;
      score_set <= 1'b0;
      row <= 8'd0;
      last_row <= 8'd0;
    end else begin
      if (header && hold_layout_ok) begin
        stream_mixtures <= hold_data[37:32];
        stream_slots <= hold_data[47:40];
        have_layout <= 1'b1;
      end

      if (header && hold_scaling_ok) begin
        stream_distance_shift <= hold_data[36:32];
        stream_index_shift <= hold_data[43:40];
        have_scaling <= 1'b1;
      end

      if (table_high_write) begin
        have_table <= 1'b1;
      end

      if (set_accept) begin
        row <= 8'd0;
        last_row <= hold_data[15:8] - 8'd1;
      end else if (body && state == DATA) begin
        row <= row + 8'd1;
      end

      if (set_done) begin
        loaded[fill_set] <= 1'b1;
        fill_set <= !fill_set;
        last_number <= set_number[fill_set];
        have_last <= 1'b1;
      end

      if (take) begin
        taken[score_set] <= 1'b1;
        score_set <= !score_set;
      end

      if (release_valid) begin
        loaded[release_set] <= 1'b0;
        taken[release_set] <= 1'b0;
      end
    end
  end

  assign score_ready = loaded[score_set] & !taken[score_set];
  assign config_change = set_accept;

  // correction table, one gate per payload beat
  logic table_low_clk;
  logic table_high_clk;

  gmm_clock_gate u_table_low_gate (
    .clk(clk),
    .enable(table_low_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(table_low_clk)
  );

  gmm_clock_gate u_table_high_gate (
    .clk(clk),
    .enable(table_high_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(table_high_clk)
  );

  logic [255:0] table_low;
  logic [255:0] table_high;

  always_ff @(posedge table_low_clk) begin
    table_low <= hold_data;
  end

  always_ff @(posedge table_high_clk) begin
    table_high <= hold_data;
  end

  assign stream_table = {table_high, table_low};

  // copy of the stream configuration per working set, taken at the set header
  logic [7:0] margin;

  assign margin = {1'b0, hold_data[38:32]} - {2'b00, stream_mixtures};

  for (genvar s = 0; s < 2; s++) begin : g_copy
    logic copy_clk;

    gmm_clock_gate u_copy_gate (
      .clk(clk),
      .enable((set_accept && fill_set == s) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    logic [5:0]        copy_mixtures;
    logic [7:0]        copy_slots;
    logic [7:0]        copy_margin;
    logic [7:0]        copy_number;
    logic [4:0]        copy_distance_shift;
    logic [3:0]        copy_index_shift;
    logic [31:0][15:0] copy_table;

    always_ff @(posedge copy_clk) begin
      copy_mixtures <= stream_mixtures;
      copy_slots <= stream_slots;
      copy_margin <= margin;
      copy_number <= hold_data[47:40];
      copy_distance_shift <= stream_distance_shift;
      copy_index_shift <= stream_index_shift;
      copy_table <= stream_table;
    end

    assign mixtures[s] = copy_mixtures;
    assign slots[s] = copy_slots;
    assign gaussian_margin[s] = copy_margin;
    assign set_number[s] = copy_number;
    assign distance_shift[s] = copy_distance_shift;
    assign index_shift[s] = copy_index_shift;
    assign table_entries[s] = copy_table;
  end

  // bank write
  logic write_clk;

  assign write_valid = body & (state == DATA);
  assign write_set = fill_set;
  assign write_row = row;

  gmm_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= hold_data;
  end

endmodule
