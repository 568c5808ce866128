// Scan shift through every chain of a netlist, with scan_en held high
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_pkg::*;

  // Three phases of BOUND cycles each: zeros to fill the chains from X, a
  // walking one that gives each chain's length, then pseudo-random bits.
  localparam int CYCLES = 3 * BOUND;

  logic              clock = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;

  bit          shifted [CHAINS][CYCLES];
  logic        settled [CHAINS];
  int          length [CHAINS];
  int          unknown [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          random_compared [CHAINS];
  logic [31:0] pattern [CHAINS];

  scan_shift_dut dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // 100 MHz shift clock
  always #5 clock = ~clock;

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic logic next_bit(int chain, int cycle);
    if (cycle < BOUND)
      return 1'b0;
    if (cycle < 2 * BOUND)
      return cycle == BOUND;
    return pattern[chain][0];
  endfunction

  initial begin
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] next;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      unknown[chain] = 0;
      mismatches[chain] = 0;
      compared[chain] = 0;
      random_compared[chain] = 0;
      pattern[chain] = 32'h0000_ace1 + chain * 32'h9e37_79b9;
    end

    // Each cycle samples scan_out at the falling edge, before the next bit
    // goes in, so a bit put in at cycle c leaves a chain of n flops at c + n.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      observed = chain_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        next[chain] = next_bit(chain, cycle);
        shifted[chain][cycle] = next[chain];
        if (cycle >= 2 * BOUND)
          pattern[chain] = next_pattern(pattern[chain]);

        if (cycle == BOUND)
          settled[chain] = observed[chain];
        if (cycle < BOUND)
          continue;

        if ($isunknown(observed[chain]))
          unknown[chain]++;
        if (length[chain] < 0 && !$isunknown(settled[chain]) && observed[chain] !== settled[chain])
          length[chain] = cycle - BOUND;
        if (length[chain] >= 0) begin
          compared[chain]++;
          if (cycle - length[chain] >= 2 * BOUND)
            random_compared[chain]++;
          if (observed[chain] !== shifted[chain][cycle - length[chain]])
            mismatches[chain]++;
        end
      end
      chain_in = next;
    end

    // Results, one line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      bit good;
      polarity = $isunknown(settled[chain]) ? "unknown" : settled[chain] ? "inverted" : "true";
      good = polarity == "true" && length[chain] >= 0 && unknown[chain] == 0 && mismatches[chain] == 0
             && random_compared[chain] > 0;
      failed += !good;
      $display("scan chain %0d: length %s, polarity %s, unknown %0d, mismatches %0d, compared %0d, random %0d, %s",
               chain, length[chain] >= 0 ? $sformatf("%0d", length[chain]) : "none", polarity,
               unknown[chain], mismatches[chain], compared[chain], random_compared[chain],
               good ? "PASS" : "FAIL");
    end
    $display("scan shift done");
    if (failed > 0)
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
