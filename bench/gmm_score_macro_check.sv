module gmm_score_macro_check;

  // enables at the pins of the two score macros
  logic [1:0] macro_enable;
  logic [1:0] macro_write;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign macro_enable[b] = gmm_slice_tb.dut.u_score_buffer.g_bank[b].u_scores.u_macro.ce_in;
    assign macro_write[b] = gmm_slice_tb.dut.u_score_buffer.g_bank[b].u_scores.u_macro.we_in;
  end

  // the buffer's own events: a word taken at its input one edge earlier is written into the
  // filling macro, and a read for the link is pushed into the output queue at the next edge
  logic word_taken;
  logic buffer_reset;
  logic fill_select;
  logic push;
  logic read_select;

  assign word_taken = gmm_slice_tb.dut.u_score_buffer.word_valid === 1'b1
      && gmm_slice_tb.dut.u_score_buffer.rst_n === 1'b1;
  assign buffer_reset = gmm_slice_tb.dut.u_score_buffer.rst_n === 1'b0;
  assign fill_select = gmm_slice_tb.dut.u_score_buffer.fill_select;
  assign push = gmm_slice_tb.dut.u_score_buffer.read_pending;
  assign read_select = gmm_slice_tb.dut.u_score_buffer.read_select;

  logic word_taken_last = 1'b0;
  logic buffer_reset_last = 1'b0;
  logic [1:0] macro_read_last = '0;
  logic [1:0] macro_read;
  longint writes = 0;
  longint reads = 0;
  longint reads_cut = 0;

  function automatic string macro_name(input int b);
    return $sformatf("u_score_buffer.g_bank[%0d].u_scores", b);
  endfunction

  task automatic report(input int b, input longint cycle, input string event_text);
    $error("score macro %s was enabled at core cycle %0d %s", macro_name(b), cycle, event_text);
    gmm_slice_tb.fail($sformatf("score macro enabled without a write or a read for the link, %s", macro_name(b)));
  endtask

  always @(posedge gmm_slice_tb.core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (macro_read_last[b] && (push !== 1'b1 || read_select !== 1'(b))) begin
        report(b, gmm_slice_tb.core_cycles - 1, "for a read and its word was not pushed to the link at the next edge");
      end
    end

    macro_read = '0;
    for (int b = 0; b < 2; b++) begin
      if (macro_enable[b] === 1'b1 && macro_write[b] === 1'b1) begin
        writes++;
        if (!word_taken_last || fill_select !== 1'(b)) begin
          report(b, gmm_slice_tb.core_cycles, "for a write and no word was written into it");
        end
      // The drain side keeps its state up to the first edge of a core reset and reads there, and the
      // reset drops that word with the output queue, so such a read is accepted once per reset.
      end else if (macro_enable[b] === 1'b1 && macro_write[b] === 1'b0 && buffer_reset && !buffer_reset_last) begin
        reads_cut++;
      end else if (macro_enable[b] === 1'b1 && macro_write[b] === 1'b0) begin
        reads++;
        macro_read[b] = 1'b1;
      end else if (macro_enable[b] !== 1'b0 && gmm_slice_tb.core_cycles > 2) begin
        report(b, gmm_slice_tb.core_cycles, $sformatf("with unknown pins, ce_in %b and we_in %b", macro_enable[b],
                                                      macro_write[b]));
      end
    end
    macro_read_last <= macro_read;
    word_taken_last <= word_taken;
    buffer_reset_last <= buffer_reset;
  end

  final begin
    $display("%0d score macro enables checked, %0d writes, %0d reads for the link and %0d reads cut by a reset",
             writes + reads + reads_cut, writes, reads, reads_cut);
  end

endmodule

bind gmm_slice_tb gmm_score_macro_check u_score_macro_check ();
