// Core-domain MBIST controller.
// The run level from the TAP becomes bist_mode, and bist_start follows one cycle after bist_mode
// rises. A new select request toggle loads the slice and macro select. Once the slices' status
// outputs have settled we copy the selected {done, fail, address} into the holding register and
// answer with the acknowledge toggle, so the select and the holding register never change while
// their toggle crosses. The hand-over (request synchronizer, select, holding register and
// acknowledge) is reset by the TAP's Test-Logic-Reset flag and not by the core reset, so a core
// reset never changes the status word while the TAP takes it as valid.
module rsq_bist_control
  import rsq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    tap_run,
  input  logic                    tap_reset,
  input  logic                    tap_request,
  input  logic [6:0]              tap_select,
  output logic                    status_ack,
  output logic [9:0]              status_hold,

  output logic                    bist_mode,
  output logic                    bist_start,
  output logic [3:0]              bist_macro,
  input  logic [SLICES-1:0]       slice_done,
  input  logic [SLICES-1:0]       slice_fail,
  input  logic [SLICES-1:0][7:0]  slice_fail_addr
);

  // Covers the macro select register in the slice and its registered status outputs, with margin.
  localparam int SETTLE_CYCLES = 6;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);

  // crossings from TCK
  logic run_synced;
  logic request_synced;
  logic tap_reset_synced;
  logic hand_rst_n;

  rsq_sync_bit u_tap_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_reset),
    .q     (tap_reset_synced)
  );

  assign hand_rst_n = !tap_reset_synced;

  rsq_sync_bit u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_run),
    .q     (run_synced)
  );

  rsq_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (hand_rst_n),
    .d     (tap_request),
    .q     (request_synced)
  );

  // mode and start
  logic mode_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      mode_seen <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_mode <= run_synced;
      mode_seen <= bist_mode;
      bist_start <= bist_mode && !mode_seen;
    end
  end

  // selected slice status
  logic [SLICES-1:0]      slice_selected;
  logic [9:0]             selected_status;
  logic [SETTLE_BITS-1:0] settle;
  logic                   request_seen;
  logic                   snapshot_pending;

  always_ff @(posedge clk) begin
    selected_status <= '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_selected[slice]) begin
        selected_status <= {slice_done[slice], slice_fail[slice], slice_fail_addr[slice]};
      end
    end
  end

  // snapshot hand-over
  always_ff @(posedge clk) begin
    if (!hand_rst_n) begin
      request_seen <= 1'b0;
      snapshot_pending <= 1'b0;
      status_ack <= 1'b0;
      slice_selected <= '0;
      bist_macro <= '0;
    end else if (request_synced != request_seen) begin
      request_seen <= request_synced;
      snapshot_pending <= 1'b1;
      slice_selected <= SLICES'(1) << tap_select[6:4];
      bist_macro <= tap_select[3:0];
    end else if (snapshot_pending && settle == '0) begin
      snapshot_pending <= 1'b0;
      status_ack <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (request_synced != request_seen) begin
      settle <= SETTLE_BITS'(SETTLE_CYCLES - 1);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hand_rst_n) begin
      status_hold <= '0;
    end else if (snapshot_pending && settle == '0) begin
      status_hold <= selected_status;
    end
  end

endmodule
