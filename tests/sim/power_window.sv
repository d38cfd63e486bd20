// Slice bench under a VCD window for power: a steady stretch of traffic, or one march
`timescale 1ns/1ps
module power_window;

  // The bench runs beside this module as a second top, and DUT gives the
  // slice's full path in it (rsq_slice_tb.dut, for example).

  // +window=traffic dumps from egress cell +from_cell to cell +to_cell (counted
  // at the beat-0 handshake), +window=mbist from bist_start to bist_done, and
  // +vcd=FILE names the dump. The run ends with the window, and a bench error
  // before it leaves no window line.
  string window = "traffic";
  string file = "activity.vcd";
  int    from_cell = 200;
  int    to_cell = 1200;

  int      cells = 0;
  int      cycles = 0;
  bit      open = 1'b0;
  bit      march = 1'b0;
  realtime opened;

  wire clk = `DUT.clk;
  wire sent = `DUT.eg_valid && `DUT.eg_ready && `DUT.eg_sop;
  wire start = march ? `DUT.bist_start === 1'b1 : sent && cells == from_cell;
  wire stop = march ? `DUT.bist_done === 1'b1 : sent && cells == to_cell;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("from_cell=%d", from_cell));
    void'($value$plusargs("to_cell=%d", to_cell));
    march = window == "mbist";
  end

  always @(posedge clk) begin
    if (open) begin
      cycles++;
      if (stop) begin
        $dumpflush;
        $display("power_window: %s window of %0d cycles, %0d cells, from %0.3f to %0.3f ns", window, cycles,
                 march ? 0 : cells - from_cell, opened, $realtime);
        $finish;
      end
    end else if (start) begin
      $dumpfile(file);
      $dumpvars(0, `DUT);
      open = 1'b1;
      opened = $realtime;
    end
    if (sent) cells++;
  end

endmodule
