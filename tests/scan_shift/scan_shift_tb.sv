// Shift test of the stitched scan chains on the placed netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run together in shift, 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  csch dut (
`include "dut_ports.vh"
  );

  int length [CHAINS];
  int cycles;
  int errors;
  int checked [CHAINS];
  logic invert [CHAINS];
  logic [CHAINS-1:0] applied [MAX_CYCLES];

  initial begin
    logic [30:0] prbs [CHAINS];
    int longest;
    int value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      invert[chain] = length[chain] % 2;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains longer than the bench allows");
      $finish;
    end

    // One PRBS31 per chain, so that a chain of the wrong length, or two chains
    // swapped, can not repeat the expected bits.
    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h1234567 * (chain + 1);
    errors = 0;

    // Bit k enters on edge k and leaves the last flop after edge k + length - 1,
    // inverted once for every flop because the chain links QN to SI.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        applied[edge_count][chain] = prbs[chain][0];
      end
      scan_in = applied[edge_count];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          if (scan_out[chain] !== (applied[edge_count - length[chain] + 1][chain] ^ invert[chain])) begin
            if (errors < 20)
              $display("FAIL chain %0d edge %0d: scan_out %b", chain, edge_count, scan_out[chain]);
            errors++;
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
    $finish;
  end

endmodule
