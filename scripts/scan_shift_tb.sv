// ==============================================================================
// scan_shift_tb.sv : shift test of the eight scan chains
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 16384;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_harness u_harness (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  real        period_ns = 40.0;
  int         length [CHAINS];
  int         invert [CHAINS];
  bit         pattern [CHAINS][MAX_CYCLES];
  bit         observed [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int         cycles;
  int         compared;
  int         mismatches;
  int         chain_mismatches [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Length at which a chain's output matches its input best, for the report
  function automatic int best_length(int chain);
    int best = 0;
    int best_errors = MAX_CYCLES;
    for (int lag = 1; lag < cycles / 2; lag++) begin
      int errors = 0;
      for (int n = cycles / 2; n < cycles; n++) begin
        errors += int'(observed[chain][n] != (pattern[chain][n - lag + 1] ^ invert[chain][0]));
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best = lag;
      end
    end
    return best;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan_shift_tb: no +length%0d given", chain);
        $display("scan_shift_tb: FAIL");
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) invert[chain] = 0;
      lfsr[chain] = 32'h1d87_2b41 ^ (32'h0101_0101 << chain);
      cycles = (2 * length[chain] + 4 > cycles) ? 2 * length[chain] + 4 : cycles;
      chain_mismatches[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: chains longer than %0d flops", MAX_CYCLES / 2);
      $display("scan_shift_tb: FAIL");
      $finish;
    end

    // Shift in and out
    compared   = 0;
    mismatches = 0;
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]          = lfsr_next(lfsr[chain]);
        pattern[chain][n]    = lfsr[chain][0];
        scan_in[chain]       = lfsr[chain][0];
      end
      #(period_ns / 2) clock = 1'b1;
      #(period_ns / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        if (n >= length[chain] - 1) begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][n - length[chain] + 1] ^ invert[chain][0])) begin
            mismatches++;
            chain_mismatches[chain]++;
            if (chain_mismatches[chain] <= 3) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, n, scan_out[chain], pattern[chain][n - length[chain] + 1] ^ invert[chain][0]);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_mismatches[chain] != 0) begin
        $display("scan_shift_tb: chain %0d: %0d mismatches, closest match at a length of %0d (%0d expected)",
                 chain, chain_mismatches[chain], best_length(chain), length[chain]);
      end
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_shift_bits_compared %0d", compared);
    $display("FIGURE scan_shift_mismatches %0d", mismatches);
    $display("scan_shift_tb: %s", (mismatches == 0 && compared > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
