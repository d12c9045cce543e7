// Merge of the inverted multiplexer gates into clk_core
module trg_clock_cell_merge (
  input  logic clock_0_n,
  input  logic clock_1_n,
  input  logic clock_2_n,
  output logic clock_out
);

  sg13g2_nand3_1 u_cell (
    .A (clock_0_n),
    .B (clock_1_n),
    .C (clock_2_n),
    .Y (clock_out)
  );

endmodule
