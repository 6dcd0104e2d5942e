// Shift test of an ntm_probe or ntm_top netlist: a random pattern through each scan chain.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam int MAX_CYCLES = 1 << 16;

  logic              noc_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode at 100 MHz. The wrapper, written by scan_shift.py for the netlist under test, gives both
  // clocks this one, holds scan enable and test mode high and every functional input idle.
  always #5 noc_clk = ~noc_clk;

  scan_shift_dut dut (
    .clk      (noc_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAINS
  // Each chain's length and whether it inverts come from the trace of the netlist.
  int length [CHAINS];
  int invert [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int seed = 1;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN SHIFT FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      cycles = (length[chain] + 64 > cycles) ? length[chain] + 64 : cycles;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains longer than the bench holds");
      $finish;
    end

    // SHIFT
    // The bit driven before edge k reaches scan_out after edge k + length - 1. At least 65 bits
    // pass through every flop of every chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = pattern[cycle];
      @(posedge noc_clk);
      @(negedge noc_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          logic expected;
          expected = pattern[cycle - length[chain] + 1][chain] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: scan_out is %b, expected %b, at cycle %0d", chain, scan_out[chain], expected, cycle);
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      errors += mismatches[chain];
      errors += (compared[chain] == 0);
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
