// Chain flush shared by the gate-level scan testbenches.

`include "scan_chains.svh"

reg [SHIFT_CYCLES-1:0] shift_sent [0:CHAINS-1];
reg [SHIFT_CYCLES-1:0] shift_seen [0:CHAINS-1];

// The testbench gives shift_clock(), which pulses every scan clock once. The outputs are
// sampled ahead of each edge, so a chain of n flops shows at cycle k + n the bit sent at cycle k.
task automatic shift_chains(output int failures);
  int length;
  int errors;
  int unknown;
  int measured;
  bit invert;
  bit match;
  failures = 0;

  for (int k = 0; k < SHIFT_CYCLES; k++) begin
    for (int c = 0; c < CHAINS; c++) begin
      shift_sent[c][k] = $urandom;
      scan_in[c] = shift_sent[c][k];
      shift_seen[c][k] = scan_out[c];
    end
    shift_clock();
  end

  for (int c = 0; c < CHAINS; c++) begin
    length = CHAIN_LENGTH[c*32 +: 32];
    invert = CHAIN_INVERTS[c];
    errors = 0;
    unknown = 0;
    for (int k = length; k < SHIFT_CYCLES; k++) begin
      if (shift_seen[c][k] !== (shift_sent[c][k-length] ^ invert))
        errors++;
      if (shift_seen[c][k] !== 1'b0 && shift_seen[c][k] !== 1'b1)
        unknown++;
    end
    if (errors == 0 && invert) begin
      $display("chain %0d: %0d flops, pattern comes out inverted", c, length);
      continue;
    end
    if (errors == 0) begin
      $display("chain %0d: %0d flops, pattern comes out as sent", c, length);
      continue;
    end

    // Look for the length and polarity that the chain really has, over the last 128 cycles.
    failures++;
    measured = -1;
    for (int d = 1; d <= SHIFT_CYCLES - 128 && measured < 0; d++)
      for (int p = 0; p < 2 && measured < 0; p++) begin
        match = 1;
        for (int k = SHIFT_CYCLES - 128; k < SHIFT_CYCLES && match; k++)
          match = shift_seen[c][k] === (shift_sent[c][k-d] ^ p[0]);
        if (match) begin
          measured = d;
          invert = p[0];
        end
      end
    if (measured < 0)
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), no shift of the pattern comes out",
               c, errors, SHIFT_CYCLES - length, unknown);
    else
      $display("SCAN FAIL chain %0d: expected %0d flops, the pattern comes out after %0d cycles, %0s",
               c, length, measured, invert ? "inverted" : "as sent");
  end
endtask
