// Clock buffer that drives a forwarded clock to an output pin
module trg_clock_buffer (
  input  logic clk,
  output logic clock_out
);

  sg13g2_buf_8 u_cell (
    .A (clk),
    .X (clock_out)
  );

endmodule
