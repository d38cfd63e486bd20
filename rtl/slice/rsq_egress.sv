// Egress FIFO and output registers
//
// Two whole cells are buffered. When the output register takes beat 0 of the head cell, beat 1 moves
// to a holding register at the same time, so the FIFO entry is free one cycle earlier and two entries
// carry the full rate. Read-out reserves an entry when it issues a read, which keeps a cell from
// arriving at a full FIFO. The eg_ outputs come straight from registers.
module rsq_egress
  import rsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   reserve,
  output logic                   room,

  input  logic                   capture,
  input  logic [HDR_BITS-1:0]    capture_hdr,
  input  logic [2*BEAT_BITS-1:0] capture_data,

  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic                   eg_sop,
  output logic [HDR_BITS-1:0]    eg_hdr,
  output logic [BEAT_BITS-1:0]   eg_data,

  output logic                   count_sent
);

  localparam int CELLS = 2;

  logic [HDR_BITS-1:0]  header [CELLS];
  logic [BEAT_BITS-1:0] beat0 [CELLS];
  logic [BEAT_BITS-1:0] beat1 [CELLS];

  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] stored;
  logic [1:0] reserved;

  logic                 second_valid;
  logic [BEAT_BITS-1:0] second_data;

  logic out_valid;
  logic out_sop;
  logic out_free;
  logic take_second;
  logic take_first;

  assign out_free = !out_valid || eg_ready;
  assign take_second = out_free && second_valid;
  assign take_first = out_free && !second_valid && stored != '0;
  assign room = reserved < 2'(CELLS);

  // cell store
  for (genvar e = 0; e < CELLS; e++) begin : g_entry
    logic entry_clk;

    rsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && write_pointer == 1'(e)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    logic [HDR_BITS-1:0]  entry_header;
    logic [BEAT_BITS-1:0] entry_beat0;
    logic [BEAT_BITS-1:0] entry_beat1;

    always_ff @(posedge entry_clk) begin
      entry_header <= capture_hdr;
      entry_beat0 <= capture_data[BEAT_BITS-1:0];
      entry_beat1 <= capture_data[2*BEAT_BITS-1:BEAT_BITS];
    end

    assign header[e] = entry_header;
    assign beat0[e] = entry_beat0;
    assign beat1[e] = entry_beat1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stored <= '0;
      reserved <= '0;
    end else begin
      if (capture) begin
        write_pointer <= !write_pointer;
      end
      if (take_first) begin
        read_pointer <= !read_pointer;
      end
      stored <= stored + 2'(capture) - 2'(take_first);
      reserved <= reserved + 2'(reserve) - 2'(take_first);
    end
  end

  // output registers
  // eg_valid and eg_sop drive only their pins, and the FIFO control reads the copies out_valid and
  // out_sop. keep stops synthesis from merging each pair back into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_sop <= 1'b0;
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      second_valid <= 1'b0;
    end else if (out_free) begin
      eg_valid <= second_valid || stored != '0;
      eg_sop <= !second_valid;
      out_valid <= second_valid || stored != '0;
      out_sop <= !second_valid;
      second_valid <= take_first;
    end
  end

  logic data_clk;
  logic first_clk;

  rsq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take_first || take_second),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  rsq_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (take_first),
    .test_mode (test_mode),
    .gclk      (first_clk)
  );

  always_ff @(posedge data_clk) begin
    eg_data <= second_valid ? second_data : beat0[read_pointer];
  end

  always_ff @(posedge first_clk) begin
    eg_hdr <= header[read_pointer];
    second_data <= beat1[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_sent <= 1'b0;
    end else begin
      count_sent <= out_valid && eg_ready && out_sop;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !capture || stored < 2'(CELLS) || take_first);

endmodule
