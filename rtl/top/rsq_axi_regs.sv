// AXI4-Lite register slave in the axi_clk domain.
// It takes one transaction at a time, a write before a read that arrives in the same cycle, and
// answers ID, STATUS and every error itself. CONTROL, the plane error counters and the slice windows
// belong to the core domain and go to the CSR master over a level request and acknowledge. The
// two clocks come from one root, so the core signals are used here directly.
module rsq_axi_regs
  import rsq_pkg::*;
(
  input  logic                     axi_clk,
  input  logic                     rst_n,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [15:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [15:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  input  logic                     core_rst_n,
  input  logic [SLICES-1:0]        slice_ready,
  input  logic                     bist_mode,

  output logic                     core_request,
  output logic                     core_we,
  output logic [9:0]               core_addr,
  output logic [31:0]              core_wdata,
  input  logic                     core_ack,
  input  logic                     core_err,
  input  logic [31:0]              core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5253_5101;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_STATUS,
    TARGET_CORE
  } target_t;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  // address map
  function automatic target_t decode(logic [15:2] address);
    if (address[15:11] == 5'b00010) begin
      return TARGET_CORE;
    end
    if (address[15:5] != '0) begin
      return TARGET_NONE;
    end
    case (address[4:2])
      3'd0: return TARGET_ID;
      3'd1: return TARGET_CORE;
      3'd2: return TARGET_STATUS;
      3'd4: return TARGET_CORE;
      3'd5: return TARGET_CORE;
      3'd6: return TARGET_CORE;
      3'd7: return TARGET_CORE;
      default: return TARGET_NONE;
    endcase
  endfunction

  target_t     write_target;
  target_t     read_target;
  logic        write_strobes_full;
  logic [31:0] status_value;

  assign write_target = decode(s_axi_awaddr[15:2]);
  assign read_target = decode(s_axi_araddr[15:2]);
  assign write_strobes_full = (s_axi_wstrb == 4'hF);
  assign status_value = {22'd0, bist_mode, !core_rst_n, slice_ready};

  // transaction state
  state_t state;

  // s_axi_awready and s_axi_wready always move together. keep holds them in two flops, so that
  // each pin has a register of its own.
  (* keep *)
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      core_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_ack && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (!core_ack && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (write_target == TARGET_CORE && write_strobes_full && core_rst_n) begin
            core_request <= 1'b1;
            state <= CORE_WAIT;
          end else begin
            s_axi_bvalid <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          if (read_target == TARGET_CORE && core_rst_n) begin
            core_request <= 1'b1;
            state <= CORE_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            state <= READ_RESPONSE;
          end
        end

        CORE_WAIT: begin
          if (!core_rst_n || core_ack) begin
            core_request <= 1'b0;
            if (core_we) begin
              s_axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request and response data
  always_ff @(posedge axi_clk) begin
    case (state)
      WRITE_ACCEPT: begin
        core_we <= 1'b1;
        core_addr <= {s_axi_awaddr[12], s_axi_awaddr[10:2]};
        core_wdata <= s_axi_wdata;
        if (write_strobes_full && (write_target == TARGET_ID || write_target == TARGET_STATUS)) begin
          s_axi_bresp <= OKAY;
        end else begin
          s_axi_bresp <= SLVERR;
        end
      end

      READ_ACCEPT: begin
        core_we <= 1'b0;
        core_addr <= {s_axi_araddr[12], s_axi_araddr[10:2]};
        case (read_target)
          TARGET_ID: begin
            s_axi_rdata <= ID_VALUE;
            s_axi_rresp <= OKAY;
          end
          TARGET_STATUS: begin
            s_axi_rdata <= status_value;
            s_axi_rresp <= OKAY;
          end
          default: begin
            s_axi_rdata <= '0;
            s_axi_rresp <= SLVERR;
          end
        endcase
      end

      CORE_WAIT: begin
        if (!core_rst_n) begin
          s_axi_bresp <= SLVERR;
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= '0;
        end else if (core_ack) begin
          s_axi_bresp <= core_err ? SLVERR : OKAY;
          s_axi_rresp <= core_err ? SLVERR : OKAY;
          s_axi_rdata <= core_err ? '0 : core_rdata;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
