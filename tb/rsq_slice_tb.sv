// Self-checking testbench of rsq_slice
`timescale 1ns/1ps

module rsq_slice_tb;
  import rsq_pkg::*;

  localparam int IDS = 1 << 17;
  localparam int CASE_DEPTH = 8192;
  localparam int MARCH_OPS = 10;
  localparam int SEQ_MOD = 1 << SEQ_BITS;

  // Cycle k after a release is the cycle that follows the k-th rising clk edge after rst_n rises.
  // The synchronizer releases at edge 4 and initialization takes 64 cycles after that.
  localparam int FIRST_ACCESS = 67;
  localparam int FIRST_CREDIT = 69;
  localparam int SCAN_ROUND = 256;
  localparam int SKIP_ISSUE = 40;
  localparam int LATENCY_MAX = 12;

  // bist_start in cycle n, bist_done first high in cycle n + MARCH_CYCLES
  localparam int MARCH_CYCLES = MARCH_OPS * 256 + 4;

  // CSR words
  localparam logic [5:0] W_STATUS = 6'h00;
  localparam logic [5:0] W_CONTROL = 6'h01;
  localparam logic [5:0] W_TIMEOUT = 6'h02;
  localparam logic [5:0] W_ACCEPTED = 6'h04;
  localparam logic [5:0] W_SENT = 6'h05;
  localparam logic [5:0] W_SKIPPED = 6'h09;

  // case file operations
  localparam logic [3:0] OP_CELL = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_DRAIN = 4'h3;
  localparam logic [3:0] OP_WRITE = 4'h4;
  localparam logic [3:0] OP_READ = 4'h5;
  localparam logic [3:0] OP_EXPIRE = 4'h6;
  localparam logic [3:0] OP_EGRESS = 4'h7;
  localparam logic [3:0] OP_MARK = 4'h8;
  localparam logic [3:0] OP_COUNT = 4'h9;
  localparam logic [3:0] OP_LATENCY = 4'hA;
  localparam logic [3:0] OP_END = 4'hF;
  localparam logic [3:0] EXP_CELL = 4'h1;
  localparam logic [3:0] EXP_DRAIN = 4'h2;
  localparam logic [3:0] EXP_READ = 4'h3;
  localparam logic [3:0] EXP_COUNTER = 4'h4;

  // egress modes
  localparam int EG_READY = 0;
  localparam int EG_RANDOM = 1;
  localparam int EG_HELD = 2;

  // cell states
  localparam byte CELL_NONE = 0;
  localparam byte CELL_SENT = 1;
  localparam byte CELL_OUT = 2;
  localparam byte CELL_FLUSHED = 3;

  // design

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic [HDR_BITS-1:0] in_hdr = '0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic in_credit;
  logic eg_valid;
  logic eg_ready = 1'b1;
  logic eg_sop;
  logic [HDR_BITS-1:0] eg_hdr;
  logic [BEAT_BITS-1:0] eg_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [5:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic csr_err;
  logic [31:0] csr_rdata;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic [3:0] bist_macro = '0;
  logic bist_done;
  logic bist_fail;
  logic [7:0] bist_fail_addr;

  rsq_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_hdr         (in_hdr),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_sop         (eg_sop),
    .eg_hdr         (eg_hdr),
    .eg_data        (eg_data),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_err        (csr_err),
    .csr_rdata      (csr_rdata),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // clock, cycle count and verdict

  real period_ns = 0.943;
  longint cycle = 0;
  longint cycle_limit = 60000;
  bit armed = 1'b0;
  int errors = 0;
  string test_name = "";
  logic [3:0] reset_recent = 4'hF;
  int low_run = 0;

  initial begin : clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    low_run <= rst_n ? 0 : low_run + 1;
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 8) finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // payload: word 0 carries the cell id, the other words are hashed from it

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [BEAT_BITS-1:0] payload(int id, bit beat);
    logic [BEAT_BITS-1:0] data;
    data[31:0] = beat ? ~id : id;
    for (int word = 1; word < BEAT_BITS / 32; word++) begin
      data[32*word +: 32] = mix({id[27:0], beat, 3'(word)});
    end
    return data;
  endfunction

  // cell bookkeeping

  byte cell_state [IDS];
  byte unsigned cell_flow [IDS];
  shortint unsigned cell_seq [IDS];
  longint cell_in_cycle [IDS];
  longint cell_out_cycle [IDS];
  int next_id = 1;

  // bench view of each flow's head: one past the last cell sent out
  int flow_head [FLOWS];

  // tallies since the last counter clear
  int tally_in;
  int tally_out;
  longint tally_skipped;
  longint last_in_beat = 0;
  longint last_out_beat = 0;

  function automatic int new_id();
    if (next_id >= IDS) begin
      fail("cell ids exhausted");
      finish_run();
    end
    return next_id++;
  endfunction

  function automatic int offset_of(int seq, int head);
    return (seq - head) & (SEQ_MOD - 1);
  endfunction

  // sender

  int credits = 0;
  bit credit_block = 1'b0;
  bit sender_abort = 1'b0;
  longint credit_cycles [$];
  int probe_id = 0;
  int latency = -1;

  // The slice's own synchronizer asserts its reset two clock edges after rst_n falls, so a credit
  // in those cycles is legal and is lost with the sender's reset. A credit pulse is registered, so
  // the one in the first cycle of bist_mode was decided before it and is legal too.
  logic bist_seen = 1'b0;

  always @(posedge clk) begin
    if (in_credit && armed && (rst_n || low_run >= 3)) begin
      if (credit_block) fail("in_credit while the slice is in reset");
      if (bist_seen) fail("in_credit in a cycle after one with bist_mode high");
      credits++;
      credit_cycles.push_back(cycle);
      if (credits > INPUT_CELLS) fail($sformatf("sender holds %0d credits, more than the input FIFO", credits));
    end
    bist_seen <= bist_mode;
  end

  task automatic send_cell(int flow, int seq, int id, int gap = 0);
    int waited;
    tick(gap);
    waited = 0;
    while (credits == 0) begin
      if (sender_abort) return;
      tick();
      waited++;
      if (waited == 20000) begin
        fail($sformatf("no credit for 20000 cycles (flow %0d seq %0d)", flow, seq));
        finish_run();
      end
    end
    if (sender_abort) return;
    credits--;
    cell_state[id] = CELL_SENT;
    cell_flow[id] = 8'(flow);
    cell_seq[id] = 16'(seq & (SEQ_MOD - 1));
    cell_in_cycle[id] = cycle;
    cell_out_cycle[id] = 0;
    tally_in++;
    in_valid = 1'b1;
    in_sop = 1'b1;
    in_hdr = {7'(flow), 12'(seq)};
    in_data = payload(id, 1'b0);
    tick();
    in_sop = 1'b0;
    in_data = payload(id, 1'b1);
    tick();
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_hdr = '0;
    in_data = '0;
  endtask

  task automatic send(int flow, int seq, output int id, input int gap = 0);
    id = new_id();
    send_cell(flow, seq, id, gap);
  endtask

  // a cell with no use for its id
  task automatic put(int flow, int seq, int gap = 0);
    int id;
    send(flow, seq, id, gap);
  endtask

  // a beat offered on eg_ counts as activity even while eg_ready holds it
  always @(posedge clk) begin
    if (in_valid) last_in_beat <= cycle;
    if (eg_valid) last_out_beat <= cycle;
  end

  // egress driver and monitor

  int egress_mode = EG_READY;
  int egress_percent = 50;

  always @(negedge clk) begin
    case (egress_mode)
      EG_READY: eg_ready = 1'b1;
      EG_HELD: eg_ready = 1'b0;
      default: eg_ready = $urandom_range(99, 0) < egress_percent;
    endcase
  end

  bit in_cell = 1'b0;
  int cell_id = 0;
  logic [HDR_BITS-1:0] cell_hdr;
  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic prev_sop = 1'b0;
  logic [HDR_BITS-1:0] prev_hdr;
  logic [BEAT_BITS-1:0] prev_data;
  bit egress_quiet = 1'b0;
  longint out_cycles [$];

  // case expectation
  bit case_active = 1'b0;
  int case_base = 0;
  int exp_cursor = 0;
  int exp_cells = 0;
  logic [63:0] exp_cell [CASE_DEPTH];

  always @(posedge clk) begin : monitor
    int id;
    int flow;
    int seq;
    int offset;
    reset_recent <= {reset_recent[2:0], ~rst_n};

    if (egress_quiet && eg_valid) fail("eg_valid while the slice is in reset or has not been sent a cell since");

    if (reset_recent != 0 || !rst_n || !armed) begin
      in_cell = 1'b0;
    end else begin
      if (prev_valid && !prev_ready) begin
        if (!eg_valid) fail("eg_valid fell before its beat was taken");
        else if (eg_sop != prev_sop || eg_hdr != prev_hdr || eg_data != prev_data) fail("egress beat changed while eg_ready was low");
      end
      if (in_cell && !eg_valid) fail("beat 1 not valid in the cycle after beat 0 was taken");

      if (eg_valid && eg_ready) begin
        if (eg_sop) begin
          id = int'(eg_data[31:0]);
          flow = int'(eg_hdr[HDR_BITS-1 -: FLOW_BITS]);
          seq = int'(eg_hdr[SEQ_BITS-1:0]);
          if (in_cell) fail("beat 0 while beat 1 of the previous cell is due");
          in_cell = 1'b1;
          cell_id = id;
          cell_hdr = eg_hdr;
          out_cycles.push_back(cycle);
          if (id <= 0 || id >= IDS || cell_state[id] == CELL_NONE) begin
            fail($sformatf("egress cell flow %0d seq %0d carries an unknown payload id %0d", flow, seq, id));
          end else if (cell_state[id] == CELL_OUT) begin
            fail($sformatf("cell id %0d (flow %0d seq %0d) sent out twice", id, flow, seq));
          end else if (cell_state[id] == CELL_FLUSHED) begin
            fail($sformatf("cell id %0d (flow %0d seq %0d) from before a reset sent out", id, flow, seq));
          end else begin
            if (cell_flow[id] != flow || cell_seq[id] != seq) begin
              fail($sformatf("egress header flow %0d seq %0d carries the payload of flow %0d seq %0d (id %0d)",
                             flow, seq, cell_flow[id], cell_seq[id], id));
            end
            if (eg_data != payload(id, 1'b0)) fail($sformatf("beat 0 payload of id %0d corrupted", id));
            cell_state[id] = CELL_OUT;
            cell_out_cycle[id] = cycle;
          end
          offset = offset_of(seq, flow_head[flow]);
          if (offset >= LATE_OFFSET) begin
            fail($sformatf("flow %0d: seq %0d out of order, expected %0d or later", flow, seq, flow_head[flow]));
          end else begin
            tally_skipped += offset;
            flow_head[flow] = (seq + 1) & (SEQ_MOD - 1);
          end
          tally_out++;
          if (case_active) begin
            if (exp_cursor >= exp_cells) begin
              fail($sformatf("unexpected egress cell flow %0d seq %0d (id %0d)", flow, seq, id));
            end else begin
              if (id != case_base + int'(exp_cell[exp_cursor][31:0]) || flow != int'(exp_cell[exp_cursor][51:45])
                  || seq != int'(exp_cell[exp_cursor][44:33])) begin
                fail($sformatf("egress cell %0d is flow %0d seq %0d id %0d, expected flow %0d seq %0d id %0d", exp_cursor,
                               flow, seq, id, exp_cell[exp_cursor][51:45], exp_cell[exp_cursor][44:33],
                               case_base + int'(exp_cell[exp_cursor][31:0])));
              end
              exp_cursor++;
            end
          end
        end else begin
          if (!in_cell) fail("egress beat 1 without beat 0");
          else if (eg_hdr != cell_hdr) fail("egress header changed between the beats of a cell");
          else if (eg_data != payload(cell_id, 1'b1)) fail($sformatf("beat 1 payload of id %0d corrupted", cell_id));
          in_cell = 1'b0;
        end
      end
    end

    // first sight of the probed cell on eg_
    if (probe_id != 0 && eg_valid && eg_sop && int'(eg_data[31:0]) == probe_id && rst_n) begin
      latency = int'(cycle - cell_in_cycle[probe_id]);
      probe_id = 0;
    end

    prev_valid <= eg_valid;
    prev_ready <= eg_ready;
    prev_sop <= eg_sop;
    prev_hdr <= eg_hdr;
    prev_data <= eg_data;
  end

  // CSR port

  logic [1:0] req_pipe = '0;
  logic [1:0] req_optional = '0;
  bit csr_loose = 1'b0;

  always @(posedge clk) begin : csr_monitor
    if (armed) begin
      if (csr_ack && !req_pipe[1]) fail("csr_ack without a request two cycles before");
      if (!csr_ack && req_pipe[1] && !req_optional[1]) fail("no csr_ack two cycles after csr_req");
      if (!csr_ack && csr_rdata != 0) fail("csr_rdata not zero without csr_ack");
      if (csr_err && !csr_ack) fail("csr_err without csr_ack");
    end
    req_pipe <= {req_pipe[0], csr_req};
    req_optional <= {req_optional[0] | ~rst_n, csr_loose | ~rst_n};
  end

  // responses by cycle, for requests in consecutive cycles
  bit csr_recording = 1'b0;
  logic [33:0] csr_answer [longint];

  always @(negedge clk) begin
    if (csr_recording) csr_answer[cycle] = {csr_ack, csr_err, csr_rdata};
  end

  task automatic csr_access(bit write, logic [5:0] address, logic [31:0] data, output bit acked, output bit error,
                            output logic [31:0] value);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    tick();
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    @(posedge clk);
    @(posedge clk);
    acked = csr_ack;
    error = csr_err;
    value = csr_rdata;
    @(negedge clk);
  endtask

  task automatic csr_write(logic [5:0] address, logic [31:0] data);
    bit acked;
    bit error;
    logic [31:0] value;
    csr_access(1'b1, address, data, acked, error, value);
    if (error) fail($sformatf("write of word %02x answered err", address));
  endtask

  task automatic csr_read(logic [5:0] address, output logic [31:0] value);
    bit acked;
    bit error;
    csr_access(1'b0, address, '0, acked, error, value);
    if (error) fail($sformatf("read of word %02x answered err", address));
  endtask

  task automatic expect_read(logic [5:0] address, logic [31:0] expected, string what = "");
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected) fail($sformatf("word %02x %s reads %08x, expected %08x", address, what, value, expected));
  endtask

  task automatic expect_error(bit write, logic [5:0] address, string why);
    bit acked;
    bit error;
    logic [31:0] value;
    csr_access(write, address, 32'h0000_0100, acked, error, value);
    if (!error) fail($sformatf("%s of word %02x %s: no err", write ? "write" : "read", address, why));
    if (value != 0) fail($sformatf("err response to word %02x carries data %08x", address, value));
  endtask

  string counter_names [6] = '{"ACCEPTED", "SENT", "LATE_DUP", "BEYOND", "NO_SLOT", "SKIPPED"};

  task automatic read_counters(output longint values [6]);
    logic [31:0] value;
    for (int index = 0; index < 6; index++) begin
      csr_read(W_ACCEPTED + 6'(index), value);
      values[index] = value;
    end
  endtask

  // expected values, -1 for any
  task automatic check_counters(longint accepted, longint sent, longint late_dup, longint beyond, longint no_slot,
                                longint skipped, string where);
    longint values [6];
    longint expected [6];
    expected = '{accepted, sent, late_dup, beyond, no_slot, skipped};
    read_counters(values);
    for (int index = 0; index < 6; index++) begin
      if (expected[index] >= 0 && values[index] != expected[index]) begin
        fail($sformatf("%s: %s is %0d, expected %0d", where, counter_names[index], values[index], expected[index]));
      end
    end
  endtask

  bit skip_enable = 1'b1;

  task automatic clear_counters();
    csr_write(W_CONTROL, {30'd0, 1'b1, skip_enable});
    tally_in = 0;
    tally_out = 0;
    tally_skipped = 0;
  endtask

  task automatic set_skip(bit enable);
    skip_enable = enable;
    csr_write(W_CONTROL, {31'd0, enable});
  endtask

  // Once every accepted cell is out, the counters must balance with what the bench saw.
  task automatic check_balance(string where);
    longint values [6];
    read_counters(values);
    if (values[1] != tally_out) fail($sformatf("%s: SENT is %0d, the bench took %0d cells", where, values[1], tally_out));
    if (values[0] != values[1]) fail($sformatf("%s: ACCEPTED %0d but SENT %0d with the slice idle", where, values[0], values[1]));
    if (values[0] + values[2] + values[3] + values[4] != tally_in) begin
      fail($sformatf("%s: ACCEPTED+LATE_DUP+BEYOND+NO_SLOT is %0d, the bench sent %0d cells", where,
                     values[0] + values[2] + values[3] + values[4], tally_in));
    end
    if (values[5] != tally_skipped) begin
      fail($sformatf("%s: SKIPPED is %0d, the sequence numbers given up come to %0d", where, values[5], tally_skipped));
    end
  endtask

  // waits

  task automatic quiet(int cycles = 24, int most = 20000);
    int waited = 0;
    while (cycle - last_in_beat < cycles || cycle - last_out_beat < cycles) begin
      tick();
      waited++;
      if (waited > most) begin
        fail($sformatf("slice not idle within %0d cycles", most));
        return;
      end
    end
  endtask

  task automatic wait_out(int id, int most, string what);
    int waited = 0;
    while (cell_state[id] != CELL_OUT) begin
      tick();
      waited++;
      if (waited > most) begin
        fail($sformatf("%s: flow %0d seq %0d not sent out within %0d cycles", what, cell_flow[id], cell_seq[id], most));
        return;
      end
    end
  endtask

  task automatic expect_out(int id, string what);
    if (cell_state[id] != CELL_OUT) fail($sformatf("%s: flow %0d seq %0d was not sent out", what, cell_flow[id], cell_seq[id]));
  endtask

  task automatic expect_dropped(int id, string what);
    if (cell_state[id] == CELL_OUT) fail($sformatf("%s: flow %0d seq %0d was sent out", what, cell_flow[id], cell_seq[id]));
  endtask

  task automatic egress(int mode, int percent = 50);
    egress_mode = mode;
    egress_percent = percent;
  endtask

  // reset

  longint release_cycle = 0;
  bit release_clean = 1'b0;

  task automatic forget_cells();
    for (int id = 1; id < next_id; id++) begin
      if (cell_state[id] == CELL_SENT) cell_state[id] = CELL_FLUSHED;
    end
    foreach (flow_head[flow]) flow_head[flow] = 0;
    tally_in = 0;
    tally_out = 0;
    tally_skipped = 0;
    skip_enable = 1'b1;
    case_active = 1'b0;
  endtask

  // Holds rst_n low for a length in picoseconds, from wherever in the cycle it is called. A sender
  // leaves reset through a synchronizer like the slice's, so it ends a cell that it has begun.
  task automatic pulse_reset(int low_ps);
    int period_ps;
    longint now_ps;
    period_ps = int'(period_ns * 1000.0);
    rst_n = 1'b0;
    credit_block = 1'b1;
    credits = 0;
    credit_cycles.delete();
    #(low_ps * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;

    // A release on a rising edge races the edge, so its cycle count is only known to one cycle.
    now_ps = longint'($realtime * 1000.0);
    release_clean = (now_ps - (period_ps - period_ps / 2)) % period_ps != 0 && !bist_mode;
    credit_block = 1'b0;
  endtask

  // After release: four consecutive credits once initialization ends, then STATUS.ready.
  task automatic wait_ready();
    while (credits < INPUT_CELLS) begin
      tick();
      if (cycle - release_cycle > 400) begin
        fail($sformatf("%0d of the %0d initial credits within 400 cycles of reset", credits, INPUT_CELLS));
        return;
      end
    end
    if (release_clean ? credit_cycles[0] - release_cycle != FIRST_CREDIT
                      : credit_cycles[0] - release_cycle < FIRST_CREDIT - 1 || credit_cycles[0] - release_cycle > FIRST_CREDIT + 1) begin
      fail($sformatf("first credit in cycle %0d after the release, expected %0d", credit_cycles[0] - release_cycle, FIRST_CREDIT));
    end
    if (credit_cycles[INPUT_CELLS-1] - credit_cycles[0] != INPUT_CELLS - 1) fail("initial credits not on consecutive cycles");
    tick(8);
    expect_read(W_STATUS, 32'h0100_0001, "STATUS after initialization");
  endtask

  // case files written by the reference model

  logic [63:0] stim [CASE_DEPTH];
  logic [63:0] exp_raw [CASE_DEPTH];
  logic [63:0] exp_ctl [CASE_DEPTH];
  int exp_ctl_pos [CASE_DEPTH];
  string case_dir = "tests/cases";

  task automatic run_case(string name);
    int controls;
    int control;
    int top_id;
    longint mark;
    longint start;
    int most;
    int least;
    int id;
    int gap;
    bit latency_next;
    logic [63:0] item;
    logic [31:0] value;
    longint values [6];

    for (int index = 0; index < CASE_DEPTH; index++) begin
      stim[index] = {OP_END, 60'd0};
      exp_raw[index] = {OP_END, 60'd0};
    end
    $readmemh({case_dir, "/", name, ".hex"}, stim);
    $readmemh({case_dir, "/", name, ".exp.hex"}, exp_raw);

    // split the expectation into egress cells and the rest
    exp_cells = 0;
    controls = 0;
    for (int index = 0; index < CASE_DEPTH && exp_raw[index][63:60] != OP_END; index++) begin
      if (exp_raw[index][63:60] == EXP_CELL) begin
        exp_cell[exp_cells++] = exp_raw[index];
      end else begin
        exp_ctl[controls] = exp_raw[index];
        exp_ctl_pos[controls++] = exp_cells;
      end
    end
    if (stim[0][63:60] == OP_END || exp_raw[0][63:60] == OP_END) begin
      fail($sformatf("case %s: empty or missing case file", name));
      return;
    end

    case_base = next_id;
    top_id = 0;
    exp_cursor = 0;
    case_active = 1'b1;
    control = 0;
    mark = cycle;
    latency_next = 1'b0;

    for (int pc = 0; pc < CASE_DEPTH && stim[pc][63:60] != OP_END; pc++) begin
      item = stim[pc];
      case (item[63:60])
        OP_CELL: begin
          id = case_base + int'(item[31:0]);
          if (int'(item[31:0]) > top_id) top_id = int'(item[31:0]);
          if (id >= IDS) begin
            fail("case cell id out of range");
            finish_run();
          end
          gap = int'(item[59:52]);
          if (latency_next) begin
            quiet(24);
            probe_id = id;
            latency_next = 1'b0;
          end
          send_cell(int'(item[51:45]), int'(item[44:33]), id, gap);
        end
        OP_IDLE: tick(int'(item[31:0]));
        OP_DRAIN: begin
          if (control >= controls || exp_ctl[control][63:60] != EXP_DRAIN) begin
            fail($sformatf("case %s: expectation out of step at a drain", name));
            return;
          end
          most = int'(item[31:0]);
          least = int'(item[47:32]);
          start = cycle;
          while (exp_cursor < exp_ctl_pos[control] && cycle - start <= most) tick();
          if (exp_cursor < exp_ctl_pos[control]) begin
            fail($sformatf("case %s: %0d expected cells missing after %0d cycles, next flow %0d seq %0d", name,
                           exp_ctl_pos[control] - exp_cursor, most, exp_cell[exp_cursor][51:45], exp_cell[exp_cursor][44:33]));
            exp_cursor = exp_ctl_pos[control];
          end
          for (int index = (control > 0 ? exp_ctl_pos[control-1] : 0); index < exp_ctl_pos[control]; index++) begin
            id = case_base + int'(exp_cell[index][31:0]);
            if (least > 0 && cell_state[id] == CELL_OUT && cell_out_cycle[id] < mark + least) begin
              fail($sformatf("case %s: flow %0d seq %0d sent out %0d cycles after its gap opened, before the timeout of %0d",
                             name, cell_flow[id], cell_seq[id], cell_out_cycle[id] - mark, least));
            end
          end
          control++;
        end
        OP_WRITE: begin
          if (item[37:32] == W_CONTROL) skip_enable = item[0];
          if (item[37:32] == W_CONTROL && item[1]) begin
            quiet(24);
            tally_in = 0;
            tally_out = 0;
            tally_skipped = 0;
          end
          csr_write(item[37:32], item[31:0]);
        end
        OP_READ: begin
          quiet(24);
          csr_read(item[37:32], value);
          if (control >= controls || exp_ctl[control][63:60] != EXP_READ) begin
            fail($sformatf("case %s: expectation out of step at a read", name));
            return;
          end
          if (value !== exp_ctl[control][31:0]) begin
            fail($sformatf("case %s: word %02x reads %08x, the model gives %08x", name, item[37:32], value, exp_ctl[control][31:0]));
          end
          control++;
        end
        OP_EXPIRE: ;
        OP_EGRESS: egress(int'(item[7:0]), int'(item[15:8]));
        OP_MARK: mark = cycle;
        OP_COUNT: begin
          quiet(24);
          read_counters(values);
          for (int index = 0; index < 6; index++) begin
            if (control >= controls || exp_ctl[control][63:60] != EXP_COUNTER) begin
              fail($sformatf("case %s: expectation out of step at the counters", name));
              return;
            end
            if (values[index] != longint'(exp_ctl[control][31:0])) begin
              fail($sformatf("case %s: %s is %0d, the model gives %0d", name, counter_names[index], values[index],
                             exp_ctl[control][31:0]));
            end
            control++;
          end
        end
        OP_LATENCY: latency_next = 1'b1;
        default: begin
          fail($sformatf("case %s: unknown operation %h", name, item));
          return;
        end
      endcase
    end

    quiet(32);
    if (exp_cursor != exp_cells) fail($sformatf("case %s: %0d of %0d expected cells sent out", name, exp_cursor, exp_cells));
    if (control != controls) fail($sformatf("case %s: %0d of %0d expectations checked", name, control, controls));
    case_active = 1'b0;
    next_id = case_base + top_id + 1;
    $display("case %s: %0d cells out as the model gives", name, exp_cells);
  endtask

  // sustained workload: latency of a lone cell, then the steady-state rate

  task automatic test_workload();
    int first;
    int last;
    real gbps;
    out_cycles.delete();
    run_case("workload");
    if (latency < 0) fail("latency probe never seen on eg_");
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > 12) fail($sformatf("latency %0d cycles, above 12", latency));

    // skip the lone cell and the fill at both ends
    first = 200;
    last = out_cycles.size() - 200;
    if (last - first < 1000) begin
      fail($sformatf("only %0d cells out, too few for a steady-state window", out_cycles.size()));
      return;
    end
    gbps = real'(last - first) * 2.0 * BEAT_BITS / (real'(out_cycles[last] - out_cycles[first]) * period_ns);
    $display("steady state: %0d cells in %0d cycles", last - first, out_cycles[last] - out_cycles[first]);
    $display("FIGURE slice_gbps %0d", int'($floor(gbps)));
    if (gbps < 271.0) fail($sformatf("%.1f Gb/s sustained, below 271", gbps));
  endtask

  // timeouts that depend on cycle timing

  // lost head with the window full and the flow still sending at half rate
  task automatic lost_head_traffic(int flow, int other);
    int timeout;
    int head;
    int other_head;
    int ids [300];
    int resumed;
    longint start;
    longint values [6];
    quiet();
    clear_counters();
    timeout = 150;
    csr_write(W_TIMEOUT, timeout);
    head = flow_head[flow];
    other_head = flow_head[other];
    start = cycle;
    for (int index = 1; index < WINDOW; index++) send(flow, head + index, ids[index]);
    for (int index = WINDOW; index < 300; index++) begin
      send(flow, head + index, ids[index]);
      put(other, other_head + index - WINDOW);
    end
    quiet(timeout + 400);
    for (int index = 1; index < WINDOW; index++) expect_out(ids[index], "lost head, window");
    resumed = 0;
    for (int index = WINDOW; index < 300; index++) begin
      if (cell_state[ids[index]] == CELL_OUT && resumed == 0) resumed = index;
      if (resumed != 0) expect_out(ids[index], "lost head, after resynchronization");
    end
    if (resumed == 0) begin
      fail("lost head: the flow never resumed after its lost head");
    end else begin
      // one timeout, one scan round, the skip, and the released window ahead on eg_
      if (cell_out_cycle[ids[resumed]] - start > timeout + 256 + 40 + 2 * WINDOW + 100) begin
        fail($sformatf("lost head: flow resumed %0d cycles after the loss, more than one timeout", cell_out_cycle[ids[resumed]] - start));
      end
      if (cell_out_cycle[ids[1]] - start < timeout) fail("lost head: skip before the timeout");
      read_counters(values);
      if (values[3] != resumed - WINDOW) fail($sformatf("lost head: BEYOND %0d, expected %0d", values[3], resumed - WINDOW));
      if (values[2] != 0) fail($sformatf("lost head: LATE_DUP %0d, expected 0", values[2]));
      $display("lost head: resumed at offset %0d, %0d cycles after the loss", resumed, cell_out_cycle[ids[resumed]] - start);
    end
    check_balance("lost head");
  endtask

  // longest timeout at full rate, across the sequence wrap
  task automatic long_timeout_wrap(int flow);
    int head;
    int ids [2200];
    int resumed;
    longint start;
    longint values [6];
    quiet();
    csr_write(W_TIMEOUT, TIMEOUT_MIN);

    // a resynchronization moves the head to 2048
    put(flow, flow_head[flow] + 100);
    tick(TIMEOUT_MIN + 256 + 80);
    put(flow, flow_head[flow] + 2047);
    quiet();
    head = flow_head[flow];
    if (head != 2048) fail($sformatf("longest timeout set-up: head %0d after resynchronization, expected 2048", head));

    clear_counters();
    csr_write(W_TIMEOUT, 32'h0000_0FFF);
    expect_read(W_TIMEOUT, TIMEOUT_MAX, "TIMEOUT after writing 4095");
    start = cycle;
    for (int index = 1; index < 2200; index++) send(flow, head + index, ids[index]);
    quiet(64, 8000);
    for (int index = 1; index < WINDOW; index++) expect_out(ids[index], "longest timeout, window");
    if (cell_state[ids[1]] == CELL_OUT && cell_out_cycle[ids[1]] - start < TIMEOUT_MAX) begin
      fail($sformatf("longest timeout: skip after %0d cycles, before the timeout of %0d", cell_out_cycle[ids[1]] - start, TIMEOUT_MAX));
    end
    resumed = 0;
    for (int index = WINDOW; index < 2200; index++) begin
      if (cell_state[ids[index]] == CELL_OUT && resumed == 0) resumed = index;
      if (resumed != 0) expect_out(ids[index], "longest timeout, after resynchronization");
    end
    if (resumed == 0) fail("longest timeout: the flow never resumed");
    // The clamp leaves no margin for a scanner visit that falls a whole round after expiry, so a
    // couple of cells at the late boundary may be dropped before the skip. More means the skip came late.
    read_counters(values);
    if (values[2] > 4) fail($sformatf("longest timeout: %0d cells dropped as late at full rate with the longest timeout", values[2]));
    if (resumed != 0) $display("longest timeout: resumed at offset %0d, %0d late", resumed, values[2]);
    check_balance("longest timeout");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Two cells lost within one window of a full-rate flow at the longest timeout. The skip of the first
  // gap keeps the expired age, so the second gap goes at once instead of after a second timeout, which
  // would come long after the sender passed the late limit.
  task automatic two_losses_one_timeout(int flow);
    int head;
    int ids [2200];
    int resumed;
    longint start;
    longint values [6];
    quiet();
    head = flow_head[flow];
    clear_counters();
    csr_write(W_TIMEOUT, TIMEOUT_MAX);
    start = cycle;
    for (int index = 1; index < 2200; index++) begin
      if (index != 10) send(flow, head + index, ids[index]);
    end
    quiet(64, 8000);
    for (int index = 1; index < WINDOW; index++) begin
      if (index != 10) expect_out(ids[index], "two losses, window");
    end
    if (cell_state[ids[1]] == CELL_OUT && cell_out_cycle[ids[1]] - start < TIMEOUT_MAX) begin
      fail($sformatf("two losses: skip after %0d cycles, before the timeout of %0d", cell_out_cycle[ids[1]] - start, TIMEOUT_MAX));
    end
    resumed = 0;
    for (int index = WINDOW; index < 2200; index++) begin
      if (cell_state[ids[index]] == CELL_OUT && resumed == 0) resumed = index;
      if (resumed != 0) expect_out(ids[index], "two losses, after resynchronization");
    end
    if (resumed == 0) fail("two losses: the flow never resumed");
    read_counters(values);
    if (values[2] > 4) fail($sformatf("two losses: %0d cells dropped as late, so the second gap waited for another timeout", values[2]));
    check_balance("two losses");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Eight flows lose their head and the fifth cell after it, so their first skips come together, and
  // each flow's second gap must go within a few cell times of its first.
  task automatic follow_on_skips(int first_flow);
    int ids [8][21];
    int head [8];
    longint between;
    quiet();
    clear_counters();
    csr_write(W_TIMEOUT, 300);
    for (int flow = 0; flow < 8; flow++) head[flow] = flow_head[first_flow + flow];
    for (int index = 1; index <= 20; index++) begin
      for (int flow = 0; flow < 8; flow++) begin
        if (index != 5) send(first_flow + flow, head[flow] + index, ids[flow][index]);
      end
    end
    for (int flow = 0; flow < 8; flow++) wait_out(ids[flow][20], 300 + 256 + 400, "follow-on skips");
    quiet();
    for (int flow = 0; flow < 8; flow++) begin
      for (int index = 1; index <= 20; index++) begin
        if (index != 5) expect_out(ids[flow][index], "follow-on skips");
      end
      between = cell_out_cycle[ids[flow][6]] - cell_out_cycle[ids[flow][4]];
      if (between > 64) fail($sformatf("follow-on skips: flow %0d's second gap went %0d cycles after its first", first_flow + flow, between));
      $display("follow-on skips: flow %0d second gap %0d cycles after the first, first skip %0d cycles after the gap opened",
               first_flow + flow, between, cell_out_cycle[ids[flow][1]] - cell_in_cycle[ids[flow][1]]);
    end
    check_balance("follow-on skips");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  // Flow A runs at full rate with cells 0 and 10 lost, and flow A + 1 lost its head two cycles
  // earlier, so the scanner finds both expired on consecutive visits. A's own cells keep the input
  // FIFO busy, so A + 1's skip is still waiting behind them when A's follow-on skip is posted. The
  // follow-on must wait for it in its own register. Dropped, it would wait for the scanner's next
  // round, and the sender would pass the late limit meanwhile.
  task automatic follow_on_behind_pending(int flow);
    int other;
    int head;
    int other_head;
    int other_id;
    int ids [2200];
    int resumed;
    longint phase;
    longint landing;
    longint start;
    longint between;
    longint values [6];
    other = flow + 1;
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    scanner_phase(flow, phase);
    clear_counters();
    csr_write(W_TIMEOUT, TIMEOUT_MAX);
    head = flow_head[flow];
    other_head = flow_head[other];

    // A's age runs out about 150 cycles before its visit, so a skip a round late passes the late limit.
    landing = next_visit(phase, cycle + TIMEOUT_MAX + 250);
    start = landing - TIMEOUT_MAX - 150;

    // A's beats 0 go in phase B, so every cell issues in the next cycle and none waits when A's skip is
    // posted. That skip issues at once, and A + 1's skip is posted between its issue and its write-back.
    // In the other phase A's skip waits for one cell, the scanner's reread of A + 1 comes after the
    // write-back, and the follow-on finds the pending place free.
    if ((start - release_cycle) % 2 != 1) start++;
    tick(int'(start - 2 - cycle));
    send(other, other_head + 1, other_id);
    for (int index = 1; index < 2200; index++) begin
      if (index != 10) send(flow, head + index, ids[index]);
    end
    quiet(64, 8000);

    expect_out(other_id, "follow-on behind a pending skip, other flow");
    for (int index = 1; index < WINDOW; index++) begin
      if (index != 10) expect_out(ids[index], "follow-on behind a pending skip, window");
    end
    if (cell_state[ids[1]] == CELL_OUT && cell_out_cycle[ids[1]] - start < TIMEOUT_MAX) begin
      fail($sformatf("follow-on behind a pending skip: first skip after %0d cycles, before the timeout", cell_out_cycle[ids[1]] - start));
    end

    // The other flow's skip must leave between A's two skips, or the set-up missed the meeting.
    if (cell_state[other_id] == CELL_OUT && cell_state[ids[9]] == CELL_OUT && cell_state[ids[11]] == CELL_OUT) begin
      if (cell_out_cycle[other_id] < cell_out_cycle[ids[9]] || cell_out_cycle[other_id] > cell_out_cycle[ids[11]]) begin
        fail($sformatf("follow-on behind a pending skip: flow %0d's skip left at %0d, not between flow %0d's skips at %0d and %0d",
                       other, cell_out_cycle[other_id], flow, cell_out_cycle[ids[9]], cell_out_cycle[ids[11]]));
      end
      between = cell_out_cycle[ids[11]] - cell_out_cycle[ids[9]];
      if (between > 64) begin
        fail($sformatf("follow-on behind a pending skip: flow %0d's second gap went %0d cycles after its first", flow, between));
      end
      $display("follow-on behind a pending skip: first skip %0d cycles after the gap opened, second gap %0d cycles later",
               cell_out_cycle[ids[1]] - start, between);
    end

    resumed = 0;
    for (int index = WINDOW; index < 2200; index++) begin
      if (cell_state[ids[index]] == CELL_OUT && resumed == 0) resumed = index;
      if (resumed != 0) expect_out(ids[index], "follow-on behind a pending skip, after resynchronization");
    end
    if (resumed == 0) fail("follow-on behind a pending skip: the flow never resumed");
    read_counters(values);
    if (values[2] != 0) fail($sformatf("follow-on behind a pending skip: %0d cells dropped as late", values[2]));
    check_balance("follow-on behind a pending skip");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic test_timeout();
    run_case("timeout");
    lost_head_traffic(61, 62);
    long_timeout_wrap(60);
    two_losses_one_timeout(59);
    follow_on_skips(40);
    follow_on_behind_pending(52);
  endtask

  // scanner phase, for tests that must meet a skip in a given cycle

  // The skip of a flow lands on eg_ at a fixed distance from the scanner's visit,
  // so one timed-out gap gives the flow's visit times modulo the scan round.
  task automatic scanner_phase(int flow, output longint phase);
    int head;
    int id;
    longint start;
    quiet();
    head = flow_head[flow];
    start = cycle;
    send(flow, head + 1, id);
    wait_out(id, TIMEOUT_MIN + 256 + 120, "scanner phase");
    if (cell_out_cycle[id] - start < TIMEOUT_MIN) fail("skip before the timeout");
    phase = cell_out_cycle[id] % 256;
    quiet();
  endtask

  // the next cycle after from at which the flow's skip would land on eg_, less a lead
  function automatic longint next_visit(longint phase, longint from);
    longint at;
    at = from - (from % 256) + phase;
    while (at < from) at += 256;
    return at;
  endfunction

  // an arrival of a flow directly followed by its skip, which needs the pointer bypass
  task automatic arrival_then_skip(int flow);
    longint phase;
    longint visit;
    int head;
    int ids [WINDOW];
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    clear_counters();
    scanner_phase(flow, phase);
    for (int round = 0; round < 4; round++) begin
      quiet();
      head = flow_head[flow];
      visit = next_visit(phase, cycle + 200) - 20;
      tick(int'(visit - 104 - cycle));
      send(flow, head + 1, ids[1]);
      tick(int'(visit - 30 + 8 * round - cycle));
      for (int index = 2; index < WINDOW; index++) send(flow, head + index, ids[index]);
      wait_out(ids[WINDOW-1], TIMEOUT_MIN + 256 + 200, "arrival then skip");
      quiet();
      for (int index = 1; index < WINDOW; index++) expect_out(ids[index], "arrival then skip");
    end
    check_balance("arrival then skip");
  endtask

  // age arithmetic and the scanner

  // time base value in a cycle, for a slice that has held no update since its release
  function automatic longint time_base(longint at);
    return at - release_cycle - 3;
  endfunction

  // A lone gap's skip is on eg_ no sooner than the timeout after the cell behind the gap arrived,
  // and no later than a scan round, the skip issue allowance and the latency after that.
  task automatic check_skip_time(int id, int timeout, string what);
    longint took;
    if (cell_state[id] != CELL_OUT) begin
      fail($sformatf("%s: flow %0d seq %0d not sent out", what, cell_flow[id], cell_seq[id]));
      return;
    end
    took = cell_out_cycle[id] - cell_in_cycle[id];
    if (took < timeout || took > timeout + SCAN_ROUND + SKIP_ISSUE + LATENCY_MAX) begin
      fail($sformatf("%s: skip on eg_ %0d cycles after the gap opened, timeout %0d", what, took, timeout));
    end
    $display("%s: skip on eg_ after %0d cycles", what, took);
  endtask

  // While skips are off the scanner holds its place, so its visits come later by the time it was off.
  // The writes take effect two cycles after their requests, so skip_enable is 0 from paused_at + 2 for
  // pause cycles. The row read in paused_at or paused_at + 1, whichever is phase B, is due for its check
  // inside the pause. That check is dropped and the row is read again first, which adds one read.
  task automatic scanner_pause(int flow, output longint phase);
    int pause;
    int expected;
    longint earlier;
    longint paused_at;
    longint moved;
    pause = 122;
    expected = pause + 2;
    scanner_phase(flow, earlier);
    paused_at = cycle;
    set_skip(1'b0);
    while (cycle < paused_at + pause) tick();
    set_skip(1'b1);
    scanner_phase(flow, phase);
    moved = ((phase - earlier) % SCAN_ROUND + SCAN_ROUND) % SCAN_ROUND;
    $display("scanner pause: visits moved by %0d cycles after skips were off for %0d", moved, pause);
    if (moved != expected) begin
      fail($sformatf("scanner visits moved by %0d cycles after skips were off for %0d, expected %0d", moved, pause, expected));
    end
  endtask

  // Each gap opens so that a skip taken at one of the flow's visits would reach eg_ 5 cycles before
  // the timeout has run from the cell's arrival. The age cannot have expired at that visit, so the
  // skip must wait for the next one. The timeouts vary the low bits of the elapsed-time subtraction.
  task automatic visit_before_expiry(int flow, longint phase);
    int timeouts [6] = '{64, 77, 90, 131, 200, 333};
    int id;
    longint visit;
    foreach (timeouts[index]) begin
      csr_write(W_TIMEOUT, timeouts[index]);
      quiet();
      visit = next_visit(phase, cycle + timeouts[index] + 40);
      tick(int'(visit - timeouts[index] + 5 - cycle));
      send(flow, flow_head[flow] + 1, id);
      wait_out(id, timeouts[index] + 400, "visit before expiry");
      check_skip_time(id, timeouts[index], $sformatf("visit before expiry, timeout %0d", timeouts[index]));
    end
  endtask

  // a gap held open with skips off
  task automatic skip_off_gap(int flow);
    int head;
    int ids [2];
    quiet();
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    set_skip(1'b0);
    clear_counters();
    head = flow_head[flow];
    send(flow, head + 1, ids[1]);
    tick(3000);
    if (cell_state[ids[1]] == CELL_OUT) fail("gap skipped with CONTROL.skip_enable at 0");
    check_counters(1, 0, 0, 0, 0, 0, "long gap with skips off");
    send(flow, head, ids[0]);
    quiet();
    expect_out(ids[0], "gap filled with skips off");
    expect_out(ids[1], "cell behind a gap with skips off");
    check_counters(2, 2, 0, 0, 0, 0, "gap filled with skips off");
    set_skip(1'b1);
  endtask

  // In-order cells of one flow at one per cell time leave on the pipeline table's schedule, 9 cycles
  // after beat 0 when the next cycle is phase A and 10 otherwise. The first cycle out of reset is
  // phase A.
  task automatic steady_stream(int flow, int cells, string what);
    int ids [32];
    int head;
    int expected;
    head = flow_head[flow];
    for (int index = 0; index < cells; index++) send(flow, head + index, ids[index]);
    wait_out(ids[cells-1], 40, what);
    for (int index = 0; index < cells; index++) begin
      if (cell_state[ids[index]] != CELL_OUT) continue;
      expected = (cell_in_cycle[ids[index]] + 1 - release_cycle) % 2 == 0 ? 9 : 10;
      if (cell_out_cycle[ids[index]] - cell_in_cycle[ids[index]] != expected) begin
        fail($sformatf("%s: cell %0d of the stream out after %0d cycles, expected %0d", what, index,
                       cell_out_cycle[ids[index]] - cell_in_cycle[ids[index]], expected));
      end
    end
  endtask

  // Gaps that open shortly before the time base passes 2^13 to 2^16, so the elapsed-time subtraction
  // borrows across its high bits at the scanner's visits. A visit after the carry, long before the
  // timeout, must post no skip, so a stream of cells around it keeps its schedule.
  task automatic carry_gaps(longint phase);
    int timeout;
    longint boundaries [4] = '{8192, 16384, 32768, 65536};
    int leads [2] = '{700, 150};
    int ids [2];
    int flow;
    longint open_at;
    longint slot;
    timeout = 1000;
    csr_write(W_TIMEOUT, timeout);
    foreach (boundaries[index]) begin
      for (int lead = 0; lead < 2; lead++) begin
        flow = 32 + 2 * index + lead;
        open_at = boundaries[index] - leads[lead];
        if (time_base(cycle) >= open_at) begin
          fail($sformatf("carry set-up late: time base %0d, gap due at %0d", time_base(cycle), open_at));
          return;
        end
        tick(int'(open_at - time_base(cycle)));
        send(flow, flow_head[flow] + 1, ids[lead]);
      end

      // the flow's first visit after the carry, seen as the cycle its skip would reach eg_
      slot = next_visit((phase + 2 * (flow - 20)) % SCAN_ROUND, boundaries[index] + release_cycle + 3 + 12);
      while (cycle < slot - 24) tick();
      steady_stream(60, 12, $sformatf("stream at the first visit past time base %0d", boundaries[index]));
      for (int lead = 0; lead < 2; lead++) begin
        wait_out(ids[lead], timeout + 400, "gap across a carry");
        check_skip_time(ids[lead], timeout, $sformatf("gap opened %0d cycles before time base %0d", leads[lead], boundaries[index]));
      end
    end
  endtask

  // The time base must reach 2^16, so this test starts from its own reset and holds no update.
  task automatic test_aging();
    longint phase;
    tick();
    forget_cells();
    pulse_reset(8 * int'(period_ns * 1000.0));
    wait_ready();
    cycle_limit = cycle + 90000;
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    skip_off_gap(24);
    scanner_pause(20, phase);
    visit_before_expiry(20, phase);
    carry_gaps(phase);
    quiet();
    check_balance("aging");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  // skips turned off around a scanner visit

  // A row read in cycle t is checked in t + 2, its skip issues in t + 3 when no cell waits and its
  // first cell is on eg_ 8 cycles after that.
  localparam int READ_TO_EGRESS = 11;

  // Flows f and f + 1 expire together, and skips go off just as the scanner reads f and moves on to
  // f + 1. With the request lead cycles before the read, skip_enable is 0 from one or two cycles after
  // the read, so the check of f is dropped either way. When skips return, f must be read first and not
  // a round later, so both gaps go within a few cell times.
  task automatic check_at_fall(int flow, int lead);
    int ids [2];
    longint phase;
    longint read_at;
    longint back;
    longint took [2];
    scanner_phase(flow, phase);
    read_at = next_visit(phase, cycle + 300) - READ_TO_EGRESS;
    tick(int'(read_at - 120 - cycle));
    send(flow, flow_head[flow] + 1, ids[0]);
    send(flow + 1, flow_head[flow + 1] + 1, ids[1]);
    tick(int'(read_at - lead - cycle));
    set_skip(1'b0);
    tick(int'(read_at - lead + 400 - cycle));
    for (int index = 0; index < 2; index++) begin
      if (cell_state[ids[index]] == CELL_OUT) fail($sformatf("check at the fall: flow %0d skipped with skips off", flow + index));
    end

    back = cycle;
    set_skip(1'b1);
    for (int index = 0; index < 2; index++) begin
      wait_out(ids[index], SCAN_ROUND + 100, "check at the fall");
      took[index] = cell_out_cycle[ids[index]] - back;
    end
    $display("check at the fall, request %0d before the read: flow %0d out %0d and flow %0d out %0d cycles after skips were turned on",
             lead, flow, took[0], flow + 1, took[1]);
    for (int index = 0; index < 2; index++) begin
      if (took[index] > 24) begin
        fail($sformatf("check at the fall: flow %0d's gap went %0d cycles after skips were turned on", flow + index, took[index]));
      end
    end
  endtask

  // Cells 1 and 3 are buffered, so the skip of the head leaves a gap behind it and posts a follow-on
  // skip at its write-back. With the request lag cycles after the read, skip_enable falls in the skip's
  // issue cycle, between its issue and write-back, or in the write-back cycle. Both skips must act with
  // skips off, the second about two cell times after the first.
  task automatic follow_on_at_fall(int flow, int lag);
    int head;
    int ids [4];
    longint phase;
    longint read_at;
    longint back;
    longint between;
    scanner_phase(flow, phase);
    head = flow_head[flow];
    read_at = next_visit(phase, cycle + 300) - READ_TO_EGRESS;
    tick(int'(read_at - 120 - cycle));
    send(flow, head + 1, ids[1]);
    send(flow, head + 3, ids[3]);
    tick(int'(read_at + lag - cycle));
    set_skip(1'b0);
    tick(int'(read_at + lag + 400 - cycle));
    expect_out(ids[1], "skip posted before skips went off");

    // The first skip keeps the read's own schedule, which places the read where the test meant it.
    if (cell_state[ids[1]] == CELL_OUT && cell_out_cycle[ids[1]] != read_at + READ_TO_EGRESS) begin
      fail($sformatf("follow-on at the fall: first skip on eg_ %0d cycles after the read, expected %0d",
                     cell_out_cycle[ids[1]] - read_at, READ_TO_EGRESS));
    end

    back = cycle;
    set_skip(1'b1);
    wait_out(ids[3], SCAN_ROUND + 100, "follow-on at the fall");
    between = cell_out_cycle[ids[3]] - cell_out_cycle[ids[1]];
    $display("follow-on at the fall, request %0d after the read: second gap %0d cycles after the first, %0d cycles from skips turned on",
             lag, between, cell_out_cycle[ids[3]] - back);
    if (cell_out_cycle[ids[3]] >= back || between > 16) begin
      fail($sformatf("follow-on at the fall: flow %0d's second gap went %0d cycles after its first", flow, between));
    end
  endtask

  task automatic test_skip_pause();
    cycle_limit = cycle + 12000;
    quiet();
    clear_counters();
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    for (int lead = 1; lead >= 0; lead--) check_at_fall(68, lead);
    for (int lag = 1; lag <= 3; lag++) follow_on_at_fall(72, lag);
    quiet();
    check_balance("skip pause");
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic test_order();
    run_case("order");
    arrival_then_skip(40);
  endtask

  // egress backpressure

  // The descriptor FIFO fills with a gap open, and the gap's cell waits in the input FIFO while
  // the egress is held far past the timeout. The age must not run meanwhile.
  int held_fill = 0;

  task automatic hold_with_gap(int flow);
    int head;
    int ids [2];
    int filler_ids [30];
    int fillers;
    int waited;
    int held_credits;
    logic [31:0] value;
    quiet();
    clear_counters();
    csr_write(W_TIMEOUT, 200);
    head = flow_head[flow];
    egress(EG_HELD);
    tick(4);
    for (int index = 0; index < 15; index++) send(80 + index, flow_head[80 + index], filler_ids[index]);
    send(flow, head + 1, ids[1]);

    // in-order fillers until the slice stops giving credits back
    fillers = 15;
    while (fillers < 30) begin
      waited = 0;
      while (credits == 0 && waited < 30) begin
        tick();
        waited++;
      end
      if (credits == 0) break;
      send(80 + fillers, flow_head[80 + fillers], filler_ids[fillers]);
      fillers++;
    end
    if (fillers == 30) fail("30 cells taken with the egress held");
    held_fill = fillers - INPUT_CELLS;
    held_credits = credits;
    $display("hold: %0d in-order cells went in before updates stopped", held_fill);

    // no credit while held, and the FIFO count never passes its depth
    for (int check = 0; check < 5; check++) begin
      tick(300);
      csr_read(W_STATUS, value);
      if (value[12:8] != DESCRIPTORS) fail($sformatf("descriptor FIFO count %0d while held, expected %0d", value[12:8], DESCRIPTORS));
      if (credits != held_credits) fail("credit returned while updates were held");
    end

    egress(EG_READY);
    send(flow, head, ids[0]);
    quiet(24, 3000);
    expect_out(ids[0], "held egress, waiting cell");
    expect_out(ids[1], "held egress, buffered cell");
    for (int index = 0; index < fillers; index++) expect_out(filler_ids[index], "held egress, filler");
    check_counters(-1, -1, 0, 0, 0, 0, "held egress");
    check_balance("held egress");
  endtask

  // A skip posted while cells wait in the input FIFO comes after them. The gap's cell is made to
  // wait before the scanner next visits the expired flow, and must fill the gap.
  task automatic skip_behind_waiting(int flow);
    longint phase;
    longint visit;
    longint fill_at;
    int head;
    int ids [2];
    int filler_ids [32];
    int filler_head [32];
    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    scanner_phase(flow, phase);
    clear_counters();
    head = flow_head[flow];
    for (int index = 0; index < 32; index++) filler_head[index] = flow_head[88 + index];
    visit = next_visit(phase, cycle + 400) - 20;
    fill_at = visit - 40 - 2 * (held_fill + 2);
    tick(int'(fill_at - 90 - cycle));
    send(flow, head + 1, ids[1]);
    egress(EG_HELD);
    tick(int'(fill_at - cycle));
    for (int index = 0; index <= held_fill && index < 32; index++) send(88 + index, filler_head[index], filler_ids[index]);
    send(flow, head, ids[0]);
    if (cycle > visit - 8) fail($sformatf("skip-order set-up late: cell waiting at %0d, visit near %0d", cycle, visit));
    tick(int'(visit + 400 - cycle));
    egress(EG_READY);
    quiet(24, 3000);
    expect_out(ids[0], "cell waiting before the skip");
    expect_out(ids[1], "cell behind the gap");
    for (int index = 0; index <= held_fill && index < 32; index++) expect_out(filler_ids[index], "filler ahead of the skip");
    check_counters(-1, -1, 0, 0, 0, 0, "skip behind waiting cells");
    check_balance("skip behind waiting cells");
  endtask

  // Random traffic without loss under random egress backpressure, skips off. Few enough flows and
  // cells out of order that buffered and released cells stay clear of the slot reserve.
  task automatic random_backpressure(int cells);
    int flow;
    int pick;
    int seq;
    int stream_next [24];
    int backlog [24][5];
    int waiting [24];
    quiet();
    set_skip(1'b0);
    clear_counters();
    egress(EG_RANDOM, 40);
    foreach (stream_next[index]) begin
      stream_next[index] = flow_head[index];
      waiting[index] = 0;
    end
    for (int count = 0; count < cells; count++) begin
      flow = $urandom_range(23, 0);
      while (waiting[flow] < 5 && $urandom_range(2, 0) != 0) begin
        backlog[flow][waiting[flow]++] = stream_next[flow];
        stream_next[flow]++;
      end
      if (waiting[flow] == 0) continue;

      // the oldest goes once it lags by half the window
      pick = $urandom_range(waiting[flow] - 1, 0);
      for (int entry = 0; entry < waiting[flow]; entry++) begin
        if (stream_next[flow] - backlog[flow][entry] >= WINDOW / 2) pick = entry;
      end
      seq = backlog[flow][pick];
      backlog[flow][pick] = backlog[flow][--waiting[flow]];
      put(flow, seq);
    end
    for (int index = 0; index < 24; index++) begin
      for (int entry = 0; entry < waiting[index]; entry++) put(index, backlog[index][entry]);
    end
    egress(EG_READY);
    quiet(32, 4000);
    check_counters(-1, -1, 0, 0, 0, 0, "random backpressure");
    check_balance("random backpressure");
    set_skip(1'b1);
  endtask

  task automatic test_backpressure();
    hold_with_gap(70);
    skip_behind_waiting(71);
    random_backpressure(1200);
  endtask

  // registers

  task automatic clamp(logic [31:0] written, logic [31:0] expected);
    csr_write(W_TIMEOUT, written);
    expect_read(W_TIMEOUT, expected, $sformatf("TIMEOUT after writing %0d", written));
  endtask

  task automatic counters_while_counting();
    longint previous [6];
    longint value_now;
    int base [8];
    logic [31:0] value;
    bit done;
    quiet();
    clear_counters();
    foreach (base[index]) base[index] = flow_head[100 + index];
    previous = '{0, 0, 0, 0, 0, 0};
    done = 1'b0;
    fork
      begin
        for (int index = 0; index < 400; index++) begin
          put(100 + index % 8, base[index % 8] + index / 8);
          if (index % 16 == 9) put(100, base[0]);
          if (index % 32 == 17) put(101, base[1] + 40 + index / 8);
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          for (int index = 0; index < 6; index++) begin
            csr_read(W_ACCEPTED + 6'(index), value);
            value_now = value;
            if (value_now < previous[index]) begin
              fail($sformatf("%s went down from %0d to %0d", counter_names[index], previous[index], value_now));
            end
            previous[index] = value_now;
          end
        end
      end
    join
    quiet();
    check_balance("counters read while counting");
  endtask

  // SENT read in traffic lies between the cells taken a few cycles before and after the request
  task automatic sent_while_counting();
    int taken_low;
    int taken_high;
    int base [4];
    longint requested;
    logic [31:0] value;
    bit done;
    quiet();
    clear_counters();
    out_cycles.delete();
    foreach (base[index]) base[index] = flow_head[110 + index];
    done = 1'b0;
    fork
      begin
        for (int index = 0; index < 200; index++) put(110 + index % 4, base[index % 4] + index / 4);
        done = 1'b1;
      end
      begin
        while (!done) begin
          tick($urandom_range(3, 0));
          requested = cycle;
          csr_read(W_SENT, value);
          taken_low = 0;
          taken_high = 0;
          foreach (out_cycles[index]) begin
            if (out_cycles[index] < requested - 3) taken_low++;
            if (out_cycles[index] <= requested + 1) taken_high++;
          end
          if (value < taken_low || value > taken_high) begin
            fail($sformatf("SENT read at cycle %0d is %0d, cells taken by then %0d to %0d", requested, value, taken_low, taken_high));
          end
        end
      end
    join
    quiet();
    check_balance("SENT read while counting");
  endtask

  task automatic clear_while_counting();
    longint cleared_at;
    int least;
    int most;
    int base [4];
    int first_id;
    int in_least;
    int in_most;
    longint values [6];
    quiet();
    clear_counters();
    out_cycles.delete();
    first_id = next_id;
    foreach (base[index]) base[index] = flow_head[114 + index];
    fork
      for (int index = 0; index < 120; index++) put(114 + index % 4, base[index % 4] + index / 4);
      begin
        tick(90);
        cleared_at = cycle;
        csr_write(W_CONTROL, 32'h0000_0003);
      end
    join
    quiet();
    read_counters(values);
    least = 0;
    most = 0;
    foreach (out_cycles[index]) begin
      if (out_cycles[index] > cleared_at + 3) least++;
      if (out_cycles[index] >= cleared_at - 3) most++;
    end
    if (values[1] < least || values[1] > most) fail($sformatf("SENT %0d after a clear in traffic, expected %0d to %0d", values[1], least, most));
    in_least = 0;
    in_most = 0;
    for (int id = first_id; id < next_id; id++) begin
      if (cell_in_cycle[id] > cleared_at) in_least++;
      if (cell_in_cycle[id] >= cleared_at - 16) in_most++;
    end
    if (values[0] < in_least || values[0] > in_most) begin
      fail($sformatf("ACCEPTED %0d after a clear in traffic, expected %0d to %0d", values[0], in_least, in_most));
    end
    if (values[2] != 0 || values[3] != 0 || values[4] != 0 || values[5] != 0) fail("drop or skip counted after a clear in clean traffic");
    clear_counters();
  endtask

  task automatic test_csr();
    bit acked;
    bit error;
    bit answered;
    logic [31:0] value;
    int errs;
    int period_ps;
    longint asked;

    // every access before initialization ends answers err, and a write does nothing
    period_ps = int'(period_ns * 1000.0);
    tick();
    forget_cells();
    pulse_reset(8 * period_ps);
    errs = 0;
    answered = 1'b0;
    for (int index = 0; index < 40 && !answered; index++) begin
      // the first requests may meet the reset synchronizer, which answers nothing
      csr_loose = cycle - release_cycle < 6;
      asked = cycle;
      csr_access(index % 3 == 1, index % 3 == 1 ? W_TIMEOUT : W_STATUS, 32'd100, acked, error, value);
      csr_loose = 1'b0;
      if (acked && !error) begin
        answered = 1'b1;
        if (asked - release_cycle < FIRST_ACCESS) begin
          fail($sformatf("access in cycle %0d after the release answered without err", asked - release_cycle));
        end
      end else if (acked) begin
        errs++;
        if (value != 0) fail("err response with data during initialization");
        if (asked - release_cycle >= FIRST_ACCESS) begin
          fail($sformatf("access in cycle %0d after the release answered err", asked - release_cycle));
        end
      end
    end
    if (errs == 0) fail("no err response during initialization");
    if (!answered) fail("CSR still not answering 120 cycles after reset");
    wait_ready();
    expect_read(W_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after a write during initialization");
    expect_read(W_CONTROL, 32'h1, "CONTROL after reset");
    check_counters(0, 0, 0, 0, 0, 0, "after reset");

    // clamp
    clamp(4095, TIMEOUT_MAX);
    clamp(0, TIMEOUT_MIN);
    clamp(63, TIMEOUT_MIN);
    clamp(64, 64);
    clamp(1234, 1234);
    clamp(3800, 3800);
    clamp(3801, 3800);
    clamp(TIMEOUT_RESET, TIMEOUT_RESET);

    // unmapped words answer err, read-only words ignore writes
    expect_error(1'b0, 6'h03, "unmapped");
    expect_error(1'b1, 6'h03, "unmapped");
    expect_error(1'b0, 6'h0A, "unmapped");
    expect_error(1'b1, 6'h0A, "unmapped");
    expect_error(1'b0, 6'h21, "unmapped");
    expect_error(1'b0, 6'h3F, "unmapped");
    expect_error(1'b1, 6'h3F, "unmapped");
    csr_write(W_STATUS, 32'hFFFF_FFFF);
    for (int word = W_ACCEPTED; word <= W_SKIPPED; word++) csr_write(6'(word), 32'h1234_5678);
    expect_read(W_STATUS, 32'h0100_0001, "STATUS after a write");
    expect_read(W_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after writes elsewhere");
    check_counters(0, 0, 0, 0, 0, 0, "after writes to read-only words");

    // CONTROL
    csr_write(W_CONTROL, 0);
    expect_read(W_CONTROL, 0, "CONTROL");
    csr_write(W_CONTROL, 2);
    expect_read(W_CONTROL, 0, "CONTROL after a clear");
    csr_write(W_CONTROL, 1);
    expect_read(W_CONTROL, 1, "CONTROL");

    counters_while_counting();
    sent_while_counting();
    clear_while_counting();
  endtask

  // resets in traffic

  bit traffic_on = 1'b0;
  bit traffic_stop = 1'b0;

  task automatic background_traffic(int flows_from);
    int flow;
    int stream_next [FLOWS];
    foreach (stream_next[index]) stream_next[index] = 0;
    traffic_on = 1'b1;
    while (!traffic_stop) begin
      flow = flows_from + $urandom_range(15, 0);
      put(flow, stream_next[flow], $urandom_range(1, 0));
      stream_next[flow]++;
    end
    traffic_on = 1'b0;
  endtask

  // One core reset in traffic, and in the first cycle after it a CSR write and a cell without credit.
  task automatic reset_in_traffic(int low_ps, string what);
    int stray;
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    stray = new_id();
    traffic_stop = 1'b0;
    egress($urandom_range(1, 0) ? EG_RANDOM : EG_READY, 70);
    fork
      background_traffic(0);
    join_none
    tick($urandom_range(400, 60));
    #($urandom_range(period_ps - 1, 0) * 1ps);
    traffic_stop = 1'b1;
    sender_abort = 1'b1;
    forget_cells();
    fork
      pulse_reset(low_ps);
      begin
        repeat (5) @(posedge clk);
        egress_quiet = 1'b1;
      end
    join
    @(negedge clk);
    wait (!traffic_on);
    sender_abort = 1'b0;
    credits = 0;

    // first cycle after release
    csr_loose = 1'b1;
    csr_req = 1'b1;
    csr_we = 1'b1;
    csr_addr = W_TIMEOUT;
    csr_wdata = 32'd100;
    in_valid = 1'b1;
    in_sop = 1'b1;
    in_hdr = {7'd5, 12'd0};
    in_data = payload(stray, 1'b0);
    cell_state[stray] = CELL_FLUSHED;
    tick();
    csr_loose = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    in_sop = 1'b0;
    in_data = payload(stray, 1'b1);
    tick();
    in_valid = 1'b0;
    in_hdr = '0;
    in_data = '0;
    egress(EG_READY);
    wait_ready();
    expect_read(W_TIMEOUT, TIMEOUT_RESET, {"TIMEOUT after ", what});
    expect_read(W_CONTROL, 1, {"CONTROL after ", what});
    check_counters(0, 0, 0, 0, 0, 0, {"counters after ", what});
    egress_quiet = 1'b0;

    // every flow starts again from sequence 0, the stray cell's flow too
    for (int flow = 0; flow < 16; flow += 3) put(flow, 0);
    put(5, 0);
    quiet();
    check_counters(7, 7, 0, 0, 0, 0, {"traffic after ", what});
    check_balance(what);
  endtask

  // Release timing, from resets that end on a falling edge in cycles of either parity. A STATUS read
  // goes out in every cycle around the end of initialization, and a lone cell after it shows the
  // phase, because the first cycle out of reset is a phase-A cycle.
  task automatic release_timing();
    int period_ps;
    int id;
    int expected;
    logic [33:0] answer;
    period_ps = int'(period_ns * 1000.0);
    egress(EG_READY);
    for (int round = 0; round < 2; round++) begin
      quiet();
      while (cycle % 2 != round) tick();
      forget_cells();
      pulse_reset(8 * period_ps);

      // reads in cycles 60 to 74 after the release
      csr_answer.delete();
      csr_recording = 1'b1;
      for (int request = 60; request < 75; request++) begin
        while (cycle < release_cycle + request) tick();
        csr_req = 1'b1;
        csr_we = 1'b0;
        csr_addr = W_STATUS;
        tick();
      end
      csr_req = 1'b0;
      csr_addr = '0;
      tick(3);
      csr_recording = 1'b0;
      for (int request = 60; request < 75; request++) begin
        if (!csr_answer.exists(release_cycle + request + 2)) begin
          fail($sformatf("no record of the answer to the read in cycle %0d after the release", request));
          continue;
        end
        answer = csr_answer[release_cycle + request + 2];
        if (answer[33] !== 1'b1) fail($sformatf("read in cycle %0d after the release not acknowledged", request));
        else if (answer[32] !== (request < FIRST_ACCESS)) begin
          fail($sformatf("read in cycle %0d after the release: err %0b", request, answer[32]));
        end else if (answer[31:0] !== (request < FIRST_ACCESS ? 32'h0 : 32'h0100_0001)) begin
          fail($sformatf("read in cycle %0d after the release returns %08x", request, answer[31:0]));
        end
      end
      wait_ready();

      // lone cells with beat 0 in cycles of either parity
      for (int parity = 0; parity < 2; parity++) begin
        quiet();
        if ((cycle - release_cycle) % 2 != parity) tick();
        id = new_id();
        latency = -1;
        probe_id = id;
        send_cell(9, parity, id);
        wait_out(id, 40, "release phase");
        expected = (cell_in_cycle[id] + 1 - release_cycle) % 2 == 0 ? 9 : 10;
        if (latency != expected) begin
          fail($sformatf("cell in cycle %0d after the release out after %0d cycles, expected %0d",
                         cell_in_cycle[id] - release_cycle, latency, expected));
        end
      end
      quiet();
      check_balance("release timing");
    end
  endtask

  task automatic test_reset();
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    reset_in_traffic(20 * period_ps, "a long reset in traffic");
    reset_in_traffic(9 * period_ps + 300, "a reset in traffic");
    for (int round = 0; round < 6; round++) begin
      reset_in_traffic(4 * period_ps, $sformatf("minimum reset %0d", round));
    end
    release_timing();
  endtask

  // MBIST

  string macro_names [SLICE_MACROS] = '{"u_payload0", "u_payload1", "u_payload2", "u_payload3", "u_flow_state0",
                                          "u_flow_state1", "u_pointer0", "u_pointer1", "u_pointer2", "u_pointer3"};

  longint march_start = 0;

  task automatic start_march();
    march_start = cycle;
    bist_start = 1'b1;
    tick();
    bist_start = 1'b0;
  endtask

  task automatic wait_march(output int took);
    took = 0;
    while (!bist_done) begin
      tick();
      took++;
      if (took > MARCH_OPS * 256 + 2000) begin
        fail("MBIST not done within the March C- time of the payload macros");
        return;
      end
    end
    if (cycle - march_start != MARCH_CYCLES) begin
      fail($sformatf("bist_done first high %0d cycles after bist_start, expected %0d", cycle - march_start, MARCH_CYCLES));
    end
  endtask

  task automatic read_macro(int macro, output bit done, output bit failed, output logic [7:0] address);
    bist_macro = 4'(macro);
    tick(4);
    done = bist_done;
    failed = bist_fail;
    address = bist_fail_addr;
  endtask

  task automatic enter_mbist();
    quiet();
    bist_mode = 1'b1;
    tick(8);
    expect_error(1'b0, W_STATUS, "in MBIST mode");
    expect_error(1'b1, W_TIMEOUT, "in MBIST mode");
  endtask

  // After MBIST mode the sender must hold the input FIFO's credits again: its own from before, or
  // the initial ones of a core reset that came while in MBIST mode.
  task automatic leave_mbist();
    bist_mode = 1'b0;
    tick(2);
    expect_error(1'b0, W_STATUS, "while the flow state is written again");
    tick(150);
    expect_read(W_STATUS, 32'h0100_0001, "STATUS after MBIST mode");
    if (credits != INPUT_CELLS) fail($sformatf("sender holds %0d credits after MBIST mode", credits));
    tick(40);
    forget_cells();
    pulse_reset(8 * int'(period_ns * 1000.0));
    tick();
    wait_ready();
  endtask

  // A cell that gives up its input FIFO place as bist_mode rises gets no credit back while
  // bist_mode is high. The cell itself is not judged, and a reset clears it.
  task automatic mbist_entry_credits();
    int id;
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    for (int trial = 0; trial < 6; trial++) begin
      quiet();
      egress(EG_HELD);
      while ((cycle - release_cycle) % 2 != trial % 2) tick();
      send(3, flow_head[3], id);
      tick(trial / 2);
      bist_mode = 1'b1;
      tick(16);
      forget_cells();
      fork
        pulse_reset(8 * period_ps);
        begin
          tick(2);
          bist_mode = 1'b0;
        end
      join
      egress(EG_READY);
      wait_ready();
    end
  endtask

  task automatic test_mbist();
    int took;
    bit done;
    bit failed;
    logic [7:0] address;

    mbist_entry_credits();

    // a start outside MBIST mode does nothing to traffic
    start_march();
    for (int index = 0; index < 40; index++) put(index % 4, index / 4);
    quiet();
    if (bist_done) fail("bist_done after a start outside MBIST mode");
    check_balance("start outside MBIST mode");

    enter_mbist();
    start_march();
    wait_march(took);
    $display("March C- took %0d cycles", took);
    if (took < MARCH_OPS * 256) fail($sformatf("March C- done in %0d cycles, fewer than its %0d operations", took, MARCH_OPS * 256));
    for (int macro = 0; macro < SLICE_MACROS; macro++) begin
      read_macro(macro, done, failed, address);
      if (!done || failed) fail($sformatf("macro %0d (%s): done %0b fail %0b", macro, macro_names[macro], done, failed));
    end
    expect_error(1'b0, W_ACCEPTED, "in MBIST mode after the march");

    // a core reset in the march leaves done low
    start_march();
    tick(5);
    if (bist_done) fail("bist_done still high after a new start");
    tick(1000);
    pulse_reset(4 * int'(period_ns * 1000.0));
    for (int index = 0; index < MARCH_OPS * 256 + 1000; index++) begin
      if (bist_done) begin
        fail("bist_done rose after a core reset in the march");
        break;
      end
      tick();
    end
    read_macro(0, done, failed, address);
    if (done) fail("macro 0 reads done after a core reset in the march");
    start_march();
    wait_march(took);
    for (int macro = 0; macro < SLICE_MACROS; macro++) begin
      read_macro(macro, done, failed, address);
      if (!done || failed) fail($sformatf("macro %0d after restart: done %0b fail %0b", macro, done, failed));
    end

    // leave, reset, traffic
    leave_mbist();
    for (int index = 0; index < 64; index++) put(index % 16, index / 16);
    quiet();
    check_counters(64, 64, 0, 0, 0, 0, "traffic after MBIST");
    check_balance("traffic after MBIST");
  endtask

  task automatic test_mbist_fault();
    string request;
    int colons [3];
    int found;
    int macro;
    int address;
    int took;
    bit done;
    bit failed;
    logic [7:0] first;
    string pattern;
    string field;
    bit stuck_value;
    int rows;
    int first_op;
    longint fail_cycle;

    if (!$value$plusargs("sram_stuck=%s", request)) begin
      fail("mbist_fault needs +sram_stuck=<instance>:<addr>:<bit>:<value>");
      return;
    end
    found = 0;
    for (int index = 0; index < request.len() && found < 3; index++) if (request[index] == ":") colons[found++] = index;
    if (found != 3) begin
      fail($sformatf("cannot parse +sram_stuck=%s", request));
      return;
    end
    pattern = request.substr(0, colons[0] - 1);
    field = request.substr(colons[0] + 1, colons[1] - 1);
    address = field.atoi();
    field = request.substr(colons[2] + 1, request.len() - 1);
    stuck_value = field.atoi() != 0;
    macro = -1;
    for (int index = 0; index < SLICE_MACROS; index++) if (pattern == macro_names[index]) macro = index;
    if (macro < 0) begin
      fail($sformatf("+sram_stuck names no slice macro: %s", pattern));
      return;
    end

    // A bit stuck at 1 first fails the r0 of element 1, and one stuck at 0 the r1 of element 2.
    rows = macro < 4 ? 256 : macro < 6 ? 64 : 128;
    first_op = stuck_value ? rows + 2 * address : 3 * rows + 2 * address;

    bist_macro = 4'(macro);
    enter_mbist();
    start_march();
    fail_cycle = 0;
    fork
      wait_march(took);
      while (!bist_done) begin
        if (bist_fail && fail_cycle == 0 && cycle > march_start + 1) fail_cycle = cycle;
        tick();
      end
    join

    // Operation k of every sequencer is in cycle n + 1 + k for bist_start in n, and its compare reaches
    // bist_fail four cycles later, as the last one reaches bist_done.
    if (fail_cycle == 0) begin
      fail($sformatf("bist_fail of macro %0d never rose in the march", macro));
    end else if (fail_cycle - march_start != first_op + 5) begin
      fail($sformatf("bist_fail of macro %0d rose %0d cycles after bist_start, expected %0d for operation %0d",
                     macro, fail_cycle - march_start, first_op + 5, first_op));
    end
    for (int index = 0; index < SLICE_MACROS; index++) begin
      read_macro(index, done, failed, first);
      if (!done) fail($sformatf("macro %0d not done", index));
      if (index == macro) begin
        if (!failed) fail($sformatf("macro %0d (%s) passes with a stuck bit at address %0d", index, pattern, address));
        else if (first != address) fail($sformatf("macro %0d first failing address %0d, stuck bit at %0d", index, first, address));
        else $display("macro %0d (%s) fails at address %0d as injected", index, pattern, first);
      end else if (failed) begin
        fail($sformatf("macro %0d fails, but the stuck bit is in macro %0d", index, macro));
      end
    end
    bist_mode = 1'b0;
    tick(200);
  endtask

  // The scanner stops from the first cycle of the registered bist_mode until the initialization after
  // MBIST mode is done (m + 64 for bist_mode low from cycle m), and then goes on where it stopped. We
  // raise bist_mode in a phase-A cycle, so the first stopped cycle is a phase B, in which a scanner
  // that saw the slice ready one cycle too long would take one more row.
  task automatic test_mbist_scanner();
    int stay;
    longint earlier;
    longint later;
    longint moved;
    longint expected;

    csr_write(W_TIMEOUT, TIMEOUT_MIN);
    scanner_phase(30, earlier);

    stay = 100;
    while ((cycle - release_cycle) % 2 != 0) tick();
    bist_mode = 1'b1;
    tick(stay);
    bist_mode = 1'b0;
    tick(70);
    expect_read(W_STATUS, 32'h0100_0001, "STATUS after MBIST mode");

    // initialization after MBIST mode cleared every row
    forget_cells();
    scanner_phase(30, later);
    moved = ((later - earlier) % SCAN_ROUND + SCAN_ROUND) % SCAN_ROUND;
    expected = (stay + 64) % SCAN_ROUND;
    $display("scanner across MBIST mode: visits moved by %0d cycles after %0d cycles in MBIST mode", moved, stay);
    if (moved != expected) begin
      fail($sformatf("scanner visits moved by %0d cycles across %0d cycles of MBIST mode, expected %0d", moved, stay, expected));
    end
    clear_counters();
    csr_write(W_TIMEOUT, TIMEOUT_RESET);
  endtask

  // random traffic with losses, duplicates, late and beyond cells, and backpressure

  task automatic test_random();
    int flow;
    int stream_next [32];
    int pick;
    int timeout;
    timeout = $urandom_range(140, TIMEOUT_MIN);
    csr_write(W_TIMEOUT, timeout);
    clear_counters();
    foreach (stream_next[index]) stream_next[index] = 0;
    egress(EG_RANDOM, 75);
    for (int count = 0; count < 2500; count++) begin
      flow = $urandom_range(31, 0);
      pick = $urandom_range(99, 0);
      if (pick < 3) begin
        stream_next[flow] += $urandom_range(3, 1);
      end else if (pick < 5) begin
        put(flow, stream_next[flow] - $urandom_range(4, 1));
      end else if (pick < 6) begin
        put(flow, stream_next[flow] + $urandom_range(60, WINDOW));
      end else if (pick < 7) begin
        put(flow, stream_next[flow] + 2048 + $urandom_range(100, 0));
      end else if (pick < 20) begin
        put(flow, stream_next[flow] + 1);
        put(flow, stream_next[flow]);
        stream_next[flow] += 2;
      end else begin
        put(flow, stream_next[flow], $urandom_range(99, 0) < 10);
        stream_next[flow]++;
      end
      if (count == 1200) begin
        fork
          begin
            egress(EG_HELD);
            tick(600);
            egress(EG_RANDOM, 60);
          end
        join_none
      end
    end
    egress(EG_READY);

    // every gap times out, one skip per scan round at most
    quiet(2 * (timeout + 300), 12000);
    check_balance("random traffic");
  endtask

  // main

  initial begin : main
    string tests;
    string list [$];
    int seed;
    int start;

    foreach (cell_state[id]) cell_state[id] = CELL_NONE;
    foreach (flow_head[flow]) flow_head[flow] = 0;
    tally_in = 0;
    tally_out = 0;
    tally_skipped = 0;
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        list.push_back(tests.substr(start, index - 1));
        start = index + 1;
      end
    end

    // power-on reset, before which no output is judged
    tick();
    pulse_reset(10 * int'(period_ns * 1000.0));
    armed = 1'b1;
    wait_ready();

    foreach (list[index]) begin
      test_name = list[index];
      $display("test %s from cycle %0d", test_name, cycle);
      case (test_name)
        "workload": test_workload();
        "order": test_order();
        "slots": run_case("slots");
        "timeout": test_timeout();
        "aging": test_aging();
        "skip_pause": test_skip_pause();
        "backpressure": test_backpressure();
        "csr": test_csr();
        "reset": test_reset();
        "mbist": test_mbist();
        "mbist_fault": test_mbist_fault();
        "mbist_scanner": test_mbist_scanner();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("test %s done at cycle %0d", test_name, cycle);
    end
    tick(10);
    finish_run();
  end

endmodule
