// Self-checking testbench of rsq_top, one test per run (+test=NAME)
module rsq_top_tb;

  // Sizes
  localparam int PLANES = 4;
  localparam int SLICES = 8;
  localparam int FLOWS = 128;
  localparam int WINDOW = 32;
  localparam int SEQ_SPACE = 4096;
  localparam int PLANE_CREDITS = 4;
  localparam int CREDIT_DELAY = 68;
  localparam int MARCH_CYCLES = 2560;

  // Bench timing, in core cycles unless the name says otherwise
  localparam int SENDER_LATENCY = 2;
  localparam int RESET_MIN_CORE = 4;
  localparam int RESET_MIN_AXI = 8;
  localparam int RESET_TAKES = 5;
  localparam int AXI_TIMEOUT = 64;
  localparam real AXI_SKEW_NS = 0.05;
  localparam real TCK_HALF_NS = 10.0;

  // Top registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PLANE_ERR = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5253_5101;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Slice registers
  localparam int WORD_STATUS = 0;
  localparam int WORD_CONTROL = 1;
  localparam int WORD_TIMEOUT = 2;
  localparam int WORD_ACCEPTED = 4;
  localparam int WORD_SENT = 5;
  localparam int WORD_LATE_DUP = 6;
  localparam int WORD_BEYOND = 7;
  localparam int WORD_NO_SLOT = 8;
  localparam int WORD_SKIPPED = 9;

  // TAP
  localparam logic [31:0] IDCODE_VALUE = 32'h1525_3001;
  localparam logic [3:0] IR_EXTEST = 4'h0;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SAMPLE = 4'h2;
  localparam logic [3:0] IR_MBIST_RUN = 4'h8;
  localparam logic [3:0] IR_MBIST_SEL = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  wire axi_clk_out;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [135:0] scan_in = '0;
  wire [135:0] scan_out;

  // Planes and egress
  logic pl_valid [PLANES];
  logic pl_sop [PLANES];
  logic [21:0] pl_hdr [PLANES];
  logic [255:0] pl_data [PLANES];
  wire pl_credit [PLANES];
  wire eg_valid [SLICES];
  wire eg_sop [SLICES];
  wire [18:0] eg_hdr [SLICES];
  wire [255:0] eg_data [SLICES];
  logic eg_ready [SLICES];

  // AXI4-Lite master. The valids drop at once while axi_aresetn is low, as the protocol requires.
  logic awvalid_drive = 1'b0;
  logic wvalid_drive = 1'b0;
  logic arvalid_drive = 1'b0;
  wire s_axi_awvalid = awvalid_drive & axi_aresetn;
  wire s_axi_wvalid = wvalid_drive & axi_aresetn;
  wire s_axi_arvalid = arvalid_drive & axi_aresetn;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rready = 1'b0;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  rsq_top dut (
    .clk(clk), .rst_n(rst_n), .axi_aresetn(axi_aresetn), .axi_clk_out(axi_clk_out),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .pl0_valid(pl_valid[0]), .pl0_sop(pl_sop[0]), .pl0_hdr(pl_hdr[0]), .pl0_data(pl_data[0]), .pl0_credit(pl_credit[0]),
    .pl1_valid(pl_valid[1]), .pl1_sop(pl_sop[1]), .pl1_hdr(pl_hdr[1]), .pl1_data(pl_data[1]), .pl1_credit(pl_credit[1]),
    .pl2_valid(pl_valid[2]), .pl2_sop(pl_sop[2]), .pl2_hdr(pl_hdr[2]), .pl2_data(pl_data[2]), .pl2_credit(pl_credit[2]),
    .pl3_valid(pl_valid[3]), .pl3_sop(pl_sop[3]), .pl3_hdr(pl_hdr[3]), .pl3_data(pl_data[3]), .pl3_credit(pl_credit[3]),
    .eg0_valid(eg_valid[0]), .eg0_ready(eg_ready[0]), .eg0_sop(eg_sop[0]), .eg0_hdr(eg_hdr[0]), .eg0_data(eg_data[0]),
    .eg1_valid(eg_valid[1]), .eg1_ready(eg_ready[1]), .eg1_sop(eg_sop[1]), .eg1_hdr(eg_hdr[1]), .eg1_data(eg_data[1]),
    .eg2_valid(eg_valid[2]), .eg2_ready(eg_ready[2]), .eg2_sop(eg_sop[2]), .eg2_hdr(eg_hdr[2]), .eg2_data(eg_data[2]),
    .eg3_valid(eg_valid[3]), .eg3_ready(eg_ready[3]), .eg3_sop(eg_sop[3]), .eg3_hdr(eg_hdr[3]), .eg3_data(eg_data[3]),
    .eg4_valid(eg_valid[4]), .eg4_ready(eg_ready[4]), .eg4_sop(eg_sop[4]), .eg4_hdr(eg_hdr[4]), .eg4_data(eg_data[4]),
    .eg5_valid(eg_valid[5]), .eg5_ready(eg_ready[5]), .eg5_sop(eg_sop[5]), .eg5_hdr(eg_hdr[5]), .eg5_data(eg_data[5]),
    .eg6_valid(eg_valid[6]), .eg6_ready(eg_ready[6]), .eg6_sop(eg_sop[6]), .eg6_hdr(eg_hdr[6]), .eg6_data(eg_data[6]),
    .eg7_valid(eg_valid[7]), .eg7_ready(eg_ready[7]), .eg7_sop(eg_sop[7]), .eg7_hdr(eg_hdr[7]), .eg7_data(eg_data[7]),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awaddr(s_axi_awaddr), .s_axi_awprot(s_axi_awprot), .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bresp(s_axi_bresp), .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_araddr(s_axi_araddr), .s_axi_arprot(s_axi_arprot), .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rready(s_axi_rready)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  string stuck_request = "";

  // Verdict and core cycle count
  bit trace = 1'b0;
  int error_count = 0;
  int cycle = 0;

  // Errors are queued where they are found and counted and printed by one process. Verilator copies a task's
  // body into every caller, and this keeps the several hundred callers small.
  string error_queue [$];
  event error_raised;

  task automatic report_error(input string text);
    error_queue.push_back(text);
    ->error_raised;
  endtask

  task automatic print_errors();
    string text;
    while (error_queue.size() > 0) begin
      text = error_queue.pop_front();
      error_count++;
      if (error_count <= 30) $display("error: cycle %0d, %0.3f ns: %s", cycle, $realtime, text);
      if (error_count >= 100) begin
        $display("BENCH FAIL: test %s stopped after %0d errors", test_name, error_count);
        $finish;
      end
    end
  endtask

  always @(error_raised) print_errors();

  task automatic finish_bench();
    print_errors();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    $finish;
  endtask

  // Random numbers (xorshift, so that a run repeats exactly from its seed)
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Cell payload: word 0 tags slice, beat and header, the other seven words are a hash of the tag
  logic [31:0] payload_salt = 32'h1234_5678;

  function automatic logic [255:0] payload(input int slice, input logic [18:0] header, input bit beat);
    logic [31:0] tag;
    logic [255:0] data;
    tag = {slice[2:0], beat, 9'd0, header};
    data[31:0] = tag;
    for (int word = 1; word < 8; word++) data[32*word +: 32] = mix32(tag ^ payload_salt ^ (32'h9E37_79B9 * word));
    return data;
  endfunction

  function automatic logic [15:0] slice_address(input int slice, input int word);
    return 16'h1000 + 16'(slice) * 16'h0100 + 16'(word) * 16'd4;
  endfunction

  // Core clock, which a test can pause
  real clk_high_ns;
  real clk_low_ns;
  bit clk_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      if (!clk_run) wait (clk_run);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // A point inside the coming core cycle, at least 20 ps from either clock edge
  function automatic real async_phase();
    int span;
    int pick;
    span = int'(period_ns * 1000.0);
    do pick = 20 + random_below(span - 40); while (pick > span / 2 - 20 && pick < span / 2 + 20);
    return pick / 1000.0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Plane senders and egress scoreboard, sampled and driven on the falling clock edge

  typedef enum logic [2:0] {ITEM_CELL, ITEM_NO_CREDIT, ITEM_STRAY, ITEM_SOP_ONLY, ITEM_IDLE} item_kind_t;

  typedef struct packed {
    item_kind_t kind;
    logic [2:0] dest;
    logic [6:0] flow;
    logic explicit_seq;
    logic [11:0] seq;
    logic dropped;
    logic optional;
    logic timed;
    logic [15:0] idle;
  } item_t;

  typedef enum logic [1:0] {AUTO_OFF, AUTO_SPRAY, AUTO_RANDOM} auto_mode_t;

  bit previous_rst_n = 1'b1;
  int ignore_until = 0;
  int release_cycle = 0;

  // Sender state, reset with the core reset
  item_t plane_queue [PLANES][$];
  int credit_arrival [PLANES][$];
  int credits [PLANES];
  int credit_pulses [PLANES];
  int sops_with_credit [PLANES];
  int first_credit_cycle [PLANES];
  bit beat1_pending [PLANES];
  logic [255:0] beat1_data [PLANES];
  int sop_count = 0;
  bit pair_seen [PLANES][SLICES];
  int last_target [SLICES];

  // Traffic generator
  auto_mode_t auto_mode = AUTO_OFF;
  int send_percent = 100;
  int ready_percent = 100;
  int flows_in_use = FLOWS;
  int loss_percent = 0;
  int duplicate_percent = 0;
  int window_limit = WINDOW - 4;
  bit mbist_active = 1'b0;

  // Scoreboard, per slice and flow
  logic [SEQ_SPACE-1:0] sent_map [SLICES][FLOWS];
  logic [SEQ_SPACE-1:0] lost_map [SLICES][FLOWS];
  logic [11:0] next_seq [SLICES][FLOWS];
  logic [11:0] expect_seq [SLICES][FLOWS];
  bit last_sent_ok [SLICES][FLOWS];
  bit reserved [SLICES][FLOWS];
  int pending_cells [SLICES];
  int delivered [SLICES];
  int skipped_seen [SLICES];
  int late_dup_expected [SLICES];
  int beyond_expected [SLICES];
  int optional_sent [SLICES];
  int optional_delivered [SLICES];
  bit egress_hold [SLICES];
  int egress_beats = 0;
  int no_slot_expected [SLICES];

  // Flows with deliberate gaps: the first cell behind each of up to two gaps, when it was sent and when it left
  bit gap_tracked [SLICES][FLOWS];
  bit second_gap [SLICES][FLOWS];
  logic [11:0] first_behind [SLICES][FLOWS];
  logic [11:0] second_behind [SLICES][FLOWS];
  int first_sent [SLICES][FLOWS];
  int first_left [SLICES][FLOWS];
  int second_left [SLICES][FLOWS];

  // Loop bounds held in variables. Verilator unrolls loops with constant bounds, and the unrolled loops that
  // fill the plane queues made the bench slow to compile.
  int slice_total = SLICES;
  int flow_total = FLOWS;

  // Cells whose time from the plane to the egress is checked against the slice's timeout
  int timeout_cycles [SLICES];
  int watch_cycle [SLICES][FLOWS];
  logic [11:0] watch_seq [SLICES][FLOWS];
  int timed_cells = 0;
  int latency_low [SLICES];
  int latency_high [SLICES];

  // Egress stream state
  bit in_cell [SLICES];
  logic [18:0] cell_header [SLICES];
  bit previous_stall [SLICES];
  bit previous_sop_beat [SLICES];
  logic previous_sop [SLICES];
  logic [18:0] previous_header [SLICES];
  logic [255:0] previous_data [SLICES];

  task automatic sender_reset(input int plane);
    plane_queue[plane].delete();
    credit_arrival[plane].delete();
    credits[plane] = 0;
    beat1_pending[plane] = 1'b0;
    pl_valid[plane] = 1'b0;
    pl_sop[plane] = 1'b0;
  endtask

  task automatic clear_epoch();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        sent_map[slice][flow] = '0;
        lost_map[slice][flow] = '0;
        next_seq[slice][flow] = '0;
        expect_seq[slice][flow] = '0;
        last_sent_ok[slice][flow] = 1'b0;
        reserved[slice][flow] = 1'b0;
        watch_cycle[slice][flow] = -1;
        gap_tracked[slice][flow] = 1'b0;
      end
      pending_cells[slice] = 0;
      delivered[slice] = 0;
      skipped_seen[slice] = 0;
      late_dup_expected[slice] = 0;
      beyond_expected[slice] = 0;
      optional_sent[slice] = 0;
      optional_delivered[slice] = 0;
      no_slot_expected[slice] = 0;
      timeout_cycles[slice] = 2048;
      latency_low[slice] = 1 << 30;
      latency_high[slice] = 0;
      in_cell[slice] = 1'b0;
      previous_stall[slice] = 1'b0;
      previous_sop_beat[slice] = 1'b0;
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      sender_reset(plane);
      credit_pulses[plane] = 0;
      sops_with_credit[plane] = 0;
      first_credit_cycle[plane] = -1;
    end
  endtask

  function automatic int window_used(input int slice, input int flow);
    return int'(12'(next_seq[slice][flow] - expect_seq[slice][flow]));
  endfunction

  // Sop beat of a cell, with beat 1 in the next cycle. An optional cell may be delivered or dropped for want of a slot.
  task automatic send_cell(input int plane, input int slice, input int flow, input logic [11:0] seq,
                           input bit with_credit, input bit expected, input bit optional = 1'b0,
                           input bit timed = 1'b0);
    logic [18:0] header;
    header = {7'(flow), seq};
    pl_valid[plane] = 1'b1;
    pl_sop[plane] = 1'b1;
    pl_hdr[plane] = {3'(slice), header};
    pl_data[plane] = payload(slice, header, 1'b0);
    beat1_pending[plane] = 1'b1;
    beat1_data[plane] = payload(slice, header, 1'b1);
    if (with_credit) begin
      credits[plane]--;
      sops_with_credit[plane]++;
    end
    if (optional) begin
      sent_map[slice][flow][seq] = 1'b1;
      lost_map[slice][flow][seq] = 1'b1;
      optional_sent[slice]++;
    end else if (expected) begin
      sent_map[slice][flow][seq] = 1'b1;
      pending_cells[slice]++;
    end
    if (gap_tracked[slice][flow] && seq == first_behind[slice][flow]) first_sent[slice][flow] = cycle;
    if (timed) begin
      watch_cycle[slice][flow] = cycle;
      watch_seq[slice][flow] = seq;
    end
    pair_seen[plane][slice] = 1'b1;
    last_target[slice] = cycle;
    sop_count++;
  endtask

  // Least recently targeted slice that no other plane took this cycle
  function automatic int spray_target(input bit taken [SLICES]);
    int best;
    best = -1;
    for (int slice = 0; slice < SLICES; slice++)
      if (!taken[slice] && (best < 0 || last_target[slice] < last_target[best])) best = slice;
    return best;
  endfunction

  // A flow of the slice with room in its window, or -1
  function automatic int pick_flow(input int slice);
    int flow;
    for (int attempt = 0; attempt < 8; attempt++) begin
      flow = random_below(flows_in_use);
      if (!reserved[slice][flow] && window_used(slice, flow) < window_limit) return flow;
    end
    return -1;
  endfunction

  task automatic generate_cell(input int plane, input int slice);
    int flow;
    logic [11:0] seq;
    flow = pick_flow(slice);
    if (flow < 0) return;
    if (duplicate_percent > 0 && last_sent_ok[slice][flow] && random_below(100) < duplicate_percent) begin
      seq = next_seq[slice][flow] - 12'd1;
      send_cell(plane, slice, flow, seq, 1'b1, 1'b0);
      late_dup_expected[slice]++;
      return;
    end
    seq = next_seq[slice][flow];
    next_seq[slice][flow] = seq + 12'd1;
    if (loss_percent > 0 && random_below(100) < loss_percent) begin
      lost_map[slice][flow][seq] = 1'b1;
      last_sent_ok[slice][flow] = 1'b0;
      return;
    end
    last_sent_ok[slice][flow] = 1'b1;
    send_cell(plane, slice, flow, seq, 1'b1, 1'b1);
  endtask

  task automatic drive_planes();
    bit wants [PLANES];
    bit taken [SLICES];
    int first_plane;
    item_t item;
    logic [11:0] seq;
    for (int slice = 0; slice < SLICES; slice++) taken[slice] = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      wants[plane] = 1'b0;
      if (!rst_n) begin
        sender_reset(plane);
        continue;
      end
      while (credit_arrival[plane].size() > 0 && credit_arrival[plane][0] <= cycle) begin
        credits[plane]++;
        void'(credit_arrival[plane].pop_front());
      end
      pl_valid[plane] = 1'b0;
      pl_sop[plane] = 1'b0;
      if (beat1_pending[plane]) begin
        pl_valid[plane] = 1'b1;
        pl_data[plane] = beat1_data[plane];
        beat1_pending[plane] = 1'b0;
      end else if (plane_queue[plane].size() > 0) begin
        item = plane_queue[plane][0];
        case (item.kind)
          ITEM_IDLE: begin
            if (item.idle <= 16'd1) void'(plane_queue[plane].pop_front());
            else begin
              item.idle = item.idle - 16'd1;
              plane_queue[plane][0] = item;
            end
          end
          ITEM_CELL: begin
            if (credits[plane] > 0) begin
              if (item.explicit_seq) seq = item.seq;
              else begin
                seq = next_seq[item.dest][item.flow];
                next_seq[item.dest][item.flow] = seq + 12'd1;
                last_sent_ok[item.dest][item.flow] = 1'b1;
              end
              send_cell(plane, item.dest, item.flow, seq, 1'b1, !item.dropped, item.optional, item.timed);
              void'(plane_queue[plane].pop_front());
            end
          end
          ITEM_NO_CREDIT: begin
            send_cell(plane, item.dest, item.flow, next_seq[item.dest][item.flow], 1'b0, 1'b0);
            void'(plane_queue[plane].pop_front());
          end
          ITEM_SOP_ONLY: begin
            if (credits[plane] >= 2) begin
              send_cell(plane, item.dest, item.flow, next_seq[item.dest][item.flow], 1'b1, 1'b0);
              beat1_pending[plane] = 1'b0;
              void'(plane_queue[plane].pop_front());
            end
          end
          default: begin
            pl_valid[plane] = 1'b1;
            pl_data[plane] = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
            void'(plane_queue[plane].pop_front());
          end
        endcase
      end else if (auto_mode != AUTO_OFF && credits[plane] > 0) begin
        wants[plane] = 1'b1;
      end
    end

    // New cells of the traffic generator, planes in a random order so that each reaches every slice
    first_plane = random_below(PLANES);
    for (int index = 0; index < PLANES; index++) begin
      int plane;
      plane = (first_plane + index) % PLANES;
      if (!wants[plane]) continue;
      if (auto_mode == AUTO_SPRAY) begin
        int slice;
        slice = spray_target(taken);
        taken[slice] = 1'b1;
        generate_cell(plane, slice);
      end else if (random_below(100) < send_percent) begin
        generate_cell(plane, random_below(SLICES));
      end
    end
  endtask

  task automatic monitor_credits();
    for (int plane = 0; plane < PLANES; plane++) begin
      if (pl_credit[plane] !== 1'b1 || cycle < ignore_until) continue;
      if (!rst_n) begin
        report_error($sformatf("plane %0d credit while the core reset is asserted", plane));
        continue;
      end
      if (cycle < release_cycle + CREDIT_DELAY)
        report_error($sformatf("plane %0d credit %0d cycles after the core reset ended, earlier than the specification allows",
                               plane, cycle - release_cycle));
      if (mbist_active) report_error($sformatf("plane %0d credit in MBIST mode", plane));
      credit_pulses[plane]++;
      if (first_credit_cycle[plane] < 0) first_credit_cycle[plane] = cycle;
      if (credit_pulses[plane] <= PLANE_CREDITS && cycle != first_credit_cycle[plane] + credit_pulses[plane] - 1)
        report_error($sformatf("plane %0d initial credit %0d came in cycle %0d, not in the cycle after the one before",
                               plane, credit_pulses[plane], cycle));
      if (credit_pulses[plane] - sops_with_credit[plane] > PLANE_CREDITS)
        report_error($sformatf("plane %0d holds %0d credits, more than its FIFO has places",
                               plane, credit_pulses[plane] - sops_with_credit[plane]));
      credit_arrival[plane].push_back(cycle + SENDER_LATENCY);
    end
  endtask

  // A cell behind a lost one leaves once its age has reached the timeout and the scanner has come round,
  // counted from its sop beat on the plane to the handshake of its beat 1. The margin covers the distributor
  // (about 6 cycles), the specification's 40 cycles for the skip to issue, and the release and read-out.
  localparam int SCAN_ROUND = 256;
  localparam int SKIP_MARGIN = 64;

  task automatic check_skip_time(input int slice, input int flow, input logic [11:0] seq);
    int latency;
    latency = cycle - watch_cycle[slice][flow];
    watch_cycle[slice][flow] = -1;
    timed_cells++;
    if (latency < latency_low[slice]) latency_low[slice] = latency;
    if (latency > latency_high[slice]) latency_high[slice] = latency;
    if (latency < timeout_cycles[slice] || latency > timeout_cycles[slice] + SCAN_ROUND + SKIP_MARGIN)
      report_error($sformatf("slice %0d flow %0d: seq %0d behind a lost cell left %0d cycles after it was sent, outside %0d to %0d",
                             slice, flow, seq, latency, timeout_cycles[slice], timeout_cycles[slice] + SCAN_ROUND + SKIP_MARGIN));
  endtask

  // A delivered cell must be the next of its flow, or follow only cells that were lost on purpose
  task automatic deliver(input int slice, input logic [18:0] header);
    int flow;
    int distance;
    logic [11:0] seq;
    logic [11:0] missing;
    flow = int'(header[18:12]);
    seq = header[11:0];
    distance = int'(12'(seq - expect_seq[slice][flow]));
    if (distance >= SEQ_SPACE / 2) begin
      report_error($sformatf("slice %0d flow %0d: seq %0d delivered, but %0d was expected next (out of order or twice)",
                             slice, flow, seq, expect_seq[slice][flow]));
      return;
    end
    if (!sent_map[slice][flow][seq]) begin
      report_error($sformatf("slice %0d flow %0d: seq %0d delivered but never sent to this slice", slice, flow, seq));
      return;
    end
    for (int step = 0; step < distance; step++) begin
      missing = expect_seq[slice][flow] + 12'(step);
      if (!lost_map[slice][flow][missing]) begin
        report_error($sformatf("slice %0d flow %0d: seq %0d delivered before seq %0d, which was sent and not yet delivered",
                               slice, flow, seq, missing));
        break;
      end
      lost_map[slice][flow][missing] = 1'b0;
      skipped_seen[slice]++;
    end
    if (watch_cycle[slice][flow] >= 0 && watch_seq[slice][flow] == seq) check_skip_time(slice, flow, seq);
    if (gap_tracked[slice][flow]) begin
      if (seq == first_behind[slice][flow]) first_left[slice][flow] = cycle;
      if (second_gap[slice][flow] && seq == second_behind[slice][flow]) second_left[slice][flow] = cycle;
    end
    sent_map[slice][flow][seq] = 1'b0;
    expect_seq[slice][flow] = seq + 12'd1;
    if (lost_map[slice][flow][seq]) begin
      lost_map[slice][flow][seq] = 1'b0;
      optional_delivered[slice]++;
    end else pending_cells[slice]--;
    delivered[slice]++;
  endtask

  task automatic check_egress();
    bit ready;
    for (int slice = 0; slice < SLICES; slice++) begin
      ready = !egress_hold[slice] && ((ready_percent >= 100) || (random_below(100) < ready_percent));
      eg_ready[slice] = ready;
      if (cycle < ignore_until) continue;
      if (!rst_n) begin
        if (eg_valid[slice] === 1'b1) report_error($sformatf("egress %0d valid while the core reset is asserted", slice));
        continue;
      end

      // Hold and no bubble inside a cell
      if (previous_stall[slice]) begin
        if (eg_valid[slice] !== 1'b1) report_error($sformatf("egress %0d dropped valid without ready", slice));
        else if (eg_sop[slice] !== previous_sop[slice] || eg_hdr[slice] !== previous_header[slice] || eg_data[slice] !== previous_data[slice])
          report_error($sformatf("egress %0d changed a beat that was not taken", slice));
      end
      if (previous_sop_beat[slice] && eg_valid[slice] !== 1'b1)
        report_error($sformatf("egress %0d: beat 1 not valid in the cycle after beat 0", slice));
      previous_stall[slice] = (eg_valid[slice] === 1'b1) && !ready;
      previous_sop[slice] = eg_sop[slice];
      previous_header[slice] = eg_hdr[slice];
      previous_data[slice] = eg_data[slice];
      previous_sop_beat[slice] = 1'b0;
      if (eg_valid[slice] !== 1'b1 || !ready) continue;

      // Beat taken
      egress_beats++;
      if (!in_cell[slice]) begin
        if (eg_sop[slice] !== 1'b1) begin
          report_error($sformatf("egress %0d: beat without sop where a cell should start (torn cell)", slice));
          continue;
        end
        if (eg_data[slice] !== payload(slice, eg_hdr[slice], 1'b0))
          report_error($sformatf("egress %0d: beat 0 payload of header %05h is wrong (tag %08h)", slice, eg_hdr[slice], eg_data[slice][31:0]));
        in_cell[slice] = 1'b1;
        cell_header[slice] = eg_hdr[slice];
        previous_sop_beat[slice] = 1'b1;
      end else begin
        if (eg_sop[slice] !== 1'b0) begin
          report_error($sformatf("egress %0d: sop where beat 1 of header %05h was due (torn cell)", slice, cell_header[slice]));
          cell_header[slice] = eg_hdr[slice];
          previous_sop_beat[slice] = 1'b1;
          continue;
        end
        if (eg_hdr[slice] !== cell_header[slice])
          report_error($sformatf("egress %0d: header changed from %05h to %05h inside a cell", slice, cell_header[slice], eg_hdr[slice]));
        if (eg_data[slice] !== payload(slice, cell_header[slice], 1'b1))
          report_error($sformatf("egress %0d: beat 1 payload of header %05h is wrong (tag %08h)", slice, cell_header[slice], eg_data[slice][31:0]));
        in_cell[slice] = 1'b0;
        deliver(slice, cell_header[slice]);
      end
    end
  endtask

  // AXI outputs as the next rising edge of axi_clk_out sees them
  logic snap_awready;
  logic snap_wready;
  logic snap_arready;
  logic snap_bvalid;
  logic snap_rvalid;
  logic [1:0] snap_bresp;
  logic [1:0] snap_rresp;
  logic [31:0] snap_rdata;
  bit axi_write_open = 1'b0;
  bit axi_read_open = 1'b0;
  bit axi_monitor_on = 1'b0;
  int axi_low_cycles = 0;

  always @(negedge clk) begin
    cycle++;
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_arready = s_axi_arready;
    snap_bvalid = s_axi_bvalid;
    snap_rvalid = s_axi_rvalid;
    snap_bresp = s_axi_bresp;
    snap_rresp = s_axi_rresp;
    snap_rdata = s_axi_rdata;

    // In the scan modes every flop shifts or captures test data, the port registers too, so the
    // plane credits and the egress outputs carry it. They are judged again RESET_TAKES cycles after
    // test_mode falls, by when the held core reset has cleared the port registers.
    if (test_mode === 1'b1) ignore_until = cycle + RESET_TAKES;

    // Beats and credits already under way when the core reset falls are ignored for RESET_TAKES cycles
    if (!rst_n && previous_rst_n) begin
      ignore_until = cycle + RESET_TAKES;
      clear_epoch();
    end
    if (rst_n && !previous_rst_n) release_cycle = cycle;
    previous_rst_n = rst_n;

    monitor_credits();
    drive_planes();
    check_egress();

    axi_low_cycles = axi_aresetn ? 0 : axi_low_cycles + 1;
    if (axi_monitor_on && axi_aresetn) begin
      if (s_axi_bvalid && !axi_write_open) report_error("BVALID with no write outstanding");
      if (s_axi_rvalid && !axi_read_open) report_error("RVALID with no read outstanding");
    end
    if (axi_monitor_on && axi_low_cycles > RESET_MIN_AXI - 2 &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      report_error("AXI ready or response valid high while the AXI domain is in reset");
  end

  // Queue helpers for the tests
  function automatic item_t cell_item(input int slice, input int flow);
    item_t item;
    item = '0;
    item.kind = ITEM_CELL;
    item.dest = 3'(slice);
    item.flow = 7'(flow);
    return item;
  endfunction

  function automatic item_t kind_item(input item_kind_t kind, input int slice, input int flow, input int idle);
    item_t item;
    item = cell_item(slice, flow);
    item.kind = kind;
    item.idle = 16'(idle);
    return item;
  endfunction

  function automatic item_t explicit_item(input int slice, input int flow, input int seq, input bit dropped);
    item_t item;
    item = cell_item(slice, flow);
    item.explicit_seq = 1'b1;
    item.seq = 12'(seq);
    item.dropped = dropped;
    return item;
  endfunction

  function automatic bit senders_idle();
    for (int plane = 0; plane < PLANES; plane++)
      if (plane_queue[plane].size() > 0 || beat1_pending[plane]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int cells_pending();
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) total += pending_cells[slice];
    return total;
  endfunction

  function automatic bit all_planes_have(input int count);
    for (int plane = 0; plane < PLANES; plane++)
      if (credit_pulses[plane] < count) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_credit_balance(input string what);
    for (int plane = 0; plane < PLANES; plane++)
      if (credit_pulses[plane] != PLANE_CREDITS + sops_with_credit[plane])
        report_error($sformatf("%s: plane %0d received %0d credits for %0d sop beats sent with a credit (expected four more)",
                               what, plane, credit_pulses[plane], sops_with_credit[plane]));
  endtask

  // Stop new traffic, wait until every expected cell has left and the credits are home
  task automatic drain(input int limit, input string what);
    int waited;
    auto_mode = AUTO_OFF;
    waited = 0;
    while ((!senders_idle() || cells_pending() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (cells_pending() != 0 || !senders_idle()) begin
      for (int slice = 0; slice < SLICES; slice++)
        if (pending_cells[slice] != 0)
          report_error($sformatf("%s: %0d cells sent to slice %0d never left its egress", what, pending_cells[slice], slice));
      if (!senders_idle()) report_error($sformatf("%s: the senders still wait for credits", what));
    end
    wait_cycles(24);
    check_credit_balance(what);
  endtask

  task automatic wait_for_credits(input string what);
    int waited;
    waited = 0;
    while (!all_planes_have(PLANE_CREDITS) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(24);
    for (int plane = 0; plane < PLANES; plane++)
      if (credit_pulses[plane] != PLANE_CREDITS)
        report_error($sformatf("%s: plane %0d received %0d credits after reset, not four", what, plane, credit_pulses[plane]));
  endtask

  // AXI4-Lite master on axi_clk_out

  int axi_reset_count = 0;
  int axi_edges = 0;

  always @(negedge axi_aresetn) axi_reset_count++;
  always @(posedge axi_clk_out) axi_edges++;

  // An AXI reset ends the step at once, so that the master lets go before the clock may stop
  task automatic axi_step();
    @(posedge axi_clk_out or negedge axi_aresetn);
    if (axi_aresetn) #(AXI_SKEW_NS);
  endtask

  // One write, one read, or both in the same cycle. A positive w_delay holds W back, a negative one holds AW back.
  task automatic axi_access(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                            input int w_delay, input int response_delay,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data, output bit aborted, output int read_cycle);
    int step;
    int resets;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    step = 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    aborted = 1'b0;
    read_cycle = -1;
    axi_step();
    resets = axi_reset_count;
    axi_write_open = do_write;
    axi_read_open = do_read;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_araddr = read_address;
    forever begin
      awvalid_drive = !aw_done && step >= -w_delay;
      wvalid_drive = !w_done && step >= w_delay;
      arvalid_drive = !ar_done;
      s_axi_bready = !b_done && step >= response_delay;
      s_axi_rready = !r_done && step >= response_delay;
      if (aw_done && w_done && ar_done && b_done && r_done) break;
      axi_step();
      step++;
      if (axi_reset_count != resets || !axi_aresetn) begin
        aborted = 1'b1;
        break;
      end

      // Responses first, so that one in the cycle of its own request is caught
      if (s_axi_bready && snap_bvalid) begin
        if (!(aw_done && w_done)) report_error("BVALID before both write address and data were taken");
        write_response = snap_bresp;
        b_done = 1'b1;
      end
      if (s_axi_rready && snap_rvalid) begin
        if (!ar_done) report_error("RVALID before the read address was taken");
        read_response = snap_rresp;
        read_data = snap_rdata;
        r_done = 1'b1;
      end
      if (awvalid_drive && snap_awready) aw_done = 1'b1;
      if (wvalid_drive && snap_wready) w_done = 1'b1;
      if (arvalid_drive && snap_arready) begin
        ar_done = 1'b1;
        read_cycle = cycle;
      end
      if (step > AXI_TIMEOUT) begin
        report_error($sformatf("AXI port hangs: write %0b %04h, read %0b %04h, no answer after %0d AXI cycles",
                               do_write, write_address, do_read, read_address, step));
        aborted = 1'b1;
        break;
      end
    end
    awvalid_drive = 1'b0;
    wvalid_drive = 1'b0;
    arvalid_drive = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    if (trace)
      $display("axi: cycle %0d write %0b %04h %08h/%04b -> %0d, read %0b %04h -> %0d %08h%s", cycle, do_write, write_address,
               write_data, write_strobe, write_response, do_read, read_address, read_response, read_data, aborted ? " aborted" : "");
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused;
    bit aborted;
    int read_cycle;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, 0, 0, unused, response, data, aborted, read_cycle);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [1:0] unused;
    logic [31:0] no_data;
    bit aborted;
    int read_cycle;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, 0, 0, response, unused, no_data, aborted, read_cycle);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [1:0] want_response, input logic [31:0] want_data,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== want_response)
      report_error($sformatf("%s: read of %04h answered %0d, expected %0d", what, address, response, want_response));
    else if (((data ^ want_data) & mask) != 0)
      report_error($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", what, address, data, want_data, mask));
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] want_response, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== want_response)
      report_error($sformatf("%s: write of %04h with strobe %04b answered %0d, expected %0d", what, address, strobe, response, want_response));
  endtask

  task automatic check_slice_counters(input int slice, input string what);
    int want [6];
    string names [6];
    want = '{delivered[slice], delivered[slice], late_dup_expected[slice], beyond_expected[slice],
             optional_sent[slice] - optional_delivered[slice] + no_slot_expected[slice], skipped_seen[slice]};
    names = '{"ACCEPTED", "SENT", "LATE_DUP", "BEYOND", "NO_SLOT", "SKIPPED"};
    for (int index = 0; index < 6; index++)
      check_read(slice_address(slice, WORD_ACCEPTED + index), OKAY, want[index], '1, $sformatf("%s, slice %0d %s", what, slice, names[index]));
  endtask

  // TAP master. TMS and TDI change while TCK is low, and TDO is taken just before the rising edge.

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  bit tap_monitor_on = 1'b0;
  bit tap_in_reset = 1'b1;
  tap_state_t tap_state = TAP_RESET;
  real last_update_ns = 0.0;
  event tap_updated;

  always @(negedge trst_n) begin
    tap_in_reset = 1'b1;
    tap_state = TAP_RESET;
  end

  always @(tdo) if (tap_monitor_on && trst_n && tck === 1'b1) report_error("TDO changed while TCK was high");

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR, TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR, TAP_UPDATE_IR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR, TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      default: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
    endcase
  endfunction

  // TAP state as driven by the bench. TDO must be 0 outside Shift-IR and Shift-DR.
  always @(posedge tck) begin
    if (tap_monitor_on && trst_n && tap_state != TAP_SHIFT_IR && tap_state != TAP_SHIFT_DR && tdo !== 1'b0)
      report_error($sformatf("TDO is %b in TAP state %s", tdo, tap_state.name()));
    if (tap_state == TAP_UPDATE_DR) last_update_ns = $realtime;
    tap_state = trst_n ? tap_next(tap_state, tms) : TAP_RESET;
  end

  task automatic tck_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    bit out;
    repeat (count) begin
      tck_cycle(1'b0, 1'b0, out);
      if (out !== 1'b0) report_error("TDO is not 0 in Run-Test/Idle");
    end
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
  endtask

  // Scans start from Run-Test/Idle, so leave Test-Logic-Reset first
  task automatic tap_leave_reset();
    bit unused;
    if (tap_in_reset) tck_cycle(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    bit out;
    tap_leave_reset();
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
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    tap_leave_reset();
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tck_cycle(1'b1, 1'b0, unused);
    ->tap_updated;
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // A DR scan that waits in Pause-DR, with TCK stopped, so that it leaves Update-DR at the given time
  task automatic tap_dr_update_at(input int length, input logic [63:0] data_in, input real update_ns);
    bit unused;
    tap_leave_reset();
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) tck_cycle(index == length - 1, data_in[index], unused);
    tck_cycle(1'b0, 1'b0, unused);
    if (update_ns - 5.0 * TCK_HALF_NS < $realtime) report_error("bench: a timed Update-DR was asked for too late");
    else #(update_ns - 5.0 * TCK_HALF_NS - $realtime);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // A scan that rests in Pause-IR or Pause-DR after its first bits and resumes through Exit2
  task automatic tap_scan_paused(input bit instruction_scan, input int length, input int split,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out;
    data_out = '0;
    tap_leave_reset();
    tck_cycle(1'b1, 1'b0, unused);
    if (instruction_scan) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1 || index == split - 1, data_in[index], out);
      data_out[index] = out;
      if (index == split - 1 && index != length - 1) begin
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
      end
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001) report_error($sformatf("Capture-IR loaded %04b, not 0001", captured));
  endtask

  task automatic check_idcode(input string what);
    logic [63:0] out;
    tap_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE) report_error($sformatf("%s: IDCODE read %08h", what, out[31:0]));
  endtask

  task automatic mbist_run(input bit value);
    logic [63:0] unused;
    tap_instruction(IR_MBIST_RUN);
    tap_dr(1, 64'(value), unused);
    mbist_active = value;
    if (trace) $display("tap: cycle %0d MBIST_RUN %0b", cycle, value);
  endtask

  // Status {valid, done, fail, fail_addr[7:0]} of one macro. The IR scan between select and capture gives the
  // hand-over more than the 8 TCK cycles it needs. A read-out of all 80 macros stops the core clock during its
  // scans to save simulation time, and runs it only for the hand-over of each snapshot. The TCK side then takes
  // the acknowledge during the IR scan.
  localparam int HANDOVER_CYCLES = 24;

  real status_capture_ns;
  bit pause_core_in_scans = 1'b0;

  task automatic mbist_status(input int slice, input int macro, output logic [10:0] status);
    logic [63:0] unused;
    logic [63:0] out;
    if (pause_core_in_scans) clk_run = 1'b0;
    tap_instruction(IR_MBIST_SEL);
    tap_dr(7, 64'({3'(slice), 4'(macro)}), unused);
    if (pause_core_in_scans) begin
      clk_run = 1'b1;
      wait_cycles(HANDOVER_CYCLES);
      clk_run = 1'b0;
    end
    tap_instruction(IR_MBIST_STATUS);
    status_capture_ns = $realtime + 5.0 * TCK_HALF_NS;
    tap_dr(11, '0, out);
    clk_run = 1'b1;
    status = out[10:0];
  endtask

  // Snapshot requested by an MBIST_SEL Update-DR at a given time
  task automatic mbist_status_at(input int slice, input int macro, input real update_ns, output logic [10:0] status);
    logic [63:0] out;
    tap_instruction(IR_MBIST_SEL);
    tap_dr_update_at(7, 64'({3'(slice), 4'(macro)}), update_ns);
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(11, '0, out);
    status = out[10:0];
  endtask

  task automatic check_macro(input int slice, input int macro, input bit want_done, input bit want_fail,
                             input int want_address, input string what);
    logic [10:0] status;
    mbist_status(slice, macro, status);
    if (status[10] !== 1'b1 || status[9] !== want_done || status[8] !== want_fail ||
        (want_fail && status[7:0] !== 8'(want_address)))
      report_error($sformatf("%s: slice %0d macro %0d status valid %0b done %0b fail %0b address %0d, expected valid 1 done %0b fail %0b%s",
                             what, slice, macro, status[10], status[9], status[8], status[7:0], want_done, want_fail,
                             want_fail ? $sformatf(" address %0d", want_address) : ""));
  endtask

  // Resets

  // The domain resets assert on clock edges (rsq_reset_sync retimes them),
  // so for the first few core cycles after power-up the design runs from
  // its power-up state, which a two-state gate-level simulation draws at
  // random. The design's assertions are held off until the first reset has
  // been applied and released; every one of them is disabled in reset.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b1);
    $asserton(0, dut);
  end

  task automatic power_on(input int low_cycles);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    wait_cycles(low_cycles);
    #(async_phase());
    trst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(8);
    axi_monitor_on = 1'b1;
    tap_monitor_on = 1'b1;
  endtask

  // Rising edges of axi_clk_out while the last pulse was low
  int edges_in_reset = 0;

  task automatic pulse_core_reset(input int low_cycles);
    int edges_before;
    @(posedge clk);
    #(async_phase());
    rst_n = 1'b0;
    edges_before = axi_edges;
    #(low_cycles * period_ns);
    edges_in_reset = axi_edges - edges_before;
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int low_cycles);
    int edges_before;
    @(posedge clk);
    #(async_phase());
    axi_aresetn = 1'b0;
    edges_before = axi_edges;
    #(low_cycles * period_ns);
    edges_in_reset = axi_edges - edges_before;
    axi_aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input int low_cycles);
    @(posedge clk);
    #(async_phase());
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(low_cycles * period_ns);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // A stopped axi_clk_out is reported instead of hanging the AXI master
  task automatic expect_axi_clock(input string what, output bit running);
    int edges_before;
    edges_before = axi_edges;
    wait_cycles(32);
    running = axi_edges - edges_before >= 8;
    if (!running) report_error($sformatf("%s: axi_clk_out rose %0d times in 32 core cycles", what, axi_edges - edges_before));
  endtask

  // axi_clk_out must keep running while one domain alone is in reset
  task automatic check_axi_clock(input int cycles, input string what);
    if (edges_in_reset < cycles / 2 - 1)
      report_error($sformatf("%s: axi_clk_out rose %0d times in %0d core cycles of reset", what, edges_in_reset, cycles));
  endtask

  // Tests

  // Four planes at full rate, each cell to the slice that was idle longest
  task automatic test_workload();
    int start_beats;
    int start_sops;
    int beats;
    int window;
    real start_ns;
    real gbps;
    window = 2000;
    power_on(16);
    wait_for_credits("after reset");
    auto_mode = AUTO_SPRAY;
    ready_percent = 100;
    wait_cycles(200);
    start_beats = egress_beats;
    start_sops = sop_count;
    start_ns = $realtime;
    wait_cycles(window);
    beats = egress_beats - start_beats;
    gbps = beats * 256.0 / (window * period_ns);
    $display("workload: %0d egress beats and %0d cells sent by the planes in %0d cycles", beats, sop_count - start_sops, window);
    $display("FIGURE steady_start_ns %0.3f", start_ns);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    $display("FIGURE planes_gbps %0d", int'($floor(gbps)));
    drain(1000, "workload");
    for (int plane = 0; plane < PLANES; plane++)
      for (int slice = 0; slice < SLICES; slice++)
        if (!pair_seen[plane][slice]) report_error($sformatf("workload sent nothing from plane %0d to slice %0d", plane, slice));
    for (int slice = 0; slice < SLICES; slice++) begin
      check_read(slice_address(slice, WORD_ACCEPTED), OKAY, delivered[slice], '1, $sformatf("workload, slice %0d ACCEPTED", slice));
      check_read(slice_address(slice, WORD_SENT), OKAY, delivered[slice], '1, $sformatf("workload, slice %0d SENT", slice));
    end
  endtask

  // Random destinations and egress stalls, planes meeting on one slice, then lost, repeated and stray cells
  task automatic test_traffic();
    power_on(16);
    wait_for_credits("after reset");

    // Contention with out-of-order arrival inside a few flows per slice
    auto_mode = AUTO_RANDOM;
    flows_in_use = 4;
    send_percent = 100;
    ready_percent = 70;
    wait_cycles(1200);
    drain(1500, "random traffic");

    // All four planes, then two, on one slice in the same cycles
    ready_percent = 100;
    for (int round = 0; round < 4; round++)
      for (int plane = 0; plane < PLANES; plane++) plane_queue[plane].push_back(cell_item(5, 9));
    for (int round = 0; round < 3; round++)
      for (int plane = 0; plane < 2; plane++) plane_queue[plane].push_back(cell_item(2, 10 + plane));
    drain(400, "planes meeting on one slice");
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "after contention");

    // Counter clear and the shortest timeout
    for (int slice = 0; slice < SLICES; slice++) begin
      check_write(slice_address(slice, WORD_CONTROL), 32'h3, 4'hF, OKAY, "counter clear");
      check_write(slice_address(slice, WORD_TIMEOUT), 32'd64, 4'hF, OKAY, "timeout");
      delivered[slice] = 0;
      skipped_seen[slice] = 0;
      late_dup_expected[slice] = 0;
      beyond_expected[slice] = 0;
    end
    check_read(slice_address(3, WORD_ACCEPTED), OKAY, 0, '1, "ACCEPTED after clear");
    check_read(slice_address(3, WORD_CONTROL), OKAY, 1, '1, "CONTROL after clear");

    // Light traffic with losses and duplicates, and one flow pushed beyond its window
    auto_mode = AUTO_RANDOM;
    send_percent = 25;
    loss_percent = 4;
    duplicate_percent = 4;
    reserved[2][100] = 1'b1;
    for (int seq = 0; seq <= 40; seq++) lost_map[2][100][seq] = 1'b1;
    plane_queue[1].push_back(explicit_item(2, 100, 40, 1'b1));
    beyond_expected[2]++;
    wait_cycles(500);
    plane_queue[2].push_back(explicit_item(2, 100, 41, 1'b0));
    next_seq[2][100] = 12'd42;
    plane_queue[2].push_back(cell_item(2, 100));
    plane_queue[2].push_back(explicit_item(2, 100, 0, 1'b1));
    late_dup_expected[2]++;
    wait_cycles(800);
    loss_percent = 0;
    duplicate_percent = 0;
    drain(1500, "losses and duplicates");
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "after losses");

    // Egress held until the descriptor FIFO is full, so that arrivals stall, then let go
    egress_hold[3] = 1'b1;
    for (int index = 0; index < 48; index++) plane_queue[index % PLANES].push_back(cell_item(3, 40 + index % 8));
    wait_cycles(400);
    check_read(slice_address(3, WORD_STATUS), OKAY, 32'h0000_1001, 32'h0000_1F01, "descriptor FIFO with egress held");
    egress_hold[3] = 1'b0;
    drain(600, "egress held");

    // Out-of-order cells take all but the reserved slots, and the missing heads still find a place
    check_write(slice_address(6, WORD_TIMEOUT), 32'd3800, 4'hF, OKAY, "timeout");
    for (int seq = 1; seq <= 30; seq++)
      for (int flow = 20; flow < 29; flow++) begin
        item_t item;
        item = explicit_item(6, flow, seq, 1'b0);
        item.optional = 1'b1;
        plane_queue[(seq + flow) % PLANES].push_back(item);
      end
    while (!senders_idle()) wait_cycles(10);
    wait_cycles(40);
    check_read(slice_address(6, WORD_STATUS), OKAY, 32'h0010_0001, 32'h01FF_0001, "free slots with the heads missing");
    for (int flow = 20; flow < 29; flow++) begin
      plane_queue[flow % PLANES].push_back(explicit_item(6, flow, 0, 1'b0));
      next_seq[6][flow] = 12'd31;
    end
    wait_cycles(100);
    check_write(slice_address(6, WORD_TIMEOUT), 32'd64, 4'hF, OKAY, "timeout");
    drain(1500, "slot reserve");
    if (optional_sent[6] - optional_delivered[6] == 0) report_error("no cell was dropped for want of a slot");
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "at the end");
  endtask

  // Initial credits: none before every slice is ready, exactly four per plane
  int status_polls = 0;

  task automatic poll_until_ready(input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [1:0] unused;
    int read_cycle;
    int slice;
    bit top_ready;
    top_ready = 1'b0;
    slice = 0;
    for (int poll = 0; poll < 60 && !(top_ready && slice >= SLICES); poll++) begin
      if (poll % 2 == 0) begin
        axi_access(1'b0, '0, '0, '0, 1'b1, ADDR_STATUS, 0, 0, unused, response, data, aborted, read_cycle);
        if (response == OKAY && data[7:0] == 8'hFF) top_ready = 1'b1;
        else check_no_credit_before(read_cycle, $sformatf("%s: STATUS read %08h", what, data));
      end else begin
        axi_access(1'b0, '0, '0, '0, 1'b1, slice_address(slice % SLICES, WORD_STATUS), 0, 0, unused, response, data, aborted, read_cycle);
        if (response == OKAY && data[0]) slice++;
        else check_no_credit_before(read_cycle, $sformatf("%s: slice %0d not ready", what, slice % SLICES));
      end
      status_polls++;
    end
    if (!top_ready || slice < SLICES) report_error($sformatf("%s: the slices never all reported ready", what));
  endtask

  task automatic check_no_credit_before(input int read_cycle, input string what);
    for (int plane = 0; plane < PLANES; plane++)
      if (read_cycle >= 0 && first_credit_cycle[plane] >= 0 && first_credit_cycle[plane] <= read_cycle)
        report_error($sformatf("%s at cycle %0d, but plane %0d had a credit at cycle %0d", what, read_cycle, plane, first_credit_cycle[plane]));
  endtask

  task automatic test_credits();
    power_on(16);
    poll_until_ready("power-on");
    wait_for_credits("power-on");
    wait_cycles(200);
    for (int plane = 0; plane < PLANES; plane++)
      if (credit_pulses[plane] != PLANE_CREDITS)
        report_error($sformatf("plane %0d holds %0d credits 200 cycles after the initial ones", plane, credit_pulses[plane]));

    // Core reset alone, then the same checks
    fork
      pulse_core_reset(12);
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        poll_until_ready("core reset");
      end
    join
    wait_for_credits("core reset");

    // The other resets give no credit
    pulse_axi_reset(RESET_MIN_AXI);
    wait_cycles(40);
    @(posedge clk);
    #(async_phase());
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    wait_cycles(100);
    check_credit_balance("AXI and TAP resets");

    // The four credits carry four cells at once
    for (int plane = 0; plane < PLANES; plane++)
      for (int index = 0; index < PLANE_CREDITS; index++) plane_queue[plane].push_back(cell_item((2 * plane + index) % SLICES, 20 + plane));
    drain(400, "cells on the initial credits");
    $display("credits: %0d status polls", status_polls);
  endtask

  task automatic check_plane_errors(input int want [PLANES], input string what);
    for (int plane = 0; plane < PLANES; plane++)
      check_read(ADDR_PLANE_ERR + 16'(4 * plane), OKAY, want[plane], '1, $sformatf("%s, PLANE_ERR%0d", what, plane));
  endtask

  task automatic test_plane_errors();
    int want [PLANES];
    power_on(16);

    // A whole cell without a credit, well before the initial credits can come
    wait_cycles(20);
    plane_queue[0].push_back(kind_item(ITEM_NO_CREDIT, 1, 5, 0));
    wait_for_credits("after a cell without credit");

    // A stray beat, a sop followed by an idle cycle, and a sop followed by another sop
    plane_queue[1].push_back(kind_item(ITEM_STRAY, 0, 0, 0));
    plane_queue[1].push_back(kind_item(ITEM_IDLE, 0, 0, 3));
    plane_queue[1].push_back(kind_item(ITEM_SOP_ONLY, 4, 6, 0));
    plane_queue[1].push_back(kind_item(ITEM_IDLE, 0, 0, 3));
    plane_queue[1].push_back(cell_item(4, 6));
    plane_queue[2].push_back(kind_item(ITEM_SOP_ONLY, 3, 6, 0));
    plane_queue[2].push_back(cell_item(3, 6));

    // Eight faults on plane 3, which must keep running
    for (int index = 0; index < 6; index++) begin
      plane_queue[3].push_back(kind_item(ITEM_SOP_ONLY, index, 7, 0));
      plane_queue[3].push_back(cell_item(index, 7));
      plane_queue[3].push_back(kind_item(ITEM_IDLE, 0, 0, 1 + index));
    end
    plane_queue[3].push_back(kind_item(ITEM_STRAY, 0, 0, 0));
    plane_queue[3].push_back(kind_item(ITEM_IDLE, 0, 0, 2));
    plane_queue[3].push_back(kind_item(ITEM_STRAY, 0, 0, 0));
    drain(600, "plane faults");
    want = '{1, 2, 1, 8};
    check_plane_errors(want, "after faults");

    // The counters are read-only, and CONTROL written with 0 clears nothing
    for (int plane = 0; plane < PLANES; plane++)
      check_write(ADDR_PLANE_ERR + 16'(4 * plane), 32'hFFFF_FFFF, 4'hF, OKAY, $sformatf("write to PLANE_ERR%0d", plane));
    check_write(ADDR_CONTROL, 32'h0, 4'hF, OKAY, "CONTROL write of 0");
    check_plane_errors(want, "after writes to the counters");

    auto_mode = AUTO_RANDOM;
    send_percent = 100;
    ready_percent = 100;
    wait_cycles(300);
    drain(800, "traffic after faults");
    check_plane_errors(want, "after traffic");

    // Clear, then a stray beat in the middle of traffic
    check_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY, "plane error clear");
    want = '{0, 0, 0, 0};
    check_plane_errors(want, "after clear");
    check_read(ADDR_CONTROL, OKAY, 0, '1, "CONTROL after clear");
    auto_mode = AUTO_RANDOM;
    send_percent = 60;
    wait_cycles(50);
    plane_queue[2].push_back(kind_item(ITEM_IDLE, 0, 0, 1));
    plane_queue[2].push_back(kind_item(ITEM_STRAY, 0, 0, 0));
    wait_cycles(100);
    drain(800, "stray beat in traffic");
    want = '{0, 0, 1, 0};
    check_plane_errors(want, "stray beat in traffic");
  endtask

  task automatic test_axi();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit aborted;
    int read_cycle;
    bit running;

    // Core domain held in reset
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    wait_cycles(16);
    #(async_phase());
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    wait_cycles(8);
    axi_monitor_on = 1'b1;
    expect_axi_clock("core reset held after power-on, AXI reset released", running);
    if (running) begin
      check_read(ADDR_ID, OKAY, ID_VALUE, '1, "ID during core reset");
      check_read(ADDR_STATUS, OKAY, 32'h100, 32'h3FF, "STATUS during core reset");
      check_read(slice_address(0, WORD_STATUS), SLVERR, 0, 0, "slice read during core reset");
      check_write(slice_address(7, WORD_TIMEOUT), 32'd100, 4'hF, SLVERR, "slice write during core reset");
    end

    // Release, with a slice access in the first cycle
    @(posedge clk);
    #(async_phase());
    rst_n = 1'b1;
    check_read(slice_address(3, WORD_STATUS), SLVERR, 0, 0, "slice read in the first cycle after core reset");
    wait_for_credits("after core reset");

    // Identity, status and reset values
    check_read(ADDR_ID, OKAY, ID_VALUE, '1, "ID");
    check_read(ADDR_CONTROL, OKAY, 0, '1, "CONTROL");
    check_read(ADDR_STATUS, OKAY, 32'hFF, 32'h3FF, "STATUS");
    for (int plane = 0; plane < PLANES; plane++)
      check_read(ADDR_PLANE_ERR + 16'(4 * plane), OKAY, 0, '1, $sformatf("PLANE_ERR%0d", plane));
    for (int slice = 0; slice < SLICES; slice++) begin
      check_read(slice_address(slice, WORD_STATUS), OKAY, 32'h0100_0001, 32'h01FF_1F03, $sformatf("slice %0d STATUS", slice));
      check_read(slice_address(slice, WORD_CONTROL), OKAY, 1, '1, $sformatf("slice %0d CONTROL", slice));
      check_read(slice_address(slice, WORD_TIMEOUT), OKAY, 2048, '1, $sformatf("slice %0d TIMEOUT", slice));
      for (int word = WORD_ACCEPTED; word <= WORD_SKIPPED; word++)
        check_read(slice_address(slice, word), OKAY, 0, '1, $sformatf("slice %0d word %0d", slice, word));
    end

    // Every word of the top's own page, read and then written
    for (int word = 0; word < 20; word++) begin
      logic [15:0] address;
      bit mapped;
      address = word < 16 ? 16'(4 * word) : word == 16 ? 16'h0040 : word == 17 ? 16'h0400 : word == 18 ? 16'h0800 : 16'h0FF0;
      mapped = word <= 2 || (word >= 4 && word <= 7);
      check_read(address, mapped ? OKAY : SLVERR, word == 0 ? ID_VALUE : word == 2 ? 32'hFF : 32'h0,
                 word == 2 ? 32'h3FF : '1, $sformatf("top address %04h", address));
      check_write(address, 32'h0, 4'hF, mapped ? OKAY : SLVERR, $sformatf("top address %04h", address));
    end

    // Writes to read-only and unmapped slice words have no effect
    for (int slice = 0; slice < SLICES; slice++) begin
      int unmapped_words [6];
      unmapped_words = '{3, 10, 16, 32, 48, 63};
      for (int word = WORD_STATUS; word <= WORD_SKIPPED; word++)
        if (word != WORD_CONTROL && word != WORD_TIMEOUT)
          check_write(slice_address(slice, word), 32'hFFFF_FFFF, 4'hF, word == 3 ? SLVERR : OKAY,
                      $sformatf("write to slice %0d word %0d", slice, word));
      for (int index = 0; index < 6; index++) begin
        check_read(slice_address(slice, unmapped_words[index]), SLVERR, 0, 0, $sformatf("slice %0d word %0d", slice, unmapped_words[index]));
        check_write(slice_address(slice, unmapped_words[index]), 32'd100, 4'hF, SLVERR,
                    $sformatf("write to slice %0d word %0d", slice, unmapped_words[index]));
      end
      check_read(slice_address(slice, WORD_CONTROL), OKAY, 1, '1, $sformatf("slice %0d CONTROL after the writes", slice));
      check_read(slice_address(slice, WORD_TIMEOUT), OKAY, 2048, '1, $sformatf("slice %0d TIMEOUT after the writes", slice));
      for (int word = WORD_ACCEPTED; word <= WORD_SKIPPED; word++)
        check_read(slice_address(slice, word), OKAY, 0, '1, $sformatf("slice %0d word %0d after the writes", slice, word));
    end

    // The whole window of one slice
    for (int word = 0; word < 64; word++) begin
      bit mapped;
      logic [31:0] want;
      logic [31:0] mask;
      mapped = word <= 2 || (word >= 4 && word <= 9);
      want = word == 0 ? 32'h0100_0001 : word == 1 ? 32'd1 : word == 2 ? 32'd2048 : 32'd0;
      mask = word == 0 ? 32'h01FF_1F03 : '1;
      check_read(slice_address(2, word), mapped ? OKAY : SLVERR, want, mask, $sformatf("slice 2 word %0d", word));
    end

    // Slice registers, with the timeout clamp
    for (int slice = 0; slice < SLICES; slice++)
      check_write(slice_address(slice, WORD_TIMEOUT), 32'd100 + 32'(7 * slice), 4'hF, OKAY, "TIMEOUT write");
    for (int slice = 0; slice < SLICES; slice++)
      check_read(slice_address(slice, WORD_TIMEOUT), OKAY, 32'd100 + 32'(7 * slice), '1, $sformatf("slice %0d TIMEOUT", slice));
    begin
      int written [9];
      int clamped [9];
      written = '{5, 10, 63, 64, 3800, 3801, 4095, 10000, -1};
      clamped = '{64, 64, 64, 64, 3800, 3800, 3800, 3800, 3800};
      for (int index = 0; index < 9; index++) begin
        check_write(slice_address(5, WORD_TIMEOUT), written[index], 4'hF, OKAY, "TIMEOUT write");
        check_read(slice_address(5, WORD_TIMEOUT), OKAY, clamped[index], '1, $sformatf("TIMEOUT clamp of %0d", written[index]));
      end
    end
    check_write(slice_address(6, WORD_CONTROL), 32'h0, 4'hF, OKAY, "CONTROL write");
    check_read(slice_address(6, WORD_CONTROL), OKAY, 0, '1, "CONTROL after writing 0");
    check_write(slice_address(6, WORD_CONTROL), 32'h3, 4'hF, OKAY, "CONTROL write");
    check_read(slice_address(6, WORD_CONTROL), OKAY, 1, '1, "CONTROL after writing 3");
    check_write(slice_address(6, WORD_STATUS), 32'hFFFF_FFFF, 4'hF, OKAY, "write to slice STATUS");
    check_write(slice_address(6, WORD_ACCEPTED), 32'd5, 4'hF, OKAY, "write to ACCEPTED");
    check_read(slice_address(6, WORD_STATUS), OKAY, 32'h0100_0001, 32'h01FF_1F03, "slice STATUS after a write");
    check_read(slice_address(6, WORD_ACCEPTED), OKAY, 0, '1, "ACCEPTED after a write");

    // Writes to the top's read-only registers, and the ignored address bits [1:0]
    check_write(ADDR_ID, 32'h0, 4'hF, OKAY, "write to ID");
    check_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "write to STATUS");
    check_read(ADDR_ID + 16'd1, OKAY, ID_VALUE, '1, "ID at byte offset 1");
    check_read(ADDR_STATUS + 16'd2, OKAY, 32'hFF, 32'h3FF, "STATUS at byte offset 2");
    check_write(slice_address(6, WORD_TIMEOUT) + 16'd3, 32'd1234, 4'hF, OKAY, "TIMEOUT write at byte offset 3");
    check_read(slice_address(6, WORD_TIMEOUT), OKAY, 1234, '1, "TIMEOUT written at byte offset 3");
    check_write(slice_address(6, WORD_TIMEOUT), 32'd142, 4'hF, OKAY, "TIMEOUT write");

    // Unmapped addresses
    begin
      logic [15:0] unmapped [10];
      unmapped = '{16'h000C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000, 16'hFFFC, 16'h0, 16'h0, 16'h0};
      unmapped[7] = slice_address(5, 3);
      unmapped[8] = slice_address(5, 10);
      unmapped[9] = slice_address(5, 63);
      for (int index = 0; index < 10; index++) begin
        check_read(unmapped[index], SLVERR, 0, 0, "unmapped read");
        check_write(unmapped[index], 32'd200, 4'hF, SLVERR, "unmapped write");
      end
    end
    check_read(slice_address(5, WORD_TIMEOUT), OKAY, 3800, '1, "TIMEOUT after unmapped writes");

    // Partial strobes
    begin
      logic [3:0] strobes [5];
      strobes = '{4'b0011, 4'b1100, 4'b0111, 4'b1000, 4'b0000};
      for (int index = 0; index < 5; index++)
        check_write(slice_address(6, WORD_TIMEOUT), 32'd500, strobes[index], SLVERR, "partial strobe");
    end
    check_write(ADDR_CONTROL, 32'h1, 4'b0001, SLVERR, "partial strobe on CONTROL");
    check_read(slice_address(6, WORD_TIMEOUT), OKAY, 100 + 7 * 6, '1, "TIMEOUT after partial strobes");

    // Write and read of one register in one cycle: the write goes first
    axi_access(1'b1, slice_address(4, WORD_TIMEOUT), 32'd777, 4'hF, 1'b1, slice_address(4, WORD_TIMEOUT), 0, 0,
               write_response, read_response, data, aborted, read_cycle);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'd777)
      report_error($sformatf("write and read together: write %0d, read %0d with %0d, expected both OKAY and 777",
                             write_response, read_response, data));
    axi_access(1'b1, slice_address(4, WORD_CONTROL), 32'h0, 4'hF, 1'b1, slice_address(4, WORD_CONTROL), 0, 3,
               write_response, read_response, data, aborted, read_cycle);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'd0)
      report_error($sformatf("write and read of CONTROL together: write %0d, read %0d with %0d", write_response, read_response, data));

    // Address and data apart, and responses held back
    axi_access(1'b1, slice_address(1, WORD_TIMEOUT), 32'd300, 4'hF, 1'b0, '0, 3, 0, write_response, read_response, data, aborted, read_cycle);
    if (write_response !== OKAY) report_error("write with data after address failed");
    check_read(slice_address(1, WORD_TIMEOUT), OKAY, 300, '1, "TIMEOUT after data after address");
    axi_access(1'b1, slice_address(1, WORD_TIMEOUT), 32'd301, 4'hF, 1'b0, '0, -3, 6, write_response, read_response, data, aborted, read_cycle);
    if (write_response !== OKAY) report_error("write with address after data failed");
    axi_access(1'b0, '0, '0, '0, 1'b1, slice_address(1, WORD_TIMEOUT), 0, 6, write_response, read_response, data, aborted, read_cycle);
    if (read_response !== OKAY || data !== 32'd301) report_error($sformatf("read with RREADY held back gave %0d", data));

    // A slice access during a core reset answers at once and the port stays alive
    fork
      pulse_core_reset(120);
      begin
        wait_cycles(6);
        check_read(slice_address(2, WORD_TIMEOUT), SLVERR, 0, 0, "slice read during core reset");
        check_write(slice_address(2, WORD_TIMEOUT), 32'd99, 4'hF, SLVERR, "slice write during core reset");
        check_read(ADDR_STATUS, OKAY, 32'h100, 32'h3FF, "STATUS during core reset");
        check_read(ADDR_ID, OKAY, ID_VALUE, '1, "ID during core reset");
        check_read(ADDR_CONTROL, SLVERR, 0, 0, "CONTROL read during core reset");
        check_write(ADDR_CONTROL, 32'h1, 4'hF, SLVERR, "CONTROL write during core reset");
        check_read(ADDR_PLANE_ERR + 16'd8, SLVERR, 0, 0, "PLANE_ERR2 read during core reset");
      end
    join
    check_read(slice_address(2, WORD_TIMEOUT), SLVERR, 0, 0, "slice read in the first cycle after core reset");
    wait_for_credits("after the second core reset");
    check_read(slice_address(2, WORD_TIMEOUT), OKAY, 2048, '1, "TIMEOUT after core reset");
  endtask

  // Each reset alone in the middle of traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit aborted;
    int read_cycle;

    power_on(16);
    wait_for_credits("after reset");
    check_write(slice_address(3, WORD_TIMEOUT), 32'd300, 4'hF, OKAY, "TIMEOUT");
    auto_mode = AUTO_RANDOM;
    flows_in_use = 8;
    send_percent = 70;
    ready_percent = 80;
    wait_cycles(150);

    // AXI reset alone, during a slice read
    fork
      axi_access(1'b0, '0, '0, '0, 1'b1, slice_address(3, WORD_TIMEOUT), 0, 0, write_response, read_response, data, aborted, read_cycle);
      begin
        wait_cycles(3);
        pulse_axi_reset(20);
      end
    join
    check_axi_clock(20, "AXI reset");
    check_read(ADDR_ID, OKAY, ID_VALUE, '1, "ID in the first cycle after the AXI reset");
    check_read(slice_address(3, WORD_TIMEOUT), OKAY, 300, '1, "TIMEOUT kept through the AXI reset");
    wait_cycles(100);

    // Core reset alone, during a slice read
    fork
      begin
        axi_access(1'b0, '0, '0, '0, 1'b1, slice_address(3, WORD_TIMEOUT), 0, 0, write_response, read_response, data, aborted, read_cycle);
        if (aborted || !(read_response == SLVERR || (read_response == OKAY && data == 32'd300)))
          report_error($sformatf("slice read across a core reset answered %0d with %0d", read_response, data));
      end
      begin
        wait_cycles(2);
        auto_mode = AUTO_OFF;
        pulse_core_reset(40);
        if (axi_read_open) begin
          report_error("a slice read was still unanswered when a 40-cycle core reset ended");
          wait (!axi_read_open);
        end
        check_read(slice_address(3, WORD_TIMEOUT), SLVERR, 0, 0, "slice read in the first cycle after the core reset");
      end
    join
    check_axi_clock(40, "core reset");
    wait_for_credits("after the core reset");
    check_read(slice_address(3, WORD_TIMEOUT), OKAY, 2048, '1, "TIMEOUT after the core reset");
    auto_mode = AUTO_RANDOM;
    wait_cycles(150);

    // TAP reset alone in the middle of a BYPASS scan with TCK running, then IDCODE from the first TCK cycle after it
    tap_instruction(IR_BYPASS);
    begin
      bit unused;
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      repeat (10) tck_cycle(1'b0, 1'b1, unused);
      #(3.3);
      trst_n = 1'b0;
      repeat (2) tck_cycle(1'b0, 1'b0, unused);
      #(4.1);
      trst_n = 1'b1;
      #(TCK_HALF_NS - 4.1);
      tck_cycle(1'b0, 1'b0, unused);
    end
    check_idcode("in the first TCK cycle after TAP reset");
    check_read(ADDR_STATUS, OKAY, 32'h0FF, 32'h3FF, "STATUS after the TAP reset");
    wait_cycles(100);
    drain(1500, "traffic across the resets");
  endtask

  // Resets at their minimum length, alone and together, in each cycle of a slice access
  int first_cycle_accesses = 0;

  task automatic access_after_reset(input int kind, input int slice);
    if (kind == 0) check_read(slice_address(slice, WORD_STATUS), SLVERR, 0, 0, "slice read right after a core reset");
    else check_read(ADDR_ID, OKAY, ID_VALUE, '1, "ID right after an AXI reset");
  endtask

  task automatic test_reset_sweep();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit aborted;
    int read_cycle;
    int span;
    int start;

    power_on(16);
    wait_for_credits("after reset");
    auto_mode = AUTO_RANDOM;
    flows_in_use = 8;
    send_percent = 50;
    ready_percent = 80;
    wait_cycles(50 + random_below(50));

    // Length of one slice read in core cycles
    start = cycle;
    check_read(slice_address(1, WORD_TIMEOUT), OKAY, 2048, '1, "TIMEOUT");
    span = cycle - start + 2;
    $display("reset_sweep: a slice read takes %0d core cycles", span - 2);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < span; offset++) begin
        int slice;
        bit late;
        slice = random_below(SLICES);
        late = 1'b0;
        if (trace) $display("sweep: cycle %0d reset kind %0d at offset %0d", cycle, kind, offset);
        fork
          begin
            axi_access(1'b0, '0, '0, '0, 1'b1, slice_address(slice, WORD_TIMEOUT), 0, 0,
                       write_response, read_response, data, aborted, read_cycle);
            if (kind == 0 && (aborted || !(read_response == SLVERR || (read_response == OKAY && data == 32'd2048))))
              report_error($sformatf("core reset %0d cycles into a slice read: answer %0d with %0d", offset, read_response, data));
            if (kind != 0 && !aborted && !(read_response == OKAY && data == 32'd2048))
              report_error($sformatf("reset %0d %0d cycles into a slice read: answer %0d with %0d", kind, offset, read_response, data));
          end
          begin
            @(posedge axi_clk_out);
            wait_cycles(offset);
            if (kind != 1) auto_mode = AUTO_OFF;
            case (kind)
              0: begin
                pulse_core_reset(RESET_MIN_CORE);
                check_axi_clock(RESET_MIN_CORE, "core reset at its minimum length");
              end
              1: begin
                pulse_axi_reset(RESET_MIN_AXI);
                check_axi_clock(RESET_MIN_AXI, "AXI reset at its minimum length");
              end
              default: pulse_both_resets(RESET_MIN_AXI);
            endcase
            if (axi_read_open) late = 1'b1;
            else begin
              first_cycle_accesses++;
              access_after_reset(kind, slice);
            end
          end
        join
        if (late) access_after_reset(kind, slice);
        if (kind != 1) begin
          wait_for_credits($sformatf("reset %0d, %0d cycles into a slice read", kind, offset));
          auto_mode = AUTO_RANDOM;
        end
        check_read(slice_address(slice, WORD_TIMEOUT), OKAY, 2048, '1, "TIMEOUT after the reset");
        wait_cycles(random_below(20));
      end
    end
    $display("reset_sweep: %0d of %0d resets had their access in the first cycle after them", first_cycle_accesses, 3 * span);

    // Resets during the TCK to core clock hand-over of a macro select
    for (int round = 0; round < 4; round++) begin
      int slice;
      int delay;
      logic [63:0] unused;
      slice = random_below(SLICES);
      delay = random_below(round < 2 ? 40 : 60);
      tap_instruction(IR_MBIST_SEL);
      fork
        tap_dr(7, 64'({3'(slice), 4'(round)}), unused);
        begin
          @(tap_updated);
          #(TCK_HALF_NS);
          if (round < 2) begin
            wait_cycles(delay);
            auto_mode = AUTO_OFF;
            pulse_core_reset(RESET_MIN_CORE);
          end else begin
            #(delay * 0.5);
            trst_n = 1'b0;
            #(2.0 * TCK_HALF_NS);
            trst_n = 1'b1;
          end
        end
      join
      tap_reset_by_tms();
      if (round < 2) wait_for_credits("core reset in a select hand-over");
      auto_mode = AUTO_RANDOM;
      check_macro(slice, round, 1'b0, 1'b0, 0, "status after a reset in the hand-over");
    end
    drain(1500, "traffic across the reset sweep");
  endtask

  task automatic test_tap();
    logic [63:0] out;
    bit unused;
    bit scanned;

    // The RTL scan segment, ahead of the reset that clears what it leaves. A single 1 goes in at
    // scan_in[128], through both reset synchronizers and their lockup latches on clk, then through
    // the eleven TAP flops, and reaches TDO eleven TCK cycles later. TDO shows only shifted-in bits
    // from shift 11 on, since before that it reads what the flops held at power-up.
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int shift = 0; shift < 24; shift++) begin
      scan_in[128] = (shift == 4);
      wait_cycles(8);
      tck_cycle(1'b1, 1'b0, scanned);
      if (shift >= 11 && scanned !== (shift == 15))
        report_error($sformatf("scan segment: TDO is %b after shift %0d", scanned, shift));
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in[128] = 1'b0;

    power_on(16);
    wait_for_credits("after reset");
    auto_mode = AUTO_RANDOM;
    flows_in_use = 8;
    send_percent = 40;

    // IDCODE straight after reset, then by instruction with its length
    tck_cycle(1'b0, 1'b0, unused);
    check_idcode("after reset");
    tap_instruction(IR_IDCODE);
    tap_dr(40, 64'hC3, out);
    if (out[31:0] !== IDCODE_VALUE || out[39:32] !== 8'hC3) report_error($sformatf("IDCODE scan of 40 bits read %010h", out[39:0]));

    // Scans that pause in the middle
    tap_scan_paused(1'b1, 4, 2, 64'(IR_IDCODE), out);
    if (out[3:0] !== 4'b0001) report_error($sformatf("Capture-IR loaded %04b in a paused IR scan", out[3:0]));
    tap_scan_paused(1'b0, 32, 13, '0, out);
    if (out[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE read %08h in a paused DR scan", out[31:0]));
    tap_scan_paused(1'b1, 4, 3, 64'(IR_BYPASS), out);
    tap_dr(9, 64'h0C6, out);
    if (out[0] !== 1'b0 || out[8:1] !== 8'hC6) report_error($sformatf("BYPASS loaded by a paused IR scan read %03h", out[8:0]));

    // One-bit bypass for BYPASS, EXTEST, SAMPLE/PRELOAD and unused codes
    begin
      logic [3:0] codes [5];
      codes = '{IR_BYPASS, IR_EXTEST, IR_SAMPLE, 4'h5, 4'hC};
      for (int index = 0; index < 5; index++) begin
        tap_instruction(codes[index]);
        tap_dr(9, 64'h0B5, out);
        if (out[0] !== 1'b0 || out[8:1] !== 8'hB5)
          report_error($sformatf("instruction %h: 9-bit scan read %03h, expected a one-bit bypass", codes[index], out[8:0]));
      end
    end

    // Register lengths of the MBIST instructions
    tap_instruction(IR_MBIST_SEL);
    tap_dr(15, 64'h5A, out);
    if (out[14:7] !== 8'h5A) report_error($sformatf("MBIST_SEL is not 7 bits long (scan read %04h)", out[14:0]));
    tap_idle(8);
    tap_dr(7, 64'h35, out);
    tap_idle(8);
    tap_dr(7, 64'h00, out);
    if (out[6:0] !== 7'h35) report_error($sformatf("Capture-DR of MBIST_SEL read %02h after 35 was written", out[6:0]));
    tap_idle(8);
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(19, 64'h3C, out);
    if (out[18:11] !== 8'h3C) report_error($sformatf("MBIST_STATUS is not 11 bits long (scan read %05h)", out[18:0]));
    tap_instruction(IR_MBIST_RUN);
    tap_dr(9, 64'h0E6, out);
    if (out[0] !== 1'b0) report_error("Capture-DR of MBIST_RUN read 1 outside MBIST");
    if (out[8:1] !== 8'hE6) report_error($sformatf("MBIST_RUN is not 1 bit long (scan read %03h)", out[8:0]));

    // Test-Logic-Reset by TMS brings IDCODE back
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after TMS reset");

    // TRST clears TDO at once. The bypass register puts a 1 on TDO first, and TCK stays low.
    tap_instruction(IR_BYPASS);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b1, unused);
    #(TCK_HALF_NS / 2.0);
    if (tdo !== 1'b1) report_error($sformatf("TDO is %b after a 1 was shifted through BYPASS", tdo));
    trst_n = 1'b0;
    #(1.0);
    if (tdo !== 1'b0) report_error($sformatf("TDO is %b 1 ns after TRST fell with TCK stopped", tdo));
    #(2.0 * TCK_HALF_NS);
    trst_n = 1'b1;
    #(TCK_HALF_NS);
    check_idcode("after TRST in Shift-DR");

    // TRST with TCK stopped low, while MBIST_RUN holds a 1 ready for Update-DR
    tap_instruction(IR_MBIST_RUN);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b1, 1'b1, unused);
    tck_cycle(1'b0, 1'b0, unused);
    #(200.0);
    trst_n = 1'b0;
    #(60.0);
    trst_n = 1'b1;
    #(100.0);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check_idcode("after TRST with TCK stopped low");
    wait_cycles(100);
    check_read(ADDR_STATUS, OKAY, 32'h0FF, 32'h3FF, "no MBIST after TRST with TCK stopped low");

    // The same with TCK stopped high in Exit1-DR
    tap_instruction(IR_MBIST_RUN);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tms = 1'b1;
    tdi = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(300.0);
    trst_n = 1'b0;
    #(60.0);
    trst_n = 1'b1;
    #(100.0);
    tck = 1'b0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check_idcode("after TRST with TCK stopped high");
    wait_cycles(100);
    check_read(ADDR_STATUS, OKAY, 32'h0FF, 32'h3FF, "no MBIST after TRST with TCK stopped high");
    check_read(slice_address(4, WORD_CONTROL), OKAY, 1, '1, "slice access after TRST");
    drain(1500, "traffic during TAP tests");
  endtask

  task automatic test_mbist();
    logic [63:0] out;
    logic [10:0] status;
    real start_ns;
    real run_update_ns;
    power_on(16);
    wait_for_credits("after reset");

    // Start all 80 macros. Done may not show before the payload march has had its 2,560 cycles, and must show
    // soon after. Snapshots taken 2,540 cycles after the MBIST_RUN Update-DR, here, and 2,600 cycles after it, in
    // a later run, allow for the run level's synchronizer, the start pulse, the compare pipeline and the hand-over.
    mbist_run(1'b1);
    run_update_ns = last_update_ns;
    start_ns = $realtime;
    check_read(ADDR_STATUS, OKAY, 32'h200, 32'h300, "STATUS in MBIST mode");
    check_read(slice_address(0, WORD_STATUS), SLVERR, 0, 0, "slice access in MBIST mode");
    mbist_status_at(2, 0, run_update_ns + (MARCH_CYCLES - 20) * period_ns, status);
    if (status[10] !== 1'b1 || status[9] !== 1'b0)
      report_error($sformatf("status 2,540 cycles after MBIST_RUN: valid %0b done %0b, expected valid 1 done 0", status[10], status[9]));
    while (($realtime - start_ns) / period_ns < 1.1 * MARCH_CYCLES) wait_cycles(50);

    // Every macro of every slice passes
    pause_core_in_scans = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      for (int macro = 0; macro < 10; macro++) check_macro(slice, macro, 1'b1, 1'b0, 0, "after the march");
    pause_core_in_scans = 1'b0;

    // A select changed while the core clock stands still reads not valid until it is answered
    clk_run = 1'b0;
    tap_instruction(IR_MBIST_SEL);
    tap_dr(7, 64'({3'd5, 4'd4}), out);
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(11, '0, out);
    if (out[10:0] !== 11'd0) report_error($sformatf("status %03h before the core side answered a new select, expected all zero", out[10:0]));
    clk_run = 1'b1;
    tap_idle(8);
    tap_dr(11, '0, out);
    if (out[10:8] !== 3'b110) report_error($sformatf("status after the answer: valid %0b done %0b fail %0b", out[10], out[9], out[8]));

    // A second run shows done 2,600 cycles after its MBIST_RUN Update-DR
    mbist_run(1'b0);
    wait_cycles(100);
    mbist_run(1'b1);
    mbist_status_at(5, 7, last_update_ns + (MARCH_CYCLES + 40) * period_ns, status);
    if (status[10:8] !== 3'b110)
      report_error($sformatf("status 2,600 cycles after MBIST_RUN: valid %0b done %0b fail %0b, expected valid 1 done 1 fail 0",
                             status[10], status[9], status[8]));

    // A core reset in the middle of a march leaves done low
    mbist_run(1'b0);
    wait_cycles(100);
    mbist_run(1'b1);
    wait_cycles(500);
    pulse_core_reset(RESET_MIN_CORE);
    start_ns = $realtime;
    mbist_status(6, 1, status);
    if ((status_capture_ns - start_ns) / period_ns >= MARCH_CYCLES)
      report_error("bench: the status read after the core reset came after the shortest march");
    if (status[10] !== 1'b1 || status[9] !== 1'b0)
      report_error($sformatf("status after a core reset in the march: valid %0b done %0b, expected valid 1 done 0", status[10], status[9]));

    // MBIST_RUN is still set, so the march runs again to its end
    while (($realtime - start_ns) / period_ns < 1.3 * MARCH_CYCLES) wait_cycles(50);
    check_macro(6, 1, 1'b1, 1'b0, 0, "march restarted by the core reset");

    // A TAP reset in the middle of a march ends MBIST mode, and the status never reads done
    mbist_run(1'b0);
    wait_cycles(100);
    mbist_run(1'b1);
    start_ns = $realtime;
    wait_cycles(500);
    @(posedge clk);
    #(async_phase());
    trst_n = 1'b0;
    mbist_active = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    if (trace) $display("tap: cycle %0d TRST pulse", cycle);
    check_read(ADDR_STATUS, OKAY, 32'h0, 32'h200, "STATUS after a TAP reset in MBIST");
    while (($realtime - start_ns) / period_ns < 1.3 * MARCH_CYCLES) wait_cycles(50);
    check_macro(3, 2, 1'b0, 1'b0, 0, "march cut by a TAP reset");

    // Leave MBIST, reset, and carry traffic through every macro again
    mbist_run(1'b0);
    wait_cycles(20);
    pulse_core_reset(8);
    wait_for_credits("after MBIST");
    check_read(ADDR_STATUS, OKAY, 32'h0FF, 32'h3FF, "STATUS after MBIST");
    auto_mode = AUTO_SPRAY;
    wait_cycles(300);
    drain(1000, "traffic after MBIST");
  endtask

  // Buffer limits and timeouts on every slice

  task automatic wait_senders(input int settle, input string what);
    int waited;
    waited = 0;
    while (!senders_idle() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!senders_idle()) report_error($sformatf("%s: the senders still wait for credits", what));
    wait_cycles(settle);
  endtask

  task automatic check_slice_status(input int slice, input int descriptors, input int free, input string what);
    check_read(slice_address(slice, WORD_STATUS), OKAY, 32'h1 | 32'(descriptors) << 8 | 32'(free) << 16, 32'h01FF_1F03,
               $sformatf("%s, slice %0d STATUS", what, slice));
  endtask

  task automatic set_timeout(input int slice, input int value);
    check_write(slice_address(slice, WORD_TIMEOUT), value, 4'hF, OKAY, $sformatf("slice %0d TIMEOUT", slice));
    timeout_cycles[slice] = value;
  endtask

  task automatic queue_cell(input int plane, input int slice, input int flow, input int seq, input bit dropped, input bit timed);
    item_t item;
    item = explicit_item(slice, flow, seq, dropped);
    item.timed = timed;
    plane_queue[plane].push_back(item);
  endtask

  task automatic queue_cells(input int plane, input int slice, input int flow, input int first, input int count,
                            input bit dropped, input bit timed_first);
    for (int seq = first; seq < first + count; seq++) queue_cell(plane, slice, flow, seq, dropped, timed_first && seq == first);
  endtask

  task automatic lose(input int slice, input int flow, input int first, input int count);
    for (int seq = first; seq < first + count; seq++) lost_map[slice][flow][12'(seq)] = 1'b1;
  endtask

  task automatic test_buffer();
    int timeouts [SLICES];
    int base [SLICES];
    int longest;
    int sent_cycle;
    power_on(16);
    wait_for_credits("after reset");
    for (int slice = 0; slice < SLICES; slice++) set_timeout(slice, 3800);

    // Egress held on every slice. Three cells fill the egress side (output register, beat 1 holding register and
    // the two-cell egress FIFO), so that no later cell is read out and frees its slot.
    for (int slice = 0; slice < slice_total; slice++) begin
      egress_hold[slice] = 1'b1;
      queue_cells(slice % PLANES, slice, 100, 0, 3, 1'b0, 1'b0);
      next_seq[slice][100] = 12'd3;
    end
    wait_senders(40, "egress side");
    for (int slice = 0; slice < SLICES; slice++) check_slice_status(slice, 0, 256, "egress side full");

    // Out-of-order cells (seq 1 to 15 of flows 0 to 15) take the 240 slots outside the reserve
    for (int index = 0; index < 15 * 16 * slice_total; index++)
      queue_cell(index % PLANES, index % slice_total, index / slice_total % 16, 1 + index / (16 * slice_total), 1'b0, 1'b0);
    wait_senders(40, "out-of-order cells");
    for (int slice = 0; slice < SLICES; slice++) check_slice_status(slice, 0, 16, "out-of-order cells");

    // One more out-of-order cell finds only reserved slots
    for (int slice = 0; slice < slice_total; slice++) begin
      queue_cell(slice % PLANES, slice, 0, 16, 1'b1, 1'b0);
      no_slot_expected[slice]++;
    end
    wait_senders(20, "cell beyond the free slots");

    // The 16 heads use the reserve and release runs of 16, which fill the pointer FIFO and the descriptor FIFO
    for (int index = 0; index < 16 * slice_total; index++) begin
      queue_cell(index % PLANES, index % slice_total, index / slice_total, 0, 1'b0, 1'b0);
      next_seq[index % slice_total][index / slice_total] = 12'd16;
    end
    wait_senders(40, "heads");
    for (int slice = 0; slice < SLICES; slice++) check_slice_status(slice, 16, 0, "every slot in use");
    for (int slice = 0; slice < SLICES; slice++) egress_hold[slice] = 1'b0;
    drain(2000, "full buffer");
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "after the full buffer");

    // Every flow of every slice loses one cell, and the cell behind it leaves after the slice's timeout. Plane p
    // serves slices 2p and 2p + 1, so each slice gets a cell every 8 cycles, and flow 5j mod 128 gets the j-th.
    // The flows then meet the scanner at every even offset from the start of their age.
    timeouts = '{64, 300, 500, 800, 1000, 1300, 1700, 900};
    for (int slice = 0; slice < SLICES; slice++) set_timeout(slice, timeouts[slice]);
    for (int index = 0; index < flow_total; index++)
      for (int slice = 0; slice < slice_total; slice++) begin
        int flow;
        int seq;
        flow = (5 * index) % FLOWS;
        seq = int'(next_seq[slice][flow]);
        lose(slice, flow, seq, 1);
        queue_cell(slice / 2, slice, flow, seq + 1, 1'b0, 1'b1);
        plane_queue[slice / 2].push_back(kind_item(ITEM_IDLE, 0, 0, 2));
        next_seq[slice][flow] = 12'(seq + 2);
      end
    drain(4000, "lost cells");
    if (timed_cells != SLICES * FLOWS) report_error($sformatf("%0d of %0d cells behind a lost cell were timed", timed_cells, SLICES * FLOWS));
    for (int slice = 0; slice < SLICES; slice++)
      $display("buffer: slice %0d, timeout %0d, cells behind a lost one left after %0d to %0d cycles", slice,
               timeout_cycles[slice], latency_low[slice], latency_high[slice]);
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "after the lost cells");

    // A lost head with the window full and cells beyond it (flow 7), and a cell beyond an empty window (flow 9).
    // After the timeout both flows resynchronize to their next cell.
    longest = 0;
    for (int slice = 0; slice < slice_total; slice++) begin
      base[slice] = int'(next_seq[slice][7]);
      lose(slice, 7, base[slice], 1);
      queue_cells(slice % PLANES, slice, 7, base[slice] + 1, WINDOW - 1, 1'b0, 1'b1);
      queue_cells(slice % PLANES, slice, 7, base[slice] + WINDOW, 4, 1'b1, 1'b0);
      lose(slice, 7, base[slice] + WINDOW, 8);
      beyond_expected[slice] += 5;
      queue_cell((slice + 1) % PLANES, slice, 9, int'(next_seq[slice][9]) + 40, 1'b1, 1'b0);
      lose(slice, 9, int'(next_seq[slice][9]), 50);
      if (timeouts[slice] > longest) longest = timeouts[slice];
    end
    sent_cycle = cycle;
    drain(4000, "lost head with the window full");
    while (cycle < sent_cycle + longest + SCAN_ROUND + 2 * SKIP_MARGIN) @(posedge clk);
    for (int slice = 0; slice < slice_total; slice++) begin
      queue_cells(slice % PLANES, slice, 7, base[slice] + WINDOW + 8, 2, 1'b0, 1'b0);
      next_seq[slice][7] = 12'(base[slice] + WINDOW + 10);
      queue_cells((slice + 1) % PLANES, slice, 9, int'(next_seq[slice][9]) + 50, 2, 1'b0, 1'b0);
      next_seq[slice][9] = next_seq[slice][9] + 12'd52;
    end
    drain(1000, "resynchronization");
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice, "after resynchronization");
  endtask

  // The stuck bit comes from the SRAM models' own plusarg, +sram_stuck=<path>:<addr>:<bit>:<value>, which acts on
  // every macro whose instance path contains <path> and that has the address
  function automatic bit contains(input string text, input string key);
    for (int index = 0; index + key.len() <= text.len(); index++)
      if (text.substr(index, index + key.len() - 1) == key) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string macro_path(input int slice, input int macro);
    if (macro < 4) return $sformatf("rsq_top_tb.dut.u_slice%0d.u_payload%0d.u_macro", slice, macro);
    if (macro < 6) return $sformatf("rsq_top_tb.dut.u_slice%0d.u_flow_state%0d.u_macro", slice, macro - 4);
    return $sformatf("rsq_top_tb.dut.u_slice%0d.u_pointer%0d.u_macro", slice, macro - 6);
  endfunction

  string stuck_pattern = "";
  int stuck_address = 0;

  task automatic read_stuck_request(output bit found);
    int colon;
    colon = -1;
    for (int index = 0; index < stuck_request.len() && colon < 0; index++) if (stuck_request.getc(index) == ":") colon = index;
    found = colon > 0;
    if (!found) begin
      report_error($sformatf("bench: +sram_stuck=%s gives no path and address", stuck_request));
      return;
    end
    stuck_pattern = stuck_request.substr(0, colon - 1);
    stuck_address = stuck_request.substr(colon + 1, stuck_request.len() - 1).atoi();
  endtask

  function automatic bit stuck_macro(input int slice, input int macro);
    return contains(macro_path(slice, macro), stuck_pattern) && stuck_address < (macro < 4 ? 256 : macro < 6 ? 64 : 128);
  endfunction

  task automatic test_mbist_fail();
    int faulty_count;
    bit found;
    real start_ns;

    read_stuck_request(found);
    if (!found) return;
    faulty_count = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int macro = 0; macro < 10; macro++) if (stuck_macro(slice, macro)) faulty_count++;
    $display("mbist_fail: stuck bit at address %0d in %0d macros", stuck_address, faulty_count);
    if (faulty_count == 0) report_error($sformatf("bench: +sram_stuck=%s hits no macro", stuck_request));

    power_on(16);
    wait_for_credits("after reset");
    mbist_run(1'b1);
    start_ns = $realtime;
    while (($realtime - start_ns) / period_ns < 1.1 * MARCH_CYCLES) wait_cycles(50);

    pause_core_in_scans = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      for (int macro = 0; macro < 10; macro++)
        check_macro(slice, macro, 1'b1, stuck_macro(slice, macro), stuck_address,
                    stuck_macro(slice, macro) ? "macro with the stuck bit" : "macro without a fault");
    pause_core_in_scans = 1'b0;
    mbist_run(1'b0);
    wait_cycles(20);
    pulse_core_reset(8);
    wait_for_credits("after MBIST");
  endtask

  // MBIST runs cut at a chosen core cycle

  // Both MBIST_RUN updates cross through the same synchronizer, so with the second one K core cycles after
  // the first, each slice's registered bist_mode is high for exactly K cycles. The first of them carries the
  // start, and operation k of the march comes in the (k + 2)th, so operations 0 to K - 2 reach the macros.
  // A read that fails as operation k therefore leaves its fail record when K >= k + 2 and not otherwise.
  // The fall of bist_mode keeps the fail records, so we read them after the cut. The updates come half a
  // core cycle after a clk edge, and the second needs about 160 ns of TAP states after the first.
  task automatic test_mbist_abort();
    bit found;
    bit stuck_value;
    int rows;
    int first_read [SLICES][10];
    int earliest;
    int cut;
    real start_ns;

    read_stuck_request(found);
    if (!found) return;
    stuck_value = stuck_request.substr(stuck_request.len() - 1, stuck_request.len() - 1).atoi() != 0;

    // A bit stuck at 1 first fails the r0 of element 1, and one stuck at 0 the r1 of element 2.
    earliest = -1;
    for (int slice = 0; slice < SLICES; slice++)
      for (int macro = 0; macro < 10; macro++) begin
        first_read[slice][macro] = -1;
        if (stuck_macro(slice, macro)) begin
          rows = macro < 4 ? 256 : macro < 6 ? 64 : 128;
          first_read[slice][macro] = (stuck_value ? rows : 3 * rows) + 2 * stuck_address;
          if (earliest < 0 || first_read[slice][macro] < earliest) earliest = first_read[slice][macro];
        end
      end
    if (earliest < 0) begin
      report_error($sformatf("bench: +sram_stuck=%s hits no macro", stuck_request));
      return;
    end

    power_on(16);
    wait_for_credits("after reset");

    // cut just after and just before the earliest failing read
    for (int trial = 0; trial < 2; trial++) begin
      cut = earliest + 2 - trial;
      tap_instruction(IR_MBIST_RUN);
      @(posedge clk);
      start_ns = $realtime + ($ceil(200.0 / period_ns) + 0.5) * period_ns;
      mbist_active = 1'b1;
      tap_dr_update_at(1, 64'd1, start_ns);
      tap_dr_update_at(1, 64'd0, start_ns + cut * period_ns);
      mbist_active = 1'b0;
      if (trace) $display("tap: MBIST_RUN high for %0d core cycles from %0.3f ns", cut, start_ns);
      wait_cycles(100);

      pause_core_in_scans = 1'b1;
      for (int slice = 0; slice < SLICES; slice++)
        for (int macro = 0; macro < 10; macro++)
          if (first_read[slice][macro] >= 0)
            check_macro(slice, macro, 1'b0, first_read[slice][macro] + 2 <= cut, stuck_address,
                        $sformatf("march cut %0d cycles after its start, first failing read is operation %0d",
                                  cut, first_read[slice][macro]));
      pause_core_in_scans = 1'b0;
    end

    pulse_core_reset(8);
    wait_for_credits("after MBIST");
  endtask

  // MBIST status across a core reset

  localparam int LONG_RESET = 40;

  real core_release_ns = 0.0;

  function automatic string status_text(input logic [10:0] status);
    return $sformatf("valid %0b done %0b fail %0b address %0d", status[10], status[9], status[8], status[7:0]);
  endfunction

  // Three MBIST_STATUS captures in a row, about 300 ns apart, around an rst_n pulse that falls lead_ns ahead of
  // the first capture edge. The instruction must already be MBIST_STATUS.
  task automatic captures_across_reset(input int low_cycles, input real lead_ns, input logic [10:0] want, input string what);
    logic [63:0] out;
    real capture_ns;
    capture_ns = $realtime + 5.0 * TCK_HALF_NS;
    fork
      for (int capture = 0; capture < 3; capture++) begin
        tap_dr(11, '0, out);
        if (out[10:0] !== want)
          report_error($sformatf("%s, capture %0d: %s, expected the word read before the reset, %s",
                                 what, capture, status_text(out[10:0]), status_text(want)));
      end
      begin
        #(capture_ns - lead_ns - $realtime);
        if (trace) $display("tap: cycle %0d rst_n low for %0d cycles, first capture %0.3f ns after the fall", cycle, low_cycles, lead_ns);
        rst_n = 1'b0;
        #(low_cycles * period_ns);
        rst_n = 1'b1;
        core_release_ns = $realtime;
      end
    join
  endtask

  task automatic test_status_reset();
    int faulty_slices [$];
    int faulty_macros [$];
    int pick;
    int slice;
    int macro;
    int updates;
    bit found;
    string parity;
    logic [10:0] want;
    logic [10:0] status;
    logic [10:0] held;
    real start_ns;

    read_stuck_request(found);
    if (!found) return;
    for (int each_slice = 0; each_slice < SLICES; each_slice++)
      for (int each_macro = 0; each_macro < 10; each_macro++)
        if (stuck_macro(each_slice, each_macro)) begin
          faulty_slices.push_back(each_slice);
          faulty_macros.push_back(each_macro);
        end
    if (faulty_slices.size() == 0) begin
      report_error($sformatf("bench: +sram_stuck=%s hits no macro", stuck_request));
      return;
    end
    pick = random_below(faulty_slices.size());
    slice = faulty_slices[pick];
    macro = faulty_macros[pick];
    want = {3'b111, 8'(stuck_address)};
    $display("status_reset: slice %0d macro %0d, stuck bit at address %0d", slice, macro, stuck_address);

    power_on(16);
    wait_for_credits("after reset");
    mbist_run(1'b1);
    start_ns = $realtime;
    while (($realtime - start_ns) / period_ns < 1.1 * MARCH_CYCLES) wait_cycles(50);

    // The TAP reset in power_on cleared the request toggle, so the count of MBIST_SEL updates gives its value.
    // The first round resets the core after an odd count and the second after an even one.
    updates = 0;
    for (int round = 0; round < 2; round++) begin
      parity = round == 0 ? "odd" : "even";
      do begin
        mbist_status(slice, macro, status);
        updates++;
        if (status !== want)
          report_error($sformatf("select %0d, after the march: %s, expected %s", updates, status_text(status), status_text(want)));
      end while (updates % 2 != (round == 0 ? 1 : 0));
      held = status;

      captures_across_reset(RESET_MIN_CORE, RESET_MIN_CORE * period_ns - 0.4, held,
                            $sformatf("%s select count, minimum core reset, first capture 0.4 ns before its end", parity));
      captures_across_reset(RESET_MIN_CORE, (RESET_MIN_CORE + 5) * period_ns, held,
                            $sformatf("%s select count, minimum core reset, first capture 5 cycles after it", parity));
      captures_across_reset(LONG_RESET, LONG_RESET / 2 * period_ns, held,
                            $sformatf("%s select count, %0d-cycle core reset, first capture in its middle", parity, LONG_RESET));
      captures_across_reset(LONG_RESET, (LONG_RESET + 5) * period_ns, held,
                            $sformatf("%s select count, %0d-cycle core reset, first capture 5 cycles after it", parity, LONG_RESET));

      // MBIST_RUN is still set, so the reset started the march again and a new snapshot is not done
      mbist_status(slice, macro, status);
      updates++;
      if ((status_capture_ns - core_release_ns) / period_ns >= MARCH_CYCLES)
        report_error("bench: the status read after the core reset came after the shortest march");
      if (status[10] === 1'b1 && status[9] !== 1'b0)
        report_error($sformatf("select %0d, in the march started again by the core reset: %s, expected valid 0 or done 0",
                               updates, status_text(status)));
      while (($realtime - core_release_ns) / period_ns < 1.1 * MARCH_CYCLES) wait_cycles(50);
    end

    mbist_status(slice, macro, status);
    updates++;
    if (status !== want)
      report_error($sformatf("select %0d, after the march started again by the core reset: %s, expected %s",
                             updates, status_text(status), status_text(want)));

    mbist_run(1'b0);
    wait_cycles(20);
    pulse_core_reset(8);
    wait_for_credits("after MBIST");
  endtask

  // Lost cells at the shortest timeout, first with skips on, then with skips turned off and on while flows are expired
  localparam int SHORTEST_TIMEOUT = 64;
  localparam int FOLLOW_LIMIT = 64;
  localparam int NEIGHBOUR_LIMIT = 64;
  localparam int HOLD_PER_FLOW = 8;

  int gapped_flows [SLICES];
  int skip_off_cycle [SLICES];
  int skip_back_cycle [SLICES];
  int gap_latency_low = 1 << 30;
  int gap_latency_high = 0;
  int follow_high = 0;
  int neighbour_high = 0;

  // One flow on one plane, so that its cells arrive in order: lost numbers, a run, and optionally a second gap and run
  task automatic queue_gapped_flow(input int plane, input int slice, input int flow, input int first_gap, input int first_run,
                                   input int next_gap, input int next_run);
    logic [11:0] seq;
    seq = next_seq[slice][flow];
    gap_tracked[slice][flow] = 1'b1;
    second_gap[slice][flow] = next_gap > 0;
    first_sent[slice][flow] = -1;
    first_left[slice][flow] = -1;
    second_left[slice][flow] = -1;
    gapped_flows[slice]++;
    for (int index = 0; index < first_gap; index++) begin
      lost_map[slice][flow][seq] = 1'b1;
      seq++;
    end
    first_behind[slice][flow] = seq;
    for (int index = 0; index < first_run; index++) begin
      plane_queue[plane].push_back(explicit_item(slice, flow, int'(seq), 1'b0));
      seq++;
    end
    for (int index = 0; index < next_gap; index++) begin
      lost_map[slice][flow][seq] = 1'b1;
      seq++;
    end
    second_behind[slice][flow] = seq;
    for (int index = 0; index < next_run; index++) begin
      plane_queue[plane].push_back(explicit_item(slice, flow, int'(seq), 1'b0));
      seq++;
    end
    next_seq[slice][flow] = seq;
  endtask

  function automatic int off_between(input int slice, input int from, input int to);
    int start;
    int stop;
    start = from > skip_off_cycle[slice] ? from : skip_off_cycle[slice];
    stop = to < skip_back_cycle[slice] ? to : skip_back_cycle[slice];
    return stop > start ? stop - start : 0;
  endfunction

  task automatic forget_gapped_flows();
    for (int slice = 0; slice < SLICES; slice++) begin
      gapped_flows[slice] = 0;
      skip_off_cycle[slice] = 0;
      skip_back_cycle[slice] = 0;
      for (int flow = 0; flow < FLOWS; flow++) gap_tracked[slice][flow] = 1'b0;
    end
  endtask

  task automatic set_skip_enable(input int slice, input bit enable, input string what);
    check_write(slice_address(slice, WORD_CONTROL), {31'd0, enable}, 4'hF, OKAY, what);
    check_read(slice_address(slice, WORD_CONTROL), OKAY, {31'd0, enable}, '1, what);
  endtask

  // A follow-on skip is posted at once and waits at most for another flow's pending skip, never for the scanner's
  // next round. The cell behind a lost one leaves within the timeout, a scanner round, the skip margin and a few
  // cell times for each other flow of the slice that expires with it.
  task automatic check_gapped_flows(input int slice, input bit from_send, input string what);
    int latency;
    int limit;
    int spacing;
    limit = timeout_cycles[slice] + SCAN_ROUND + SKIP_MARGIN + HOLD_PER_FLOW * (gapped_flows[slice] - 1);
    for (int flow = 0; flow < flow_total; flow++) begin
      if (!gap_tracked[slice][flow]) continue;
      if (first_left[slice][flow] < 0) begin
        report_error($sformatf("%s: slice %0d flow %0d: seq %0d behind a gap never left", what, slice, flow, first_behind[slice][flow]));
        continue;
      end
      if (from_send) begin
        latency = first_left[slice][flow] - first_sent[slice][flow];
        if (latency < gap_latency_low) gap_latency_low = latency;
        if (latency > gap_latency_high) gap_latency_high = latency;
        if (latency < timeout_cycles[slice] || latency > limit)
          report_error($sformatf("%s: slice %0d flow %0d: seq %0d behind a gap left %0d cycles after it was sent, outside %0d to %0d",
                                 what, slice, flow, first_behind[slice][flow], latency, timeout_cycles[slice], limit));
      end
      if (second_gap[slice][flow]) begin
        spacing = second_left[slice][flow] - first_left[slice][flow];
        if (spacing - off_between(slice, first_left[slice][flow], second_left[slice][flow]) > follow_high)
          follow_high = spacing - off_between(slice, first_left[slice][flow], second_left[slice][flow]);
        if (second_left[slice][flow] < 0 || spacing > FOLLOW_LIMIT + off_between(slice, first_left[slice][flow], second_left[slice][flow]))
          report_error($sformatf("%s: slice %0d flow %0d: seq %0d behind the second gap left %0d cycles after seq %0d, so its follow-on skip waited",
                                 what, slice, flow, second_behind[slice][flow], spacing, first_behind[slice][flow]));
      end
    end
  endtask

  task automatic test_skips();
    int groups [4];
    int spacing;
    int limit;
    groups = '{16, 48, 80, 112};
    power_on(16);
    wait_for_credits("after reset");
    for (int slice = 0; slice < SLICES; slice++) begin
      check_write(slice_address(slice, WORD_CONTROL), 32'h3, 4'hF, OKAY, "counter clear");
      check_write(slice_address(slice, WORD_TIMEOUT), SHORTEST_TIMEOUT, 4'hF, OKAY, "shortest timeout");
      check_read(slice_address(slice, WORD_TIMEOUT), OKAY, SHORTEST_TIMEOUT, '1, "shortest timeout");
      timeout_cycles[slice] = SHORTEST_TIMEOUT;
    end

    // Skips on: four groups of adjacent flows with two gaps, one lost cell, three lost in a row, and two double gaps
    forget_gapped_flows();
    for (int group = 0; group < 4; group++)
      for (int member = 0; member < 4; member++)
        for (int slice = 0; slice < SLICES; slice++)
          queue_gapped_flow((slice + member + group) % PLANES, slice, groups[group] + member, 1, 2, 1, 2);
    for (int slice = 0; slice < SLICES; slice++) begin
      queue_gapped_flow(slice % PLANES, slice, 0, 1, 3, 0, 0);
      queue_gapped_flow((slice + 1) % PLANES, slice, 1, 3, 2, 0, 0);
      queue_gapped_flow((slice + 2) % PLANES, slice, 64, 2, 2, 2, 1);
    end
    while (!senders_idle()) wait_cycles(10);
    drain(3000, "skips on");
    for (int slice = 0; slice < SLICES; slice++) begin
      check_gapped_flows(slice, 1'b1, "skips on");
      check_slice_counters(slice, "skips on");
    end

    // Skips off while the next groups arrive and expire
    forget_gapped_flows();
    for (int slice = 0; slice < SLICES; slice++) set_skip_enable(slice, 1'b0, "skips off");
    for (int group = 0; group < 4; group++)
      for (int member = 0; member < 4; member++)
        for (int slice = 0; slice < SLICES; slice++)
          queue_gapped_flow((slice + member) % PLANES, slice, groups[group] + 4 + member, 1, 2, 1, 2);
    while (!senders_idle()) wait_cycles(10);
    wait_cycles(SHORTEST_TIMEOUT + 100);
    for (int slice = 0; slice < SLICES; slice++)
      for (int flow = 0; flow < flow_total; flow++)
        if (gap_tracked[slice][flow] && first_left[slice][flow] >= 0)
          report_error($sformatf("slice %0d flow %0d: seq %0d behind a gap left while skips were off", slice, flow, first_behind[slice][flow]));

    // On, off for a while in mid-round, and on again
    for (int slice = 0; slice < SLICES; slice++) set_skip_enable(slice, 1'b1, "skips on again");
    for (int slice = 0; slice < SLICES; slice++) begin
      set_skip_enable(slice, 1'b0, "skips off in mid-round");
      skip_off_cycle[slice] = cycle;
    end
    wait_cycles(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      set_skip_enable(slice, 1'b1, "skips back on");
      skip_back_cycle[slice] = cycle;
    end
    drain(3000, "skips toggled");

    // The scanner meets adjacent expired flows one after the other, so none of them waits a round for its neighbour
    for (int slice = 0; slice < SLICES; slice++) begin
      check_gapped_flows(slice, 1'b0, "skips toggled");
      limit = SCAN_ROUND + SKIP_MARGIN + HOLD_PER_FLOW * (gapped_flows[slice] - 1);
      for (int group = 0; group < 4; group++)
        for (int member = 0; member < 4; member++) begin
          int flow;
          flow = groups[group] + 4 + member;
          if (first_left[slice][flow] - skip_back_cycle[slice] > limit)
            report_error($sformatf("slice %0d flow %0d: seq %0d left %0d cycles after skips were back on, more than %0d",
                                   slice, flow, first_behind[slice][flow], first_left[slice][flow] - skip_back_cycle[slice], limit));
          if (member == 0) continue;
          spacing = first_left[slice][flow] - first_left[slice][flow - 1] - off_between(slice, first_left[slice][flow - 1], first_left[slice][flow]);
          if (spacing > neighbour_high) neighbour_high = spacing;
          if (spacing > NEIGHBOUR_LIMIT)
            report_error($sformatf("slice %0d flow %0d: seq %0d left %0d cycles with skips on after its neighbour flow %0d, so the scanner passed it over",
                                   slice, flow, first_behind[slice][flow], spacing, flow - 1));
        end
      check_slice_counters(slice, "skips toggled");
    end
    $display("skips: behind a gap with skips on %0d to %0d cycles, follow-on runs up to %0d and neighbour flows up to %0d cycles apart with skips on",
             gap_latency_low, gap_latency_high, follow_high, neighbour_high);
    if (trace)
      for (int slice = 0; slice < SLICES; slice++)
        for (int flow = 0; flow < flow_total; flow++)
          if (gap_tracked[slice][flow])
            $display("skips: slice %0d flow %0d left %0d and %0d, back on %0d", slice, flow, first_left[slice][flow],
                     second_left[slice][flow], skip_back_cycle[slice]);
  endtask

  // Main

  // A run may chain tests, +test=first,second
  typedef string name_list_t [$];

  function automatic name_list_t split_names(input string text);
    name_list_t names;
    int start;
    start = 0;
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text.getc(index) == ",") begin
        names.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    return names;
  endfunction

  name_list_t test_names;
  real watchdog_ns;

  initial begin
    for (int plane = 0; plane < PLANES; plane++) begin
      pl_valid[plane] = 1'b0;
      pl_sop[plane] = 1'b0;
      pl_hdr[plane] = '0;
      pl_data[plane] = '0;
      for (int slice = 0; slice < SLICES; slice++) pair_seen[plane][slice] = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      eg_ready[slice] = 1'b1;
      egress_hold[slice] = 1'b0;
      last_target[slice] = 0;
    end
    clear_epoch();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sram_stuck=%s", stuck_request));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int index = 0; index < 4; index++) void'(random32());
    payload_salt = random32();
    $display("test %s, seed %0d", test_name, seed);

    test_names = split_names(test_name);
    foreach (test_names[index])
      case (test_names[index])
        "workload": test_workload();
        "traffic": test_traffic();
        "credits": test_credits();
        "plane_errors": test_plane_errors();
        "axi": test_axi();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "tap": test_tap();
        "mbist": test_mbist();
        "mbist_fail": test_mbist_fail();
        "mbist_abort": test_mbist_abort();
        "status_reset": test_status_reset();
        "buffer": test_buffer();
        "skips": test_skips();
        default: report_error($sformatf("bench: no test named %s", test_names[index]));
      endcase
    finish_bench();
  end

  // Watchdog, at two to three times the length of each test
  initial begin
    string name;
    name_list_t names;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    names = split_names(name);
    watchdog_ns = 0.0;
    foreach (names[index])
      case (names[index])
        "credits", "plane_errors": watchdog_ns += 5_000.0;
        "workload", "axi", "resets": watchdog_ns += 10_000.0;
        "traffic", "buffer", "skips": watchdog_ns += 20_000.0;
        "reset_sweep", "tap": watchdog_ns += 30_000.0;
        "status_reset": watchdog_ns += 50_000.0;
        default: watchdog_ns += 250_000.0;
      endcase
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog, test %s has no verdict after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

endmodule
