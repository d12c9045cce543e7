// Candidate clock multiplexer structures, one chain each from port c
module clock_mux_chains (
  input  c,
  input  h,
  input  l,
  output and_or_mux,
  output nand_nand3,
  output nand_nand2,
  output aoi22_inv,
  output aoi221_inv
);

  wire and_out, or_out, nand_0, nand_1, aoi_0, aoi_1;

  sg13g2_and2_2 u_and (.A(c), .B(h), .X(and_out));
  sg13g2_or2_2 u_or (.A(and_out), .B(l), .X(or_out));
  sg13g2_mux2_2 u_mux (.A0(or_out), .A1(l), .S(l), .X(and_or_mux));

  sg13g2_nand2_2 u_nand_0 (.A(c), .B(h), .Y(nand_0));
  sg13g2_nand3_1 u_nand3 (.A(nand_0), .B(h), .C(h), .Y(nand_nand3));

  sg13g2_nand2_2 u_nand_1 (.A(c), .B(h), .Y(nand_1));
  sg13g2_nand2_2 u_nand2 (.A(nand_1), .B(h), .Y(nand_nand2));

  sg13g2_a22oi_1 u_aoi22 (.A1(c), .A2(h), .B1(l), .B2(l), .Y(aoi_0));
  sg13g2_inv_4 u_inv_0 (.A(aoi_0), .Y(aoi22_inv));

  sg13g2_a221oi_1 u_aoi221 (.A1(c), .A2(h), .B1(l), .B2(l), .C1(l), .Y(aoi_1));
  sg13g2_inv_4 u_inv_1 (.A(aoi_1), .Y(aoi221_inv));

endmodule
