// Shift bench with a pseudo-random stream per chain, for many chains of unequal length
`timescale 1ns/1ps
module scan_shift_random_tb;

  `include "scan_chains.svh"

  // Every chain gets its own stream, hashed from the chain number and the
  // cycle. An output seen a cycle early or late, or on another chain, then
  // differs in about half of the checked shifts, and each chain is checked
  // over at least LONGEST + 8 of them.
  localparam int CYCLES = 2 * LONGEST + 8;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(chain) * 32'h9E37_79B1 ^ 32'(cycle) * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int total;

  initial begin
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Inputs change and outputs are sampled 2 ns before a rising edge, with
    // the clock low, so a lockup latch at the end of a chain has passed its data.
    #(HALF_PERIOD - 2.0);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = LENGTHS[32 * chain +: 32];
        if (cycle >= length) begin
          expected = pattern(chain, cycle - length) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan_shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: %0d of %0d shifts", cycle, CYCLES);
        $fflush;
      end
      #(2 * HALF_PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d %s: %0d of %0d shifts wrong", chain, LENGTHS[32 * chain +: 32],
               INVERTED[chain] ? "inverted" : "true", errors[chain], checked[chain]);
      total += errors[chain];
    end
    if (total == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d shifts", CHAINS, CYCLES);
    end else begin
      $display("scan_shift: FAIL, %0d wrong outputs", total);
    end
    $finish;
  end

endmodule
