// Slice with a regular-threshold scan flop, which no Liberty file read has
module rsq_slice (clk,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire chain0;
 wire chain1;
 wire lockup_q;
 wire first_qn;
 wire second_qn;

 BUFx2_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se));
 BUFx2_ASAP7_75t_L hold0 (.A(scan_in[0]),
    .Y(chain0));
 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(d),
    .QN(first_qn),
    .SE(se),
    .SI(chain0));
 INVx1_ASAP7_75t_L out0 (.A(first_qn),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_L in1 (.A(scan_in[1]),
    .Y(chain1));
 DLLx1_ASAP7_75t_L lockup (.CLK(clk),
    .D(chain1),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .D(first_qn),
    .QN(second_qn),
    .SE(se),
    .SI(lockup_q));
 INVx1_ASAP7_75t_L out (.A(second_qn),
    .Y(q));
 assign scan_out[1] = second_qn;
endmodule
