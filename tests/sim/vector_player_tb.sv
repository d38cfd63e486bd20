// Tester model: applies a vector file to the wrapped netlist and compares its outputs
`timescale 1ns/1ps
module vector_player_tb;

  `include "player.svh"

  localparam int WIDTH = 8 + 2 * OUTPUTS + 2 * INPUTS;
  localparam int REPORT_LIMIT = 200;

  // One word per tester cycle, from bit 0 up: input values, clock pulses,
  // expected outputs, compare mask, flags (bit 0 marks a valid vector)
  logic [WIDTH-1:0] memory [DEPTH];

  logic [INPUTS-1:0]  drive = '0;
  logic [INPUTS-1:0]  free_mask = '0;
  logic               free_level = 1'b0;
  wire  [INPUTS-1:0]  applied = (drive & ~free_mask) | (free_level ? free_mask : '0);
  wire  [OUTPUTS-1:0] observe;

  player_dut u_dut (
    .drive   (applied),
    .observe (observe)
  );

  // +free_clock=N with +free_half_ps=H toggles input bit N on its own, e.g. the core clock under TAP vectors
  int  free_index = -1;
  int  vectors = 0;
  longint compares = 0;
  longint errors = 0;
  real free_half = 0.5;

  initial begin
    int half_ps;
    if ($value$plusargs("free_clock=%d", free_index) && $value$plusargs("free_half_ps=%d", half_ps)) begin
      free_half = half_ps / 1000.0;
      free_mask[free_index] = 1'b1;
      forever #(free_half) free_level = !free_level;
    end
  end

  initial begin
    string file;
    int period_ps;
    int strobe_ps;
    int rise_ps;
    int fall_ps;
    bit log_compares;
    logic [WIDTH-1:0] word;
    logic [INPUTS-1:0] value;
    logic [INPUTS-1:0] pulse;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] mask;
    int total;

    if (!$value$plusargs("vectors=%s", file) || !$value$plusargs("period_ps=%d", period_ps) ||
        !$value$plusargs("strobe_ps=%d", strobe_ps) || !$value$plusargs("rise_ps=%d", rise_ps) ||
        !$value$plusargs("fall_ps=%d", fall_ps)) begin
      $display("player: FAIL, needs +vectors, +period_ps, +strobe_ps, +rise_ps and +fall_ps");
      $finish;
    end
    if (!(strobe_ps < rise_ps && rise_ps < fall_ps && fall_ps <= period_ps)) begin
      $display("player: FAIL, timing must run strobe < rise < fall <= period");
      $finish;
    end
    log_compares = $test$plusargs("log_compares");
    for (int index = 0; index < DEPTH; index++) memory[index] = '0;
    $readmemh(file, memory);

    // the file ends at the first word without its valid flag
    total = 0;
    while (total < DEPTH && memory[total][WIDTH-8] === 1'b1) total++;

    for (int index = 0; index < total; index++) begin
      word = memory[index];
      value = word[INPUTS-1:0];
      pulse = word[2*INPUTS-1:INPUTS];
      expected = word[2*INPUTS+OUTPUTS-1:2*INPUTS];
      mask = word[2*INPUTS+2*OUTPUTS-1:2*INPUTS+OUTPUTS];
      drive = value & ~pulse;
      #(strobe_ps / 1000.0);
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        if (mask[bit_index]) begin
          compares++;
          if (observe[bit_index] !== expected[bit_index]) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("player: vector %0d output %0d read %b expected %b", index, bit_index, observe[bit_index],
                       expected[bit_index]);
            end
          end
          if (log_compares) $display("player: read %0d %0d %b", index, bit_index, observe[bit_index]);
        end
      end
      #((rise_ps - strobe_ps) / 1000.0);
      drive = value | pulse;
      #((fall_ps - rise_ps) / 1000.0);
      drive = value & ~pulse;
      if (period_ps > fall_ps) #((period_ps - fall_ps) / 1000.0);
      vectors++;
      if (vectors % 1000 == 0) $display("player: %0d vectors", vectors);
    end

    if (vectors == 0) begin
      $display("player: FAIL, no vectors in %s", file);
    end else if (errors == 0 && compares > 0) begin
      $display("player: PASS, %0d vectors, %0d compares", vectors, compares);
    end else begin
      $display("player: FAIL, %0d of %0d compares wrong in %0d vectors", errors, compares, vectors);
    end
    $finish;
  end

endmodule
