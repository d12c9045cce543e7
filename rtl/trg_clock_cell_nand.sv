// Clock gate of one multiplexer source, inverted
module trg_clock_cell_nand (
  input  logic clk,
  input  logic enable,
  output logic gated_clock_n
);

  sg13g2_nand2_2 u_cell (
    .A (clk),
    .B (enable),
    .Y (gated_clock_n)
  );

endmodule
