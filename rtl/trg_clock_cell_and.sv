// AND cell that passes a clock while its enable is high
module trg_clock_cell_and (
  input  logic clk,
  input  logic enable,
  output logic gated_clock
);

  sg13g2_and2_2 u_cell (
    .A (clk),
    .B (enable),
    .X (gated_clock)
  );

endmodule
