// Shift testbench for the scan chains of a gate netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LONGEST and chain_length()
  `include "scan_shift_chains.svh"

  localparam int PERIOD = 10;
  localparam int FLUSH = LONGEST + 8;
  localparam int PATTERN_CYCLES = 28;
  localparam int CYCLES = 2 * FLUSH + PATTERN_CYCLES;
  localparam logic [6:0] PATTERN = 7'b1100101;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                mismatches [CHAINS];
  int                unknowns [CHAINS];

  always #(PERIOD / 2) clock = ~clock;

  // Every clock port on the one clock, scan_en, test_mode and the resets high, the other inputs low
  `include "scan_shift_dut.svh"

  // STIMULUS
  // Zeros, then the pattern, then ones, the same on every chain.
  function automatic logic stimulus(input int cycle);
    if (cycle < FLUSH)
      return 1'b0;
    if (cycle < FLUSH + PATTERN_CYCLES)
      return PATTERN[6 - (cycle - FLUSH) % 7];
    return 1'b1;
  endfunction

  // CHECK
  // After the rising edge of a cycle, a chain of n flops shows the bit shifted in n - 1 cycles before, inverted once
  // for every flop because the scan flops have only an inverting output.
  task automatic check(input int cycle);
    int   source;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = cycle - chain_length(chain) + 1;
      if (source >= 0) begin
        expected = stimulus(source) ^ (chain_length(chain) % 2 == 1);
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain]++;
          if (mismatches[chain] <= 3)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, away from the rising edge that shifts.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle > 0)
        check(cycle - 1);
      scan_in = {CHAINS{stimulus(cycle)}};
    end
    @(negedge clock);
    check(CYCLES - 1);

    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] == 0)
        $display("SHIFT PASS chain %0d length %0d cycles %0d", chain, chain_length(chain), CYCLES);
      else
        $display("SHIFT FAIL chain %0d: %0d mismatches, %0d of them unknown", chain, mismatches[chain],
                 unknowns[chain]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
