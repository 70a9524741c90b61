`timescale 1ns/10ps

module gpf_scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 34;
`else
  localparam int Chains = 8;
`endif
  localparam int Margin = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = 'x;
  wire  [Chains-1:0] scan_out;

  // shift mode: both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // functional ports stay open: in shift mode every scan flop reads SI
  /* verilator lint_off PINMISSING */
`ifdef SCAN_TOP
  gpf_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .hclk(hclk),
    .hresetn(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  gpf_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif
  /* verilator lint_on PINMISSING */

  int length [Chains];
  int first_known [Chains];
  int mismatches [Chains];
  logic pattern [Chains][$];
  logic [31:0] lfsr [Chains];

  initial begin
    int cycles;
    int failed;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      end
      cycles = (length[chain] + Margin > cycles) ? length[chain] + Margin : cycles;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end

    // Each cycle reads scan_out in the low phase, after the lockup latch has opened, and then sets scan_in
    // for the next rising edge. A chain of N flops returns the bit given before edge t after edge t + N.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < Chains; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            end
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0 && first_known[chain] == length[chain]) begin
        $display("PASS chain %0d: %0d flops, pattern out after %0d cycles, %0s", chain, length[chain],
                 first_known[chain], length[chain][0] ? "inverted" : "true");
      end else begin
        $display("FAIL chain %0d: %0d flops expected, first known output after %0d cycles, %0d mismatches", chain,
                 length[chain], first_known[chain], mismatches[chain]);
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", Chains - failed, failed);
    if (failed > 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
