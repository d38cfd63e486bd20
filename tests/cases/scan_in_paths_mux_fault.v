// Top whose reset synchronizer scan mux selects on test_mode
module rsq_top (clk,
    d,
    q,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire se;
 wire se_slice;
 wire slice_q;
 wire top_qn;
 wire scan_in_n;
 wire first_d;
 wire first_qn;
 wire tie;

 BUFx4_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_L se_slice_buffer (.A(se),
    .Y(se_slice));
 rsq_slice u_slice0 (.clk(clk),
    .d(d),
    .q(slice_q),
    .scan_en(se_slice),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 SDFHx1_ASAP7_75t_L u_top (.CLK(clk),
    .D(slice_q),
    .QN(top_qn),
    .SE(se),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_L u_top_out (.A(top_qn),
    .Y(scan_out[2]));
 INVx1_ASAP7_75t_L u_mux_invert (.A(scan_in[3]),
    .Y(scan_in_n));
 NAND2xp5_ASAP7_75t_L u_mux (.A(scan_in_n),
    .B(test_mode),
    .Y(first_d));
 TIEHIx1_ASAP7_75t_L u_tie (.H(tie));
 DFFASRHQNx1_ASAP7_75t_L u_first (.CLK(clk),
    .D(first_d),
    .QN(first_qn),
    .RESETN(tie),
    .SETN(tie));
 INVx1_ASAP7_75t_L u_first_out (.A(first_qn),
    .Y(scan_out[3]));
 INVx1_ASAP7_75t_L u_q (.A(top_qn),
    .Y(q));
endmodule
