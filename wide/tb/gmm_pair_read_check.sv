module gmm_pair_read_check;

  // reads at the macro pins, macro 2s+p for set s and pair p (0 west, 1 east)
  logic [3:0] macro_read;
  logic [3:0] macro_read_last = '0;
  longint reads = 0;

  for (genvar s = 0; s < 2; s++) begin : g_set
    assign macro_read[2 * s] =
        gmm_slice_tb.dut.g_set[s].u_west.u_bank.u_macro.ce_in === 1'b1
        && gmm_slice_tb.dut.g_set[s].u_west.u_bank.u_macro.we_in === 1'b0;
    assign macro_read[2 * s + 1] =
        gmm_slice_tb.dut.g_set[s].u_east.u_bank.u_macro.ce_in === 1'b1
        && gmm_slice_tb.dut.g_set[s].u_east.u_bank.u_macro.we_in === 1'b0;
  end

  // capture registers
  logic [1:0] capture;
  logic capture_set;

  assign capture[0] = gmm_slice_tb.dut.u_operand_select.u_west_gate.enable;
  assign capture[1] = gmm_slice_tb.dut.u_operand_select.u_east_gate.enable;
  assign capture_set = gmm_slice_tb.dut.u_operand_select.tags[1].set;

  function automatic string macro_name(input int m);
    return $sformatf("g_set[%0d].%s", m / 2, m % 2 == 0 ? "u_west" : "u_east");
  endfunction

  // each read captured at the next edge
  always @(posedge gmm_slice_tb.core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (macro_read_last[m]) begin
        reads++;
        if (capture[m % 2] !== 1'b1 || capture_set !== 1'(m / 2)) begin
          $error("pair macro %s was read at core cycle %0d and its word was not captured at the next edge",
                 macro_name(m), gmm_slice_tb.core_cycles - 1);
          gmm_slice_tb.fail($sformatf("pair macro read without a capture, %s", macro_name(m)));
        end
      end
    end
    macro_read_last <= macro_read;
  end

  final begin
    $display("%0d pair macro reads checked", reads);
  end

endmodule

bind gmm_slice_tb gmm_pair_read_check u_pair_read_check ();
