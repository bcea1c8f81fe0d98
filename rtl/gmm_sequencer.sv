module gmm_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req_valid,
  output logic            req_ready,
  input  logic [63:0]     req_data,
  input  logic            set_ready,
  input  logic            set_index,
  output logic            set_take,
  input  logic            config_change,
  input  logic            config_set,
  input  logic [1:0][5:0] mixtures,
  input  logic [1:0][7:0] slots,
  input  logic [1:0][7:0] gaussian_margin,
  input  logic [1:0][7:0] set_number,
  input  logic            frames_ready,
  input  logic            frames_half,
  input  logic [2:0]      frames_groups,
  output logic            frames_take,
  input  logic            frame_write_hold,
  input  logic            slot_free,
  output logic            reserve,
  input  logic            word_written,
  output logic            release_handover,
  output logic            busy,
  output logic            set_release,
  output logic            set_release_index,
  output logic            frames_release,
  output logic            frames_release_half,
  output logic            issue_valid,
  output logic [7:0]      issue_row,
  output logic            issue_pair,
  output logic            issue_set,
  output logic [5:0]      issue_frame_address,
  output logic [2:0]      issue_chunk,
  output logic            issue_first,
  output logic            issue_last,
  output logic            issue_kill
);

  localparam int QUEUE_DEPTH = 4;

  // request input register
  logic       ready_q;
  logic       input_valid;
  logic [7:0] input_slot;
  logic [7:0] input_number;
  logic       input_set_release;
  logic       input_frames_release;
  logic       input_no_state;
  logic [9:0] input_slot_triple;

  assign req_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      input_slot <= req_data[7:0];
      input_number <= req_data[15:8];
      input_set_release <= req_data[61];
      input_frames_release <= req_data[62];
      input_no_state <= req_data[63];
    end
  end

  assign input_slot_triple = {2'b00, input_slot} + {1'b0, input_slot, 1'b0};

  // request queue
  typedef struct packed {
    logic [7:0] slot;
    logic [9:0] slot_triple;
    logic [7:0] number;
    logic       set_release;
    logic       frames_release;
    logic       no_state;
  } request_t;

  request_t   queue [QUEUE_DEPTH];
  request_t   head;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;
  logic [2:0] occupancy;

  assign head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (input_valid) begin
      queue[queue_write] <= '{
        slot: input_slot,
        slot_triple: input_slot_triple,
        number: input_number,
        set_release: input_set_release,
        frames_release: input_frames_release,
        no_state: input_no_state
      };
    end
  end

  // ready counts a possible beat at the port as already taken
  assign occupancy = queue_count + {2'b00, input_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (input_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, input_valid} - {2'b00, queue_pop};
      ready_q <= (occupancy + {2'b00, ready_q} - {2'b00, queue_pop}) <= 3'(QUEUE_DEPTH - 1);
    end
  end

  // state base s*M by shift and add, two bits of M per cycle, for both
  // working sets, while the request before it issues
  logic       prepare_valid;
  logic [7:0] prepare_slot;
  logic [9:0] prepare_slot_triple;
  logic [7:0] prepare_number;
  logic       prepare_set_release;
  logic       prepare_frames_release;
  logic       prepare_no_state;
  logic [1:0] prepare_step;
  logic       prepare_done;
  logic [1:0][13:0] product;
  logic       config_change_q;
  logic       config_set_q;
  logic [1:0][8:0]  base;
  logic [1:0]       scored;
  logic       prepare_leave;
  logic       prepare_restart;

  function automatic logic [9:0] partial(input logic [1:0] digit, input logic [7:0] slot,
                                         input logic [9:0] slot_triple);
    case (digit)
      2'd0: partial = 10'd0;
      2'd1: partial = {2'b00, slot};
      2'd2: partial = {1'b0, slot, 1'b0};
      default: partial = slot_triple;
    endcase
  endfunction

  assign queue_pop = (queue_count != 3'd0) & (!prepare_valid | prepare_leave);
  // A set header changes the copy of the working set it is accepted into, in
  // this cycle, so the preparation restarts one cycle later, and only when that
  // copy is the working set the prepared request is scored against. That set
  // cannot change while the request waits: a set is taken only as the prepared
  // request leaves.
  assign prepare_restart = prepare_valid & !prepare_leave & config_change_q
                         & (config_set_q == set_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_change_q <= 1'b0;
    end else begin
      config_change_q <= config_change;
    end
  end

  always_ff @(posedge clk) begin
    config_set_q <= config_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      prepare_step <= 2'd0;
      prepare_done <= 1'b0;
    end else begin
      if (queue_pop) begin
        prepare_valid <= 1'b1;
        prepare_step <= 2'd1;
        prepare_done <= 1'b0;
      end else if (prepare_leave) begin
        prepare_valid <= 1'b0;
        prepare_done <= 1'b0;
      end else if (prepare_restart) begin
        prepare_step <= 2'd1;
        prepare_done <= 1'b0;
      end else if (prepare_step == 2'd3) begin
        prepare_step <= 2'd0;
        prepare_done <= 1'b1;
      end else if (prepare_step != 2'd0) begin
        prepare_step <= prepare_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      prepare_slot <= head.slot;
      prepare_slot_triple <= head.slot_triple;
      prepare_number <= head.number;
      prepare_set_release <= head.set_release;
      prepare_frames_release <= head.frames_release;
      prepare_no_state <= head.no_state;
    end
  end

  // the next addend is registered so that each step is one plain add
  logic             adding;
  logic [1:0][13:0] addend;
  logic [1:0][8:0]  base_next;
  logic [1:0]       scored_next;
  logic [1:0][8:0]  base_now;
  logic [1:0]       scored_now;

  assign adding = prepare_step[0] ^ prepare_step[1];

  for (genvar s = 0; s < 2; s++) begin : g_product
    always_ff @(posedge clk) begin
      if (queue_pop) begin
        product[s] <= {4'b0000, partial(mixtures[s][1:0], head.slot, head.slot_triple)};
        addend[s] <= {2'b00, partial(mixtures[s][3:2], head.slot, head.slot_triple), 2'b00};
      end else if (prepare_restart) begin
        product[s] <= {4'b0000, partial(mixtures[s][1:0], prepare_slot, prepare_slot_triple)};
        addend[s] <= {2'b00, partial(mixtures[s][3:2], prepare_slot, prepare_slot_triple), 2'b00};
      end else if (adding) begin
        product[s] <= product[s] + addend[s];
        addend[s] <= {partial(mixtures[s][5:4], prepare_slot, prepare_slot_triple), 4'b0000};
      end
    end

    // scored when N matches, s < S and (s+1)M <= G
    assign base_next[s] = product[s][8:0] + {product[s][6:0], 2'b00};
    assign scored_next[s] = (prepare_number == set_number[s])
                          & (prepare_slot < slots[s])
                          & !gaussian_margin[s][7]
                          & (product[s] <= {7'd0, gaussian_margin[s][6:0]});

    always_ff @(posedge clk) begin
      if (prepare_step == 2'd3) begin
        base[s] <= base_next[s];
        scored[s] <= scored_next[s];
      end
    end

    assign base_now[s] = (prepare_step == 2'd3) ? base_next[s] : base[s];
    assign scored_now[s] = (prepare_step == 2'd3) ? scored_next[s] : scored[s];
  end

  // first issue of the prepared request for the current working set, chosen
  // a cycle ahead to keep the working set select off the issue path
  logic       chosen_set;
  logic       chosen_kill;
  logic [8:0] chosen_base;
  logic [4:0] chosen_mixture_last;

  always_ff @(posedge clk) begin
    chosen_set <= set_index;
    chosen_kill <= !scored_now[set_index];
    chosen_base <= scored_now[set_index] ? base_now[set_index] : 9'd0;
    chosen_mixture_last <= scored_now[set_index] ? 5'(mixtures[set_index] - 6'd1) : 5'd0;
  end

  // release tokens, applied once every earlier word has been written
  typedef struct packed {
    logic       set_release;
    logic       set_index;
    logic       frames_release;
    logic       frames_half;
    logic       words;
    logic [9:0] mark;
    logic [9:0] mark_before;
  } token_t;

  localparam int TOKENS = 4;

  token_t     tokens [TOKENS];
  token_t     token_head;
  logic [1:0] token_write;
  logic [1:0] token_read;
  logic [2:0] token_count;
  logic       token_push;
  token_t     token_new;
  logic       token_apply;
  logic [9:0] committed;
  logic [9:0] written;

  assign token_head = tokens[token_read];

  // a token falls due with the last word of its own request
  assign token_apply = (token_count != 3'd0)
                     & (token_head.words ? (word_written & (written == token_head.mark_before))
                                         : (written == token_head.mark));
  assign release_handover = token_apply & token_head.words;

  always_ff @(posedge clk) begin
    if (token_push) begin
      tokens[token_write] <= token_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_write <= 2'd0;
      token_read <= 2'd0;
      token_count <= 3'd0;
      written <= 10'd0;
      set_release <= 1'b0;
      frames_release <= 1'b0;
    end else begin
      if (token_push) begin
        token_write <= token_write + 2'd1;
      end
      if (token_apply) begin
        token_read <= token_read + 2'd1;
      end
      token_count <= token_count + {2'b00, token_push} - {2'b00, token_apply};
      written <= written + {9'd0, word_written};
      set_release <= token_apply & token_head.set_release;
      frames_release <= token_apply & token_head.frames_release;
    end
  end

  always_ff @(posedge clk) begin
    set_release_index <= token_head.set_index;
    frames_release_half <= token_head.frames_half;
  end

  // execution
  logic       exec_active;
  logic       exec_kill;
  logic       exec_set;
  logic [8:0] exec_base;
  logic [4:0] exec_mixture_last;
  logic [2:0] exec_group_last;
  logic [8:0] word;
  logic [4:0] mixture;
  logic [2:0] group;
  logic [5:0] frame_base;
  logic       mixture_last;
  logic       group_last;
  logic       flags;
  logic       token_space;
  logic       start;
  logic       release_only;
  logic       group_next;
  logic       advance;
  logic       finish;

  assign flags = prepare_set_release | prepare_frames_release;
  assign token_space = (token_count != 3'(TOKENS));

  assign start = prepare_valid & !prepare_no_state & prepare_done & (chosen_set == set_index)
               & !exec_active & set_ready & frames_ready & slot_free & !frame_write_hold
               & (!flags | token_space);
  assign release_only = prepare_valid & prepare_no_state
                      & (!prepare_set_release | set_ready)
                      & (!prepare_frames_release | frames_ready)
                      & (!flags | token_space);
  assign prepare_leave = start | release_only;

  assign set_take = (start | release_only) & prepare_set_release;
  assign frames_take = (start | release_only) & prepare_frames_release;

  assign token_push = (start | release_only) & flags;
  assign token_new = '{
    set_release: prepare_set_release,
    set_index: set_index,
    frames_release: prepare_frames_release,
    frames_half: frames_half,
    words: start,
    mark: start ? committed + {7'd0, frames_groups} : committed,
    mark_before: committed + {7'd0, frames_groups} - 10'd1
  };

  // one chunk per cycle, and a new group needs a free score slot
  assign group_next = (issue_chunk == 3'd4) & mixture_last;
  assign advance = exec_active & !frame_write_hold & (!group_next | slot_free);
  assign finish = advance & (issue_chunk == 3'd3) & mixture_last & group_last;

  assign reserve = start | (advance & group_next);
  assign busy = exec_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_active <= 1'b0;
      issue_valid <= 1'b0;
      committed <= 10'd0;
    end else begin
      issue_valid <= start | advance;
      if (start) begin
        exec_active <= 1'b1;
        committed <= committed + {7'd0, frames_groups};
      end else if (finish) begin
        exec_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exec_kill <= chosen_kill;
      exec_set <= chosen_set;
      exec_base <= chosen_base;
      exec_mixture_last <= chosen_mixture_last;
      exec_group_last <= frames_groups - 3'd1;
      word <= chosen_base;
      issue_chunk <= 3'd0;
      mixture <= 5'd0;
      group <= 3'd0;
      frame_base <= {frames_half, 5'd0};
      issue_frame_address <= {frames_half, 5'd0};
      issue_first <= 1'b1;
      mixture_last <= (chosen_mixture_last == 5'd0);
      group_last <= (frames_groups == 3'd1);
    end else if (advance) begin
      if (issue_chunk != 3'd4) begin
        issue_chunk <= issue_chunk + 3'd1;
        word <= word + 9'd1;
        issue_frame_address <= issue_frame_address + 6'd1;
      end else if (!mixture_last) begin
        issue_chunk <= 3'd0;
        word <= word + 9'd1;
        mixture <= mixture + 5'd1;
        issue_frame_address <= frame_base;
        issue_first <= 1'b0;
        mixture_last <= (mixture + 5'd1 == exec_mixture_last);
      end else begin
        issue_chunk <= 3'd0;
        word <= exec_base;
        mixture <= 5'd0;
        group <= group + 3'd1;
        frame_base <= frame_base + 6'd5;
        issue_frame_address <= frame_base + 6'd5;
        issue_first <= 1'b1;
        mixture_last <= (exec_mixture_last == 5'd0);
        group_last <= (group + 3'd1 == exec_group_last);
      end
    end
  end

  assign issue_row = word[8:1];
  assign issue_pair = word[0];
  assign issue_set = exec_set;
  assign issue_last = mixture_last;
  assign issue_kill = exec_kill;

endmodule
