// Replay of captured slice port values into a slice netlist, with the outputs compared
`timescale 1ns/1ps
module port_replay_tb;

  // +replay=FILE names the capture. Each line's inputs are applied at the falling
  // edge before its rising edge, and its outputs are compared at the falling edge
  // after, from the release of the first reset on, because the two simulators start
  // from different states.
  localparam real HALF_PERIOD = 0.4715;

  string file = "ports.txt";

  logic         clk = 1'b0;
  logic [342:0] inputs = '0;
  logic [5:0]   expected;
  wire  [5:0]   outputs;
  wire  [15:0]  scan_out;

  rsq_slice u_dut (
    .clk            (clk),
    .rst_n          (inputs[342]),
    .test_mode      (inputs[341]),
    .scan_en        (inputs[340]),
    .scan_in        (inputs[339:324]),
    .in_valid       (inputs[323]),
    .in_sop         (inputs[322]),
    .in_hdr         (inputs[321:303]),
    .in_data        (inputs[302:47]),
    .in_credit      (outputs[5]),
    .eg_valid       (outputs[4]),
    .eg_ready       (inputs[46]),
    .eg_sop         (outputs[3]),
    .eg_hdr         (),
    .eg_data        (),
    .csr_req        (inputs[45]),
    .csr_we         (inputs[44]),
    .csr_addr       (inputs[43:38]),
    .csr_wdata      (inputs[37:6]),
    .csr_ack        (outputs[2]),
    .csr_err        (outputs[1]),
    .csr_rdata      (),
    .bist_mode      (inputs[5]),
    .bist_start     (inputs[4]),
    .bist_macro     (inputs[3:0]),
    .bist_done      (outputs[0]),
    .bist_fail      (),
    .bist_fail_addr (),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = !clk;

  initial begin
    int handle;
    int lines;
    int errors;
    bit reset_seen;
    bit judged;
    void'($value$plusargs("replay=%s", file));
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("replay: FAIL, cannot open %s", file);
      $finish;
    end
    lines = 0;
    errors = 0;
    reset_seen = 1'b0;
    judged = 1'b0;
    while ($fscanf(handle, "%h %h\n", inputs, expected) == 2) begin
      lines++;
      reset_seen |= inputs[342] === 1'b0;
      judged |= reset_seen && inputs[342] === 1'b1;
      @(negedge clk);
      if (judged && outputs !== expected) begin
        errors++;
        if (errors <= 5) $display("replay: cycle %0d outputs %b, captured %b", lines, outputs, expected);
      end
    end
    if (lines == 0 || errors != 0) begin
      $display("replay: FAIL, %0d of %0d cycles differ", errors, lines);
    end else begin
      $display("replay: PASS, %0d cycles", lines);
    end
    $finish;
  end

endmodule
