// One plane input: west-edge registers, cell format check, four-cell FIFO and credit return.
// A credited sop beat is written into the tail entry with its header, and the next beat completes
// the cell and pushes it. We return exactly one credit for every sop beat taken against a sender
// credit, when its cell is granted or when it is dropped as incomplete. A cell sent without a
// credit and a stray second beat are dropped with no credit, and each counts as one error.
module rsq_plane_port
  import rsq_pkg::*;
#(
  parameter int CELLS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      pin_valid,
  input  logic                      pin_sop,
  input  logic [PLANE_HDR_BITS-1:0] pin_hdr,
  input  logic [BEAT_BITS-1:0]      pin_data,
  output logic                      pin_credit,

  input  logic                      credits_start,
  input  logic                      credits_hold,
  input  logic                      error_clear,
  output logic [31:0]               error_count,

  output logic                      head_valid,
  output logic [DEST_BITS-1:0]      head_dest,
  input  logic                      grant,

  output logic [SLICES-1:0]         lane_target,
  output logic                      lane_sop,
  output logic [HDR_BITS-1:0]       lane_hdr,
  output logic [BEAT_BITS-1:0]      lane_data
);

  localparam int POINTER_BITS = $clog2(CELLS);
  localparam int COUNT_BITS = $clog2(CELLS + 1);

  // west-edge registers
  logic                      beat_valid;
  logic                      beat_sop;
  logic [PLANE_HDR_BITS-1:0] beat_hdr;
  logic [BEAT_BITS-1:0]      beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop <= pin_sop;
    beat_hdr <= pin_hdr;
    beat_data <= pin_data;
  end

  // format check
  logic                  cell_open;
  logic                  cell_discard;
  logic [COUNT_BITS-1:0] sender_credits;
  logic                  first_beat;
  logic                  second_beat;
  logic                  take_first;
  logic                  push;
  logic                  drop_open;
  logic                  drop_stray;
  logic                  drop_uncredited;

  assign first_beat = beat_valid && beat_sop;
  assign second_beat = beat_valid && !beat_sop;
  assign take_first = first_beat && (sender_credits != '0);
  assign push = cell_open && second_beat;
  assign drop_open = cell_open && !second_beat;
  assign drop_stray = second_beat && !cell_open && !cell_discard;
  assign drop_uncredited = first_beat && (sender_credits == '0);

  // The second beat of an uncredited cell goes with its first beat and is not counted again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      cell_discard <= 1'b0;
    end else begin
      cell_open <= take_first;
      cell_discard <= drop_uncredited;
    end
  end

  // error counter
  // Errors are counted a cycle late to keep the format check out of the 32-bit adder.
  logic [1:0] error_events;

  always_ff @(posedge clk) begin
    if (!rst_n || error_clear) begin
      error_events <= '0;
      error_count <= '0;
    end else begin
      error_events <= 2'(drop_open) + 2'(drop_stray) + 2'(drop_uncredited);
      error_count <= error_count + 32'(error_events);
    end
  end

  // FIFO pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored_cells;
  logic                    second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_cells <= '0;
      second_pending <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (second_pending) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored_cells <= stored_cells + COUNT_BITS'(push) - COUNT_BITS'(second_pending);
      second_pending <= grant;
    end
  end

  // FIFO storage
  logic [PLANE_HDR_BITS-1:0] stored_hdr [CELLS];
  logic [BEAT_BITS-1:0]      stored_first [CELLS];
  logic [BEAT_BITS-1:0]      stored_second [CELLS];

  for (genvar entry = 0; entry < CELLS; entry++) begin : g_entry
    logic first_enable;
    logic second_enable;
    logic first_clk;
    logic second_clk;
    logic [PLANE_HDR_BITS-1:0] hdr;
    logic [BEAT_BITS-1:0] first_data;
    logic [BEAT_BITS-1:0] second_data;

    assign first_enable = take_first && (write_pointer == POINTER_BITS'(entry));
    assign second_enable = push && (write_pointer == POINTER_BITS'(entry));

    rsq_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_enable),
      .test_mode (test_mode),
      .gclk      (first_clk)
    );

    rsq_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_enable),
      .test_mode (test_mode),
      .gclk      (second_clk)
    );

    always_ff @(posedge first_clk) begin
      hdr <= beat_hdr;
      first_data <= beat_data;
    end

    always_ff @(posedge second_clk) begin
      second_data <= beat_data;
    end

    assign stored_hdr[entry] = hdr;
    assign stored_first[entry] = first_data;
    assign stored_second[entry] = second_data;
  end

  // head cell
  // The head destination is registered from the next read pointer to keep the wide read mux
  // and its select tree out of the arbitration path. A cell becomes the head one cycle after
  // its header was written, so the copy is always current while head_valid is set.
  logic [POINTER_BITS-1:0] next_read_pointer;

  assign next_read_pointer = read_pointer + POINTER_BITS'(second_pending);
  assign head_valid = (stored_cells != '0);

  always_ff @(posedge clk) begin
    head_dest <= stored_hdr[next_read_pointer][PLANE_HDR_BITS-1:HDR_BITS];
  end

  // lane stage
  // The read mux is selected one-hot from registers (entry and beat), so each select line drives
  // one beat's worth of AND-OR gates instead of a binary select reaching every mux cell.
  logic [CELLS-1:0]     read_first;
  logic [CELLS-1:0]     read_second;
  logic [HDR_BITS-1:0]  read_hdr;
  logic [BEAT_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CELLS; entry++) begin
      read_first[entry] <= (next_read_pointer == POINTER_BITS'(entry)) && !grant;
      read_second[entry] <= (next_read_pointer == POINTER_BITS'(entry)) && grant;
    end
  end

  always_comb begin
    read_hdr = '0;
    read_data = '0;
    for (int entry = 0; entry < CELLS; entry++) begin
      logic entry_read;
      entry_read = read_first[entry] || read_second[entry];
      read_hdr = read_hdr | ({HDR_BITS{entry_read}} & stored_hdr[entry][HDR_BITS-1:0]);
      read_data = read_data | ({BEAT_BITS{read_first[entry]}} & stored_first[entry]);
      read_data = read_data | ({BEAT_BITS{read_second[entry]}} & stored_second[entry]);
    end
  end

  logic [SLICES-1:0] read_target;

  assign read_target = (grant || second_pending) ? (SLICES'(1) << head_dest) : '0;

  rsq_lane_register u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .load       (head_valid || second_pending),
    .in_target  (read_target),
    .in_sop     (grant),
    .in_hdr     (read_hdr),
    .in_data    (read_data),
    .out_target (lane_target),
    .out_sop    (lane_sop),
    .out_hdr    (lane_hdr),
    .out_data   (lane_data)
  );

  // credit return
  // Credits are returned at the grant, one cycle before the entry is read for the last time.
  // Even a sender that answers in the cycle of the credit pulse rewrites the entry one edge later.
  logic [COUNT_BITS-1:0] pending_credits;
  logic [COUNT_BITS:0]   credits_due;
  logic [COUNT_BITS:0]   pending_if_granted;
  logic [COUNT_BITS:0]   pending_if_idle;
  logic                  credit_issue;
  logic                  credit_sent;

  assign credits_due = (COUNT_BITS+1)'(pending_credits)
                     + (COUNT_BITS+1)'(drop_open)
                     + (credits_start ? (COUNT_BITS+1)'(CELLS) : '0);
  // The grant comes late from the arbiter, so it only picks between two precomputed counts.
  assign pending_if_granted = credits_hold ? credits_due + 1'b1 : credits_due;
  assign pending_if_idle = (!credits_hold && credits_due != '0) ? credits_due - 1'b1 : credits_due;
  assign credit_issue = !credits_hold && (grant || credits_due != '0);

  // pin_credit is a port register and drives the pin alone, while credit_sent is its copy for the
  // sender's count. keep stops synthesis from merging the two flops back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= '0;
      sender_credits <= '0;
      credit_sent <= 1'b0;
      pin_credit <= 1'b0;
    end else begin
      pending_credits <= COUNT_BITS'(grant ? pending_if_granted : pending_if_idle);
      // The sender's count takes a credit while its pulse is on the pin. That is early enough for
      // a first beat sent in the same cycle and keeps the arbiter out of this adder.
      sender_credits <= sender_credits + COUNT_BITS'(credit_sent) - COUNT_BITS'(take_first);
      credit_sent <= credit_issue;
      pin_credit <= credit_issue;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !push || (stored_cells < COUNT_BITS'(CELLS)));
  assert property (@(posedge clk) disable iff (!rst_n) !grant || (head_valid && !second_pending));
  assert property (@(posedge clk) disable iff (!rst_n)
    credits_due + (COUNT_BITS+1)'(grant) <= (COUNT_BITS+1)'(CELLS));
  assert property (@(posedge clk) disable iff (!rst_n) sender_credits <= COUNT_BITS'(CELLS));

endmodule
