// Hron-RSQ top level: eight slices, the plane distributor, register access, TAP and MBIST control
module rsq_top
  import rsq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  output logic         axi_clk_out,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out,

  input  logic         pl0_valid,
  input  logic         pl0_sop,
  input  logic [21:0]  pl0_hdr,
  input  logic [255:0] pl0_data,
  output logic         pl0_credit,
  input  logic         pl1_valid,
  input  logic         pl1_sop,
  input  logic [21:0]  pl1_hdr,
  input  logic [255:0] pl1_data,
  output logic         pl1_credit,
  input  logic         pl2_valid,
  input  logic         pl2_sop,
  input  logic [21:0]  pl2_hdr,
  input  logic [255:0] pl2_data,
  output logic         pl2_credit,
  input  logic         pl3_valid,
  input  logic         pl3_sop,
  input  logic [21:0]  pl3_hdr,
  input  logic [255:0] pl3_data,
  output logic         pl3_credit,

  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic         eg0_sop,
  output logic [18:0]  eg0_hdr,
  output logic [255:0] eg0_data,
  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic         eg1_sop,
  output logic [18:0]  eg1_hdr,
  output logic [255:0] eg1_data,
  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic         eg2_sop,
  output logic [18:0]  eg2_hdr,
  output logic [255:0] eg2_data,
  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic         eg3_sop,
  output logic [18:0]  eg3_hdr,
  output logic [255:0] eg3_data,
  output logic         eg4_valid,
  input  logic         eg4_ready,
  output logic         eg4_sop,
  output logic [18:0]  eg4_hdr,
  output logic [255:0] eg4_data,
  output logic         eg5_valid,
  input  logic         eg5_ready,
  output logic         eg5_sop,
  output logic [18:0]  eg5_hdr,
  output logic [255:0] eg5_data,
  output logic         eg6_valid,
  input  logic         eg6_ready,
  output logic         eg6_sop,
  output logic [18:0]  eg6_hdr,
  output logic [255:0] eg6_data,
  output logic         eg7_valid,
  input  logic         eg7_ready,
  output logic         eg7_sop,
  output logic [18:0]  eg7_hdr,
  output logic [255:0] eg7_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // core reset
  logic core_rst_n;
  logic core_reset_scan;

  rsq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[128]),
    .scan_out  (core_reset_scan),
    .rst_out_n (core_rst_n)
  );

  // AXI clock and reset
  logic axi_clk_divided;
  logic axi_clk;
  logic axi_rst_n;
  logic axi_reset_scan;
  logic axi_reset_applied;
  logic axi_reset_released;
  logic joint_reset;
  logic joint_reset_held;

  // The divider stops only while both domains are in reset and the AXI logic has already seen its
  // reset on a clock edge, so either reset alone keeps both clocks running. It restarts from the
  // core synchronizer or from axi_aresetn sampled on clk, because the AXI synchronizer cannot
  // release without its own clock.
  rsq_sync_bit u_axi_reset_release (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (axi_aresetn),
    .q     (axi_reset_released)
  );

  always_ff @(posedge axi_clk) begin
    axi_reset_applied <= !axi_rst_n;
  end

  assign joint_reset = !core_rst_n && !axi_reset_released;

  always_ff @(posedge clk) begin
    joint_reset_held <= joint_reset;
  end

  // The first cycle out of a joint reset loads a 1 rather than toggling. For a stopped divider that
  // is the same edge. We need it because a netlist starts with the divider and axi_reset_applied
  // unknown, and with no known axi_clk edge neither would ever resolve in a four-state simulation.
  // A divider that is still running and high at that point stays high for one more clk cycle, and
  // the AXI domain is still in reset then.
  always_ff @(posedge clk) begin
    if (joint_reset_held && !joint_reset) begin
      axi_clk_divided <= 1'b1;
    end else if (core_rst_n || !axi_reset_applied || axi_reset_released) begin
      axi_clk_divided <= !axi_clk_divided;
    end else begin
      axi_clk_divided <= 1'b0;
    end
  end

  rsq_clock_mux u_axi_clock_mux (
    .clk0    (axi_clk_divided),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // The segment passes from clk to axi_clk here and from axi_clk to tck below. Each crossing has
  // a lockup latch on the clock it leaves, which holds the bit until that clock falls, so the next
  // domain's later edge cannot take the new value in the same shift.
  logic core_reset_lockup;

  rsq_lockup_latch u_core_reset_lockup (
    .clk (clk),
    .d   (core_reset_scan),
    .q   (core_reset_lockup)
  );

  rsq_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_aresetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (core_reset_lockup),
    .scan_out  (axi_reset_scan),
    .rst_out_n (axi_rst_n)
  );

  logic axi_reset_lockup;

  rsq_lockup_latch u_axi_reset_lockup (
    .clk (axi_clk),
    .d   (axi_reset_scan),
    .q   (axi_reset_lockup)
  );

  // The top chains are stitched by the flow. In RTL only the reset synchronizers and the TAP
  // flops, which carry their own scan muxes, form a segment from scan_in[128].
  assign scan_out[135:128] = '0;

  // slice side
  logic [SLICES-1:0]                     slice_in_valid;
  logic [SLICES-1:0]                     slice_in_sop;
  logic [SLICES-1:0][HDR_BITS-1:0]       slice_in_hdr;
  logic [SLICES-1:0][BEAT_BITS-1:0]      slice_in_data;
  logic [SLICES-1:0]                     slice_in_credit;
  logic [SLICES-1:0]                     slice_csr_req;
  logic                                  csr_we;
  logic [CSR_ADDR_BITS-1:0]              csr_addr;
  logic [CSR_DATA_BITS-1:0]              csr_wdata;
  logic [SLICES-1:0]                     slice_csr_ack;
  logic [SLICES-1:0]                     slice_csr_err;
  logic [SLICES-1:0][CSR_DATA_BITS-1:0]  slice_csr_rdata;
  logic                                  bist_mode;
  logic                                  bist_start;
  logic [3:0]                            bist_macro;
  logic [SLICES-1:0]                     slice_bist_done;
  logic [SLICES-1:0]                     slice_bist_fail;
  logic [SLICES-1:0][7:0]                slice_bist_fail_addr;

  // distributor
  logic [PLANES-1:0][31:0] plane_errors;
  logic                    plane_errors_clear;
  logic [SLICES-1:0]       slice_initialized;

  rsq_distributor u_distributor (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pl_valid          ({pl3_valid, pl2_valid, pl1_valid, pl0_valid}),
    .pl_sop            ({pl3_sop, pl2_sop, pl1_sop, pl0_sop}),
    .pl_hdr            ({pl3_hdr, pl2_hdr, pl1_hdr, pl0_hdr}),
    .pl_data           ({pl3_data, pl2_data, pl1_data, pl0_data}),
    .pl_credit         ({pl3_credit, pl2_credit, pl1_credit, pl0_credit}),
    .in_valid          (slice_in_valid),
    .in_sop            (slice_in_sop),
    .in_hdr            (slice_in_hdr),
    .in_data           (slice_in_data),
    .in_credit         (slice_in_credit),
    .bist_mode         (bist_mode),
    .error_clear       (plane_errors_clear),
    .error_count       (plane_errors),
    .slice_initialized (slice_initialized)
  );

  // register access
  logic        core_request;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;

  rsq_axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_rst_n    (core_rst_n),
    .slice_ready   (slice_initialized & ~{SLICES{bist_mode}}),
    .bist_mode     (bist_mode),
    .core_request  (core_request),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_err      (core_err),
    .core_rdata    (core_rdata)
  );

  rsq_csr_master u_csr_master (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (core_request),
    .request_we    (core_we),
    .request_addr  (core_addr),
    .request_wdata (core_wdata),
    .ack           (core_ack),
    .err           (core_err),
    .rdata         (core_rdata),
    .csr_req       (slice_csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (slice_csr_ack),
    .csr_err       (slice_csr_err),
    .csr_rdata     (slice_csr_rdata),
    .error_count   (plane_errors),
    .error_clear   (plane_errors_clear)
  );

  // TAP and MBIST
  logic       mbist_run;
  logic       tap_reset;
  logic       select_request;
  logic [6:0] select;
  logic       status_ack;
  logic [9:0] status_hold;

  rsq_tap_controller u_tap_controller (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (axi_reset_lockup),
    .mbist_run      (mbist_run),
    .tap_reset      (tap_reset),
    .select_request (select_request),
    .select         (select),
    .status_ack     (status_ack),
    .status_hold    (status_hold)
  );

  rsq_bist_control u_bist_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tap_run         (mbist_run),
    .tap_reset       (tap_reset),
    .tap_request     (select_request),
    .tap_select      (select),
    .status_ack      (status_ack),
    .status_hold     (status_hold),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_macro      (bist_macro),
    .slice_done      (slice_bist_done),
    .slice_fail      (slice_bist_fail),
    .slice_fail_addr (slice_bist_fail_addr)
  );

  // slices
  rsq_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .in_valid       (slice_in_valid[0]),
    .in_sop         (slice_in_sop[0]),
    .in_hdr         (slice_in_hdr[0]),
    .in_data        (slice_in_data[0]),
    .in_credit      (slice_in_credit[0]),
    .eg_valid       (eg0_valid),
    .eg_ready       (eg0_ready),
    .eg_sop         (eg0_sop),
    .eg_hdr         (eg0_hdr),
    .eg_data        (eg0_data),
    .csr_req        (slice_csr_req[0]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[0]),
    .csr_err        (slice_csr_err[0]),
    .csr_rdata      (slice_csr_rdata[0]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0]),
    .bist_fail_addr (slice_bist_fail_addr[0])
  );

  rsq_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .in_valid       (slice_in_valid[1]),
    .in_sop         (slice_in_sop[1]),
    .in_hdr         (slice_in_hdr[1]),
    .in_data        (slice_in_data[1]),
    .in_credit      (slice_in_credit[1]),
    .eg_valid       (eg1_valid),
    .eg_ready       (eg1_ready),
    .eg_sop         (eg1_sop),
    .eg_hdr         (eg1_hdr),
    .eg_data        (eg1_data),
    .csr_req        (slice_csr_req[1]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[1]),
    .csr_err        (slice_csr_err[1]),
    .csr_rdata      (slice_csr_rdata[1]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1]),
    .bist_fail_addr (slice_bist_fail_addr[1])
  );

  rsq_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .in_valid       (slice_in_valid[2]),
    .in_sop         (slice_in_sop[2]),
    .in_hdr         (slice_in_hdr[2]),
    .in_data        (slice_in_data[2]),
    .in_credit      (slice_in_credit[2]),
    .eg_valid       (eg2_valid),
    .eg_ready       (eg2_ready),
    .eg_sop         (eg2_sop),
    .eg_hdr         (eg2_hdr),
    .eg_data        (eg2_data),
    .csr_req        (slice_csr_req[2]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[2]),
    .csr_err        (slice_csr_err[2]),
    .csr_rdata      (slice_csr_rdata[2]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2]),
    .bist_fail_addr (slice_bist_fail_addr[2])
  );

  rsq_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .in_valid       (slice_in_valid[3]),
    .in_sop         (slice_in_sop[3]),
    .in_hdr         (slice_in_hdr[3]),
    .in_data        (slice_in_data[3]),
    .in_credit      (slice_in_credit[3]),
    .eg_valid       (eg3_valid),
    .eg_ready       (eg3_ready),
    .eg_sop         (eg3_sop),
    .eg_hdr         (eg3_hdr),
    .eg_data        (eg3_data),
    .csr_req        (slice_csr_req[3]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[3]),
    .csr_err        (slice_csr_err[3]),
    .csr_rdata      (slice_csr_rdata[3]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3]),
    .bist_fail_addr (slice_bist_fail_addr[3])
  );

  rsq_slice u_slice4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64]),
    .in_valid       (slice_in_valid[4]),
    .in_sop         (slice_in_sop[4]),
    .in_hdr         (slice_in_hdr[4]),
    .in_data        (slice_in_data[4]),
    .in_credit      (slice_in_credit[4]),
    .eg_valid       (eg4_valid),
    .eg_ready       (eg4_ready),
    .eg_sop         (eg4_sop),
    .eg_hdr         (eg4_hdr),
    .eg_data        (eg4_data),
    .csr_req        (slice_csr_req[4]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[4]),
    .csr_err        (slice_csr_err[4]),
    .csr_rdata      (slice_csr_rdata[4]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[4]),
    .bist_fail      (slice_bist_fail[4]),
    .bist_fail_addr (slice_bist_fail_addr[4])
  );

  rsq_slice u_slice5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80]),
    .in_valid       (slice_in_valid[5]),
    .in_sop         (slice_in_sop[5]),
    .in_hdr         (slice_in_hdr[5]),
    .in_data        (slice_in_data[5]),
    .in_credit      (slice_in_credit[5]),
    .eg_valid       (eg5_valid),
    .eg_ready       (eg5_ready),
    .eg_sop         (eg5_sop),
    .eg_hdr         (eg5_hdr),
    .eg_data        (eg5_data),
    .csr_req        (slice_csr_req[5]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[5]),
    .csr_err        (slice_csr_err[5]),
    .csr_rdata      (slice_csr_rdata[5]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[5]),
    .bist_fail      (slice_bist_fail[5]),
    .bist_fail_addr (slice_bist_fail_addr[5])
  );

  rsq_slice u_slice6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[111:96]),
    .scan_out       (scan_out[111:96]),
    .in_valid       (slice_in_valid[6]),
    .in_sop         (slice_in_sop[6]),
    .in_hdr         (slice_in_hdr[6]),
    .in_data        (slice_in_data[6]),
    .in_credit      (slice_in_credit[6]),
    .eg_valid       (eg6_valid),
    .eg_ready       (eg6_ready),
    .eg_sop         (eg6_sop),
    .eg_hdr         (eg6_hdr),
    .eg_data        (eg6_data),
    .csr_req        (slice_csr_req[6]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[6]),
    .csr_err        (slice_csr_err[6]),
    .csr_rdata      (slice_csr_rdata[6]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[6]),
    .bist_fail      (slice_bist_fail[6]),
    .bist_fail_addr (slice_bist_fail_addr[6])
  );

  rsq_slice u_slice7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[127:112]),
    .scan_out       (scan_out[127:112]),
    .in_valid       (slice_in_valid[7]),
    .in_sop         (slice_in_sop[7]),
    .in_hdr         (slice_in_hdr[7]),
    .in_data        (slice_in_data[7]),
    .in_credit      (slice_in_credit[7]),
    .eg_valid       (eg7_valid),
    .eg_ready       (eg7_ready),
    .eg_sop         (eg7_sop),
    .eg_hdr         (eg7_hdr),
    .eg_data        (eg7_data),
    .csr_req        (slice_csr_req[7]),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (slice_csr_ack[7]),
    .csr_err        (slice_csr_err[7]),
    .csr_rdata      (slice_csr_rdata[7]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_macro     (bist_macro),
    .bist_done      (slice_bist_done[7]),
    .bist_fail      (slice_bist_fail[7]),
    .bist_fail_addr (slice_bist_fail_addr[7])
  );

endmodule
