// Chains that pass a falling-edge cell between rising-edge cells, for scripts/write_stil and scripts/sim_stil_shift
module stil_edges (clk,
    scan_en,
    tck,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input tck;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_inverted;
 wire tck_inverted;
 wire c0_a;
 wire c0_fall;
 wire c0_b;
 wire c1_a;
 wire c1_lockup;
 wire c1_b;
 wire c2_fall;
 wire c2_a;
 wire c2_fall_a;

 INVx1_ASAP7_75t_L clk_inverter (.A(clk), .Y(clk_inverted));
 INVx1_ASAP7_75t_L tck_inverter (.A(tck), .Y(tck_inverted));

 // chain 0: clk rise, tck fall, clk rise, clk rise (4 cells, 3 shift cycles)
 SDFHx1_ASAP7_75t_L c0_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(c0_a));
 SDFHx1_ASAP7_75t_L c0_tdo (.CLK(tck_inverted), .D(1'b0), .SE(scan_en), .SI(c0_a), .QN(c0_fall));
 SDFHx1_ASAP7_75t_L c0_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_fall), .QN(c0_b));
 SDFHx1_ASAP7_75t_L c0_third (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c0_b), .QN(scan_out[0]));

 // chain 1: clk rise, lockup latch, tck rise, clk fall at the end (3 cells, 2 shift cycles)
 SDFHx1_ASAP7_75t_L c1_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(c1_a));
 DLLx1_ASAP7_75t_L c1_latch (.CLK(clk), .D(c1_a), .Q(c1_lockup));
 SDFHx1_ASAP7_75t_L c1_second (.CLK(tck), .D(1'b0), .SE(scan_en), .SI(c1_lockup), .QN(c1_b));
 SDFLx1_ASAP7_75t_L c1_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c1_b), .QN(scan_out[1]));

 // chain 2: tck fall first, clk rise, clk fall, clk fall (4 cells, 3 shift cycles)
 SDFLx1_ASAP7_75t_L c2_first (.CLK(tck), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c2_fall));
 SDFHx1_ASAP7_75t_L c2_second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c2_fall), .QN(c2_a));
 SDFHx1_ASAP7_75t_L c2_third (.CLK(clk_inverted), .D(1'b0), .SE(scan_en), .SI(c2_a), .QN(c2_fall_a));
 SDFLx1_ASAP7_75t_L c2_last (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(c2_fall_a), .QN(scan_out[2]));
endmodule
