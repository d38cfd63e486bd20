// MBIST of the top netlist through the TAP alone, with the core clock running
`timescale 1ns/1ps
module mbist_top_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 10;
  localparam real CLK_HALF = 0.4715;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_CYCLES = 200;
  localparam int STATUS_RETRIES = 4;
  localparam logic [31:0] IDCODE_VALUE = 32'h1525_3001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_RUN = 4'h8;
  localparam logic [3:0] IR_MBIST_SEL = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;

  // +tck_ns=P sets the TCK period, +read=S:M,... the macros read back (default all 80),
  // +done_limit_ns=T the time after MBIST_RUN by which done must show, and +expect_slice,
  // +expect_macro and +expect_addr the one macro that an +sram_stuck fault must fail
  real   tck_half = 10.0;
  string read_list = "all";
  real   done_limit_ns = 8000.0;
  int    expect_slice = -1;
  int    expect_macro = -1;
  int    expect_addr = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;
  wire  axi_clk_out;
  wire  [135:0] scan_out;
  wire  [3:0] plane_credit;

  rsq_top u_dut (
    .clk (clk), .rst_n (rst_n), .axi_aresetn (axi_aresetn), .axi_clk_out (axi_clk_out),
    .tck (tck), .tms (tms), .tdi (tdi), .trst_n (trst_n), .tdo (tdo),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (136'd0), .scan_out (scan_out),
    .pl0_valid (1'b0), .pl0_sop (1'b0), .pl0_hdr (22'd0), .pl0_data (256'd0), .pl0_credit (plane_credit[0]),
    .pl1_valid (1'b0), .pl1_sop (1'b0), .pl1_hdr (22'd0), .pl1_data (256'd0), .pl1_credit (plane_credit[1]),
    .pl2_valid (1'b0), .pl2_sop (1'b0), .pl2_hdr (22'd0), .pl2_data (256'd0), .pl2_credit (plane_credit[2]),
    .pl3_valid (1'b0), .pl3_sop (1'b0), .pl3_hdr (22'd0), .pl3_data (256'd0), .pl3_credit (plane_credit[3]),
    .eg0_valid (), .eg0_ready (1'b1), .eg0_sop (), .eg0_hdr (), .eg0_data (),
    .eg1_valid (), .eg1_ready (1'b1), .eg1_sop (), .eg1_hdr (), .eg1_data (),
    .eg2_valid (), .eg2_ready (1'b1), .eg2_sop (), .eg2_hdr (), .eg2_data (),
    .eg3_valid (), .eg3_ready (1'b1), .eg3_sop (), .eg3_hdr (), .eg3_data (),
    .eg4_valid (), .eg4_ready (1'b1), .eg4_sop (), .eg4_hdr (), .eg4_data (),
    .eg5_valid (), .eg5_ready (1'b1), .eg5_sop (), .eg5_hdr (), .eg5_data (),
    .eg6_valid (), .eg6_ready (1'b1), .eg6_sop (), .eg6_hdr (), .eg6_data (),
    .eg7_valid (), .eg7_ready (1'b1), .eg7_sop (), .eg7_hdr (), .eg7_data (),
    .s_axi_awvalid (1'b0), .s_axi_awready (), .s_axi_awaddr (16'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (), .s_axi_bready (1'b1), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr (16'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (), .s_axi_rready (1'b1), .s_axi_rdata (), .s_axi_rresp ()
  );

  always #(CLK_HALF) clk = !clk;

  int errors = 0;

  // No plane credit may leave in MBIST mode. The window opens once MBIST_RUN has
  // had time to cross into the core domain and closes before it is cleared.
  bit credit_watch = 1'b0;

  always @(posedge clk) begin
    if (credit_watch && plane_credit !== 4'd0) begin
      errors++;
      $display("mbist_top: plane credits %b in MBIST mode at %0.1f ns", plane_credit, $realtime);
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("mbist_top: %s", what);
    end
  endtask

  // TAP master: TMS and TDI change while TCK is low, TDO is sampled just before the rising edge
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_half);
    tdo_value = tdo;
    tck = 1'b1;
    #(tck_half);
    tck = 1'b0;
  endtask

  task automatic tap_step(input logic tms_value);
    logic unused;
    tck_cycle(tms_value, 1'b0, unused);
  endtask

  task automatic tap_idle(input int count);
    repeat (count) tap_step(1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction);
    logic unused;
    logic out;
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, instruction[index], out);
      captured[index] = out;
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check(captured === 4'b0001, $sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // From Run-Test/Idle through Shift-DR back to Run-Test/Idle, bit 0 first
  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    logic out;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Snapshot {valid, done, fail, fail_addr} of one macro. The IR scan after the
  // MBIST_SEL update gives the hand-over the 8 TCK cycles that it needs.
  task automatic macro_status(input int slice, input int macro, output logic [10:0] status);
    logic [31:0] out;
    tap_ir(IR_MBIST_SEL);
    tap_dr(7, 32'({3'(slice), 4'(macro)}), out);
    tap_ir(IR_MBIST_STATUS);
    for (int attempt = 0; attempt < STATUS_RETRIES; attempt++) begin
      tap_dr(11, '0, out);
      status = out[10:0];
      if (status[10] === 1'b1) break;
      tap_idle(8);
    end
  endtask

  // Read list: "all", or slice:macro pairs, either side possibly "*"
  bit wanted [SLICES][MACROS];

  function automatic int field_value(input string field, input int limit);
    if (field == "*") return -1;
    if (field.len() == 0) return -2;
    for (int index = 0; index < field.len(); index++) begin
      if (field[index] < "0" || field[index] > "9") return -2;
    end
    return field.atoi() < limit ? field.atoi() : -2;
  endfunction

  function automatic bit parse_read_list(input string list);
    int start;
    string item;
    int colon;
    int slice;
    int macro;
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < MACROS; m++) wanted[s][m] = (list == "all");
    end
    if (list == "all") return 1'b1;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        item = list.substr(start, index - 1);
        start = index + 1;
        colon = -1;
        for (int position = 0; position < item.len(); position++) begin
          if (item[position] == ":") colon = position;
        end
        if (colon <= 0) return 1'b0;
        slice = field_value(item.substr(0, colon - 1), SLICES);
        macro = field_value(item.substr(colon + 1, item.len() - 1), MACROS);
        if (slice == -2 || macro == -2) return 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          for (int m = 0; m < MACROS; m++) begin
            if ((slice < 0 || slice == s) && (macro < 0 || macro == m)) wanted[s][m] = 1'b1;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  initial begin
    real tck_ns;
    logic [31:0] out;
    logic [10:0] status;
    int polls;
    int read_count;
    int failing;
    realtime run_start;

    if ($value$plusargs("tck_ns=%f", tck_ns)) tck_half = tck_ns / 2.0;
    void'($value$plusargs("read=%s", read_list));
    void'($value$plusargs("done_limit_ns=%f", done_limit_ns));
    void'($value$plusargs("expect_slice=%d", expect_slice));
    void'($value$plusargs("expect_macro=%d", expect_macro));
    void'($value$plusargs("expect_addr=%d", expect_addr));
    if (!parse_read_list(read_list)) begin
      $display("mbist_top: FAIL, +read=%s does not parse", read_list);
      $finish;
    end
    if (expect_slice >= 0 && !wanted[expect_slice][expect_macro]) begin
      $display("mbist_top: FAIL, the expected failing macro %0d:%0d is not in +read", expect_slice, expect_macro);
      $finish;
    end

    // resets, then the slices' initialization
    repeat (RESET_CYCLES) @(negedge clk);
    trst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (INIT_CYCLES) @(negedge clk);

    // TAP reset by TMS, IDCODE selected
    repeat (5) tap_step(1'b1);
    tap_idle(1);
    tap_dr(32, '0, out);
    check(out === IDCODE_VALUE, $sformatf("IDCODE read %h, expected %h", out, IDCODE_VALUE));

    // start every engine
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 32'd1, out);
    run_start = $realtime;
    $display("mbist_top: MBIST_RUN set at %0.1f ns", run_start);
    #(10 * 2 * CLK_HALF);
    credit_watch = 1'b1;

    // poll slice 0, macro 0 (a payload macro, which takes longest) for done
    polls = 0;
    status = '0;
    while ($realtime - run_start < done_limit_ns && status[10:9] !== 2'b11) begin
      macro_status(0, 0, status);
      polls++;
      $display("mbist_top: poll %0d at %0.0f ns: valid %b done %b", polls, $realtime - run_start, status[10],
               status[9]);
      if (polls == 1) check(status[10:9] === 2'b10, "the first poll, well inside the march, does not read done = 0");
    end
    check(status[10:9] === 2'b11, $sformatf("no done within %0.0f ns (%0d polls)", done_limit_ns, polls));

    // status of every macro in the read list
    read_count = 0;
    failing = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (wanted[slice][macro]) begin
          bit faulty;
          faulty = (slice == expect_slice && macro == expect_macro);
          macro_status(slice, macro, status);
          read_count++;
          $display("mbist_top: slice %0d macro %0d valid %b done %b fail %b fail_addr %0d", slice, macro,
                   status[10], status[9], status[8], status[7:0]);
          check(status[10:9] === 2'b11, $sformatf("slice %0d macro %0d: valid %b done %b, expected 1 1", slice, macro,
                                                  status[10], status[9]));
          if (status[8] === 1'b1) failing++;
          if (faulty) begin
            check(status[8] === 1'b1, $sformatf("slice %0d macro %0d: fail %b, expected 1", slice, macro, status[8]));
            check(status[7:0] === 8'(expect_addr),
                  $sformatf("slice %0d macro %0d: first failing address %0d, expected %0d", slice, macro,
                            status[7:0], expect_addr));
          end else begin
            check(status[8] === 1'b0, $sformatf("slice %0d macro %0d: fail %b, expected 0", slice, macro, status[8]));
          end
        end
      end
    end

    // leave MBIST mode
    credit_watch = 1'b0;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 32'd0, out);
    tap_dr(1, 32'd0, out);
    check(out[0] === 1'b0, "MBIST_RUN did not clear");

    if (errors == 0) begin
      $display("mbist_top: PASS, %0d macros read, %0d failing, %0d polls, %0.0f ns", read_count, failing, polls,
               $realtime);
    end else begin
      $display("mbist_top: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
