module gmm_bank_read_check;

  // reads at the macro pins, bank 4s+2p+h for set s, pair p and half h
  logic [7:0] bank_read;
  logic [7:0] bank_read_last = '0;
  longint reads = 0;

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign bank_read[4 * s + h] =
          gmm_slice_tb.dut.g_set[s].u_west.g_half[h].u_bank.u_macro.ce_in === 1'b1
          && gmm_slice_tb.dut.g_set[s].u_west.g_half[h].u_bank.u_macro.we_in === 1'b0;
      assign bank_read[4 * s + 2 + h] =
          gmm_slice_tb.dut.g_set[s].u_east.g_half[h].u_bank.u_macro.ce_in === 1'b1
          && gmm_slice_tb.dut.g_set[s].u_east.g_half[h].u_bank.u_macro.we_in === 1'b0;
    end
  end

  // capture registers
  logic [1:0] capture;
  logic capture_set;

  assign capture[0] = gmm_slice_tb.dut.u_operand_select.u_west_gate.enable;
  assign capture[1] = gmm_slice_tb.dut.u_operand_select.u_east_gate.enable;
  assign capture_set = gmm_slice_tb.dut.u_operand_select.tags[1].set;

  function automatic string bank_name(input int bank);
    return $sformatf("g_set[%0d].%s.g_half[%0d]", bank / 4, bank % 4 < 2 ? "u_west" : "u_east", bank % 2);
  endfunction

  // each read captured at the next edge
  always @(posedge gmm_slice_tb.core_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_read_last[bank]) begin
        reads++;
        if (capture[bank % 4 / 2] !== 1'b1 || capture_set !== 1'(bank / 4)) begin
          $error("bank %s was read at core cycle %0d and its word was not captured at the next edge",
                 bank_name(bank), gmm_slice_tb.core_cycles - 1);
          gmm_slice_tb.fail($sformatf("bank read without a capture, %s", bank_name(bank)));
        end
      end
    end
    bank_read_last <= bank_read;
  end

  final begin
    $display("%0d bank reads checked", reads);
  end

endmodule

bind gmm_slice_tb gmm_bank_read_check u_bank_read_check ();
