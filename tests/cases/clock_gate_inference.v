// Enable register into the gate of each candidate, each gated clock on a flip-flop
module clock_gate_inference (
  input        c,
  input        d,
  input        l,
  input        h,
  output [3:0] q
);

  wire enable, aoi_0, aoi_1, gated_and, gated_nand, gated_aoi22, gated_aoi221;

  sg13g2_dfrbpq_1 u_enable (.CLK(c), .D(d), .RESET_B(h), .Q(enable));
  sg13g2_and2_2 u_and (.A(c), .B(enable), .X(gated_and));
  sg13g2_nand2_2 u_nand (.A(c), .B(enable), .Y(gated_nand));
  sg13g2_a22oi_1 u_aoi22 (.A1(c), .A2(enable), .B1(l), .B2(l), .Y(aoi_0));
  sg13g2_inv_4 u_inv_0 (.A(aoi_0), .Y(gated_aoi22));
  sg13g2_a221oi_1 u_aoi221 (.A1(c), .A2(enable), .B1(l), .B2(l), .C1(l), .Y(aoi_1));
  sg13g2_inv_4 u_inv_1 (.A(aoi_1), .Y(gated_aoi221));

  sg13g2_dfrbpq_1 u_flop_0 (.CLK(gated_and), .D(d), .RESET_B(h), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(gated_nand), .D(d), .RESET_B(h), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(gated_aoi22), .D(d), .RESET_B(h), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(gated_aoi221), .D(d), .RESET_B(h), .Q(q[3]));

endmodule
