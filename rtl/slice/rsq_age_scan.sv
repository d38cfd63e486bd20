// Age time base and scanner
//
// The time base counts core cycles from 1 and skips 0, and it stops in every cell time in which hazard 4
// holds the update pipeline. The scanner reads one flow-state row in every phase B, flows 0 to 127 in
// turn, and posts a skip for a row whose age has expired. One skip is pending at a time. When the scanner
// finds another expired row while one is pending, it reads that flow again in the next cell time
// instead of moving on, so no flow waits a second round. A skip that leaves cells behind a further gap
// posts the next skip of its flow directly, ahead of the scanner, or right after the skip pending then.
// While CONTROL.skip_enable is 0 the scanner reads no row. A row read before it fell whose check finds it
// at 0 is read again first once it returns, and a follow-on skip is posted whatever its value.
module rsq_age_scan
  import rsq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    phase_a,
  input  logic                    ready,
  input  logic                    skip_enable,
  input  logic [TIMEOUT_BITS-1:0] timeout,
  input  logic                    hold,

  output logic [AGE_BITS-1:0]     now,

  output logic [1:0]              scan_ren,
  output logic [5:0]              scan_raddr,
  input  logic [1:0][63:0]        state_rdata,

  input  logic [2:0]              fill_pointer,
  input  logic                    skip_issue,
  input  logic                    skip_again,
  input  logic [FLOW_BITS-1:0]    skip_again_flow,
  output logic                    skip_pending,
  output logic [FLOW_BITS-1:0]    skip_flow,
  output logic [2:0]              skip_barrier
);

  // time base
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      now <= AGE_BITS'(1);
    end else begin
      held <= hold;
      if (!hold && !held) begin
        now <= (now == '1) ? AGE_BITS'(1) : now + 1'b1;
      end
    end
  end

  // row read in phase B
  logic                 scan_read;
  logic [FLOW_BITS-1:0] scan_flow;
  logic                 look_valid;
  logic [FLOW_BITS-1:0] look_flow;
  logic                 retry;
  logic                 rewind;

  assign scan_read = !phase_a && ready && skip_enable;
  assign scan_ren[0] = scan_read && !scan_flow[6];
  assign scan_ren[1] = scan_read && scan_flow[6];
  assign scan_raddr = scan_flow[5:0];

  // age from the row in phase A
  logic [AGE_BITS-1:0]  row_age;
  logic                 check_valid;
  logic [FLOW_BITS-1:0] check_flow;
  logic [AGE_BITS-1:0]  check_age;

  assign row_age = state_rdata[look_flow[6]][AGE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_flow <= '0;
      look_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (rewind) begin
        scan_flow <= check_flow;
      end else if (scan_read) begin
        scan_flow <= scan_flow + 1'b1;
      end
      look_valid <= scan_read && !retry;
      check_valid <= look_valid;
    end
    if (scan_read) begin
      look_flow <= scan_flow;
    end
    if (look_valid) begin
      check_flow <= look_flow;
      check_age <= row_age;
    end
  end

  // expiry and skip request in the next phase B
  logic [AGE_BITS-1:0] elapsed;
  logic                elapsed_enough;
  logic                expired;

  rsq_prefix_adder #(
    .WIDTH (AGE_BITS)
  ) u_elapsed (
    .a        (now),
    .b        (~check_age),
    .carry_in (1'b1),
    .sum      (elapsed)
  );

  assign elapsed_enough = elapsed >= AGE_BITS'(timeout);
  assign expired = check_valid && skip_enable && check_age != '0 && elapsed_enough;
  // the checked row is read next when it must be read again, or when its check is dropped
  assign rewind = check_valid && (retry || !skip_enable);

  // follow-on skips
  // A follow-on skip that meets another flow's pending skip waits in its own register and becomes
  // pending when that one issues, so it never waits for the scanner's next round.
  logic                 again_waiting;
  logic [FLOW_BITS-1:0] again_flow;
  logic                 promote_again;
  logic                 take_again;
  logic                 hold_again;

  assign promote_again = again_waiting && skip_issue;
  assign take_again = skip_again && (!skip_pending || skip_issue) && !promote_again;
  assign hold_again = skip_again && !take_again;
  assign retry = expired && (skip_pending || skip_again || again_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
      again_waiting <= 1'b0;
    end else begin
      if (promote_again || take_again || (expired && !skip_pending)) begin
        skip_pending <= 1'b1;
      end else if (skip_issue) begin
        skip_pending <= 1'b0;
      end
      if (hold_again) begin
        again_waiting <= 1'b1;
      end else if (promote_again) begin
        again_waiting <= 1'b0;
      end
    end
    if (hold_again) begin
      again_flow <= skip_again_flow;
    end
    if (promote_again) begin
      skip_flow <= again_flow;
      skip_barrier <= fill_pointer;
    end else if (take_again) begin
      skip_flow <= skip_again_flow;
      skip_barrier <= fill_pointer;
    end else if (expired && !skip_pending) begin
      skip_flow <= check_flow;
      skip_barrier <= fill_pointer;
    end
  end

endmodule
