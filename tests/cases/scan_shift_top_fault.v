// Fault case for scripts/sim_scan_shift with --block-report: the top wires the two chains of u_block1 crosswise,
// so top chain 2 runs through block chain 1 and top chain 3 through block chain 0. The top's own chain enters the
// branch of u_gate with no lockup latch and leaves it through a latch that is transparent high.
module scan_shift_top_fault (clk, test_mode, scan_en, d, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input d;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire own_a;
  wire own_b;
  wire own_c;
  wire own_d;
  wire own_e;
  wire gated_clk;

  scan_shift_block u_block0 (.clk(clk), .test_mode(test_mode), .scan_en(scan_en), .d(d),
                             .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]));
  scan_shift_block u_block1 (.clk(clk), .test_mode(test_mode), .scan_en(scan_en), .d(d),
                             .scan_in({scan_in[2], scan_in[3]}), .scan_out({scan_out[2], scan_out[3]}));

  // the top's own chain
  SDFHx1_ASAP7_75t_L own_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(own_a));
  SDFHx1_ASAP7_75t_L own_second (.CLK(clk), .D(d), .SE(scan_en), .SI(own_a), .QN(own_b));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(d), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L own_third (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(own_b), .QN(own_c));
  DHLx1_ASAP7_75t_L own_lockup (.CLK(gated_clk), .D(own_c), .Q(own_d));
  SDFHx1_ASAP7_75t_L own_fourth (.CLK(clk), .D(d), .SE(scan_en), .SI(own_d), .QN(own_e));
  BUFx2_ASAP7_75t_L own_out (.A(own_e), .Y(scan_out[4]));

endmodule

module scan_shift_block (clk, test_mode, scan_en, d, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire chain0_a;
  wire chain1_a;
  wire chain1_b;

  SDFHx1_ASAP7_75t_L chain0_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
  SDFHx1_ASAP7_75t_L chain0_second (.CLK(clk), .D(d), .SE(scan_en), .SI(chain0_a), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_first (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
  SDFHx1_ASAP7_75t_L chain1_second (.CLK(clk), .D(d), .SE(scan_en), .SI(chain1_a), .QN(chain1_b));
  SDFHx1_ASAP7_75t_L chain1_third (.CLK(clk), .D(d), .SE(scan_en), .SI(chain1_b), .QN(scan_out[1]));

endmodule
