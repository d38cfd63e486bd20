// Scan lockup latch, transparent while clk is low
module rsq_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_L u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
