// Scan chain checker
`timescale 1ns/1ps

module paros_scan_checker #(
  parameter int                   CHAINS = 1,
  parameter logic [32*CHAINS-1:0] LENGTHS = '0,
  parameter logic [CHAINS-1:0]    PARITY = '0,
  parameter int                   CYCLES = 16,
  parameter logic [63:0]          SEED = 64'h1
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SCAN_PERIOD = 5.0;

  logic [CHAINS-1:0] sent [CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  logic [63:0] state = SEED;
  int length;
  logic expected;
  logic [CHAINS-1:0] next_bits;

  function automatic logic [63:0] step(input logic [63:0] value);
    logic [63:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 7);
    result = result ^ (result << 17);
    return result;
  endfunction

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge scan_clk);

      // Compare each chain's output with the bit shifted in one length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = int'(LENGTHS[32*chain +: 32]);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ PARITY[chain];
          compared[chain] = compared[chain] + 1;

          // Every functional input changes at random on each cycle, and none
          // of them may reach a chain while test_mode and scan_en are high
          assert (scan_out[chain] === expected)
          else begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3) begin
              $display("scan: chain %0d: cycle %0d: scan_out is %b where %b was shifted in %0d cycles earlier",
                       chain, cycle, scan_out[chain], expected, length);
              $fflush();
            end
          end
        end
      end

      // Shift in zeros, then ones, each for one chain length, then a random pattern
      if (cycle < CYCLES) begin
        state = step(state);
        for (int chain = 0; chain < CHAINS; chain++) begin
          length = int'(LENGTHS[32*chain +: 32]);
          if (cycle < length) begin
            next_bits[chain] = 1'b0;
          end else if (cycle < 2 * length) begin
            next_bits[chain] = 1'b1;
          end else begin
            next_bits[chain] = state[chain % 64];
          end
        end
        sent[cycle] = next_bits;
        scan_in = next_bits;
      end

      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, CYCLES);
        $fflush();
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d %s compared %0d errors %0d", chain,
               (errors[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL", compared[chain], errors[chain]);
    end
    $display("SCAN BENCH DONE");
    $finish;
  end

  // Stop a bench whose clock has died
  initial begin
    #(SCAN_PERIOD * (CYCLES + 100));
    $display("SCAN BENCH TIMEOUT");
    $finish;
  end

endmodule
