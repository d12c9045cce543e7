// OR cell that merges two gated clocks
module trg_clock_cell_or (
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  sg13g2_or2_2 u_cell (
    .A (clock_0),
    .B (clock_1),
    .X (clock_out)
  );

endmodule
