// Slice port values of a bench run, one line a cycle, for a replay in another simulator
`timescale 1ns/1ps
module port_capture;

  // Runs beside the bench as a second top. DUT gives the slice's full path in it
  // (rsq_slice_tb.dut, for example) and +capture=FILE the output file. Inputs are
  // taken at the rising edge, outputs at the falling edge after it.
  string file = "ports.txt";
  int    handle = 0;

  wire         clk = `DUT.clk;
  wire [342:0] inputs = {`DUT.rst_n, `DUT.test_mode, `DUT.scan_en, `DUT.scan_in, `DUT.in_valid, `DUT.in_sop,
                         `DUT.in_hdr, `DUT.in_data, `DUT.eg_ready, `DUT.csr_req, `DUT.csr_we, `DUT.csr_addr,
                         `DUT.csr_wdata, `DUT.bist_mode, `DUT.bist_start, `DUT.bist_macro};
  wire [5:0]   outputs = {`DUT.in_credit, `DUT.eg_valid, `DUT.eg_sop, `DUT.csr_ack, `DUT.csr_err, `DUT.bist_done};

  logic [342:0] sampled;

  initial begin
    void'($value$plusargs("capture=%s", file));
    handle = $fopen(file, "w");
  end

  always @(posedge clk) sampled <= inputs;

  always @(negedge clk) begin
    if (handle != 0) $fwrite(handle, "%h %h\n", sampled, outputs);
  end

  final begin
    if (handle != 0) $fclose(handle);
  end

endmodule
