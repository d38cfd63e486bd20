// IEEE 1149.1 TAP with a 4-bit instruction register and the TCK side of the MBIST hand-over.
// The controller state, the instruction, the MBIST run level, the select request toggle, the
// Test-Logic-Reset flag and TDO sit in flops that trst_n resets asynchronously, so a reset with TCK
// stopped still stops MBIST. The flag is high from a TAP reset until the TCK edge after the controller
// leaves Test-Logic-Reset, and it resets the core domain's side of the MBIST hand-over.
// All data registers share one shift register whose length follows the instruction.
module rsq_tap_controller (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_in,

  output logic       mbist_run,
  output logic       tap_reset,
  output logic       select_request,
  output logic [6:0] select,
  input  logic       status_ack,
  input  logic [9:0] status_hold
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1525_3001;

  // EXTEST, SAMPLE/PRELOAD, BYPASS and every unused code select the bypass register
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_RUN = 4'h8;
  localparam logic [3:0] MBIST_SEL = 4'h9;
  localparam logic [3:0] MBIST_STATUS = 4'hA;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // controller
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] instruction_next;
  logic [3:0] instruction_shift;

  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = instruction_shift;
    end else begin
      instruction_next = instruction;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // data register length and capture value
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [4:0]  data_top;
  logic        status_valid;
  logic        ack_synced;

  assign status_valid = (ack_synced == select_request);

  always_comb begin
    case (instruction)
      IDCODE: begin
        data_top = 5'd31;
        data_capture = IDCODE_VALUE;
      end
      MBIST_RUN: begin
        data_top = 5'd0;
        data_capture = {31'd0, mbist_run};
      end
      MBIST_SEL: begin
        data_top = 5'd6;
        data_capture = {25'd0, select};
      end
      MBIST_STATUS: begin
        data_top = 5'd10;
        data_capture = {21'd0, status_valid, status_hold & {10{status_valid}}};
      end
      default: begin
        data_top = 5'd0;
        data_capture = '0;
      end
    endcase
  end

  // shared data shift register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        if (5'(bit_index) == data_top) begin
          data_shift[bit_index] <= tdi;
        end else begin
          data_shift[bit_index] <= data_shift[bit_index+1];
        end
      end
      data_shift[31] <= tdi;
    end
  end

  // MBIST select
  logic update_run;
  logic update_select;
  logic mbist_run_next;
  logic select_request_next;

  assign update_run = (state == UPDATE_DR) && (instruction == MBIST_RUN);
  assign update_select = (state == UPDATE_DR) && (instruction == MBIST_SEL);
  assign mbist_run_next = (state == TEST_LOGIC_RESET) ? 1'b0 : update_run ? data_shift[0] : mbist_run;
  assign select_request_next = select_request ^ update_select;

  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      select <= '0;
    end else if (update_select) begin
      select <= data_shift[6:0];
    end
  end

  rsq_sync_bit u_ack_sync (
    .clk   (tck),
    .rst_n (state != TEST_LOGIC_RESET),
    .d     (status_ack),
    .q     (ack_synced)
  );

  // TDO, driven from the falling edge
  logic tdo_next;
  logic tck_inverted;

  assign tdo_next = (state == SHIFT_IR) ? instruction_shift[0] : (state == SHIFT_DR) ? data_shift[0] : 1'b0;
  assign tck_inverted = !tck;

  // asynchronously reset flops, chained for scan
  logic [11:0] reset_d;
  logic [11:0] reset_q;
  logic [11:0] reset_scan_in;

  assign reset_d = {tdo_next, state == TEST_LOGIC_RESET, select_request_next, mbist_run_next, instruction_next,
                    next_state};
  assign reset_scan_in = {reset_q[10:0], scan_in};
  assign state = reset_q[3:0];
  assign instruction = reset_q[7:4];
  assign mbist_run = reset_q[8];
  assign select_request = reset_q[9];
  assign tap_reset = reset_q[10];
  assign tdo = reset_q[11];

  // The instruction resets to IDCODE and the Test-Logic-Reset flag to 1, the only flops that come up set.
  for (genvar index = 0; index < 11; index++) begin : g_reset_flop
    rsq_scan_dffr #(
      .RESET_VALUE (index == 4 || index == 10)
    ) u_flop (
      .clk       (tck),
      .rst_n     (trst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .scan_in   (reset_scan_in[index]),
      .d         (reset_d[index]),
      .q         (reset_q[index])
    );
  end

  rsq_scan_dffr u_tdo_flop (
    .clk       (tck_inverted),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (reset_scan_in[11]),
    .d         (reset_d[11]),
    .q         (reset_q[11])
  );

endmodule
