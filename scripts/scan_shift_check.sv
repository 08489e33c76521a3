// ============================================================================
// scan_shift_check.sv  Scan clock, shift pattern and chain comparison
// ============================================================================

module scan_shift_check #(
  parameter int CHAINS = 12
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Scan clock, 100 MHz
  initial begin
    scan_clk = 1'b0;
    forever begin
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  end

  logic [11:0]       expected [CHAINS];
  logic [CHAINS-1:0] applied  [$];
  int                delay    [CHAINS];
  logic              inverted [CHAINS];
  int                checked  [CHAINS];
  int                misses   [CHAINS];
  int                longest;
  int                failed;
  string             chain_file;
  logic              bit_in;
  logic [CHAINS-1:0] pattern;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL  no +chains file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
    end
    $readmemh(chain_file, expected);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $display("FAIL  chain %0d has no expected length", chain);
        $finish;
      end
      delay[chain]    = expected[chain] >> 1;
      inverted[chain] = expected[chain][0];
      checked[chain]  = 0;
      misses[chain]   = 0;
      if (delay[chain] > longest) begin
        longest = delay[chain];
      end
    end

    // Every chain is filled once with random bits and then compared for
    // 256 further cycles.
    for (int cycle = 0; cycle < longest + 256; cycle++) begin
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = $urandom_range(1, 0);
      end
      applied.push_back(pattern);
      scan_in = pattern;

      #8;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= delay[chain]) begin
          pattern = applied[cycle - delay[chain]];
          bit_in  = pattern[chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== bit_in) begin
            if (misses[chain] == 0) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], bit_in);
            end
            misses[chain]++;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] != 0 || checked[chain] < 256) begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong after a delay of %0d cycles",
                 chain, misses[chain], checked[chain], delay[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL  %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("PASS  %0d chains shifted, longest delay %0d cycles", CHAINS, longest);
    end
    $finish;
  end

endmodule
