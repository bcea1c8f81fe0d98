`timescale 1ns/1ps

module gmm_slice_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         frm_valid = 1'b0;
  logic         frm_ready;
  logic [63:0]  frm_data = '0;
  logic         frm_last = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_data = '0;
  logic         scr_valid;
  logic         scr_ready = 1'b0;
  logic [63:0]  scr_data;
  logic         prm_valid = 1'b0;
  logic         prm_ready;
  logic [255:0] prm_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  gmm_slice dut (.*);

  // expected chains, from the netlist
  int length [CHAINS];
  int parity [CHAINS];
  int margin = 64;
  int seed = 1;
  real fab_offset_ns = 3.0;
  int longest;
  int cycles;

  // each chain's stream: a walking one for the first half of the longest chain, then random bits
  bit stream [CHAINS][2 * MAX_LENGTH + 1024];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("parity_%0d=%%d", chain), parity[chain])) begin
        $error("no +length_%0d or +parity_%0d", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fab_offset_ns=%f", fab_offset_ns));
    if (longest < 1 || longest > MAX_LENGTH || margin < 1 || margin > 1024 || fab_offset_ns < 0.0 ||
        fab_offset_ns >= PERIOD_NS / 2) begin
      $error("chain length %0d, margin %0d or fabric clock offset %.2f ns out of range", longest, margin,
             fab_offset_ns);
      $display("SCAN FAIL");
      $finish;
    end
    cycles = 2 * longest + margin;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < longest / 2) begin
          stream[chain][bit_index] = (bit_index % 17) == chain;
        end else begin
          stream[chain][bit_index] = $urandom_range(1);
        end
      end
    end
  end

  // clocks
  // The fabric clock may lag the core clock (+fab_offset_ns). A chain that passes from core to fabric
  // flops then loses a bit unless its lockup latch holds it through the core clock's high phase.
  initial begin
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    #(fab_offset_ns);
    forever #(PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  // shift
  // Both resets stay asserted: only the reset synchronizers take them, and they are on no chain.
  // Each bit is driven and each output sampled at the core clock's falling edge, so a bit driven
  // at edge n must appear at edge n + length, and the chain's flops are unknown before that.
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (edge_index < length[chain]) begin
          expected = 1'bx;
        end else begin
          expected = stream[chain][edge_index - length[chain]] ^ parity[chain][0];
        end
        if (scan_out[chain] !== expected && !(expected === 1'bx && $isunknown(scan_out[chain]))) begin
          if (errors[chain] == 0) begin
            first_error[chain] = edge_index;
            $display("chain %0d: edge %0d: scan_out is %b, expected %b", chain, edge_index, scan_out[chain],
                     expected);
          end
          errors[chain]++;
        end
        checked[chain]++;
        if (edge_index < cycles) begin
          scan_in[chain] = stream[chain][edge_index];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, parity %0d, %0d edges checked, %0d errors%s", chain, length[chain],
               parity[chain], checked[chain], errors[chain], errors[chain] == 0 ? "" :
               $sformatf(" from edge %0d", first_error[chain]));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $error("chain %0d failed", chain);
        $display("SCAN FAIL");
        $finish;
      end
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (2 * MAX_LENGTH + 2048));
    $error("watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
