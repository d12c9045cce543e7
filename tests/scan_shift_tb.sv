// Scan shift through the stitched netlist of trg, for Verilator
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 40.0;

  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] applied;
  int         cycles;

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // Resets released and functional clocks still, so only scan_clk moves
  trg dut (
    .fe_thermo   ('0),
    .ser_ready   (1'b0),
    .clk_bp      (1'b0),
    .clk_loc     (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift
  //
  // A bit applied in the low phase before edge n is in the first flop after edge n, so a chain of
  // L flops shows it on scan_out from edge n + L - 1 on. Both are printed for the script to compare.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1600;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      applied = 8'($urandom);
      scan_in = applied;
      @(negedge scan_clk);
      $display("shift %0d %02h %02h", cycle, applied, scan_out);
    end

    // scan_out must fall with scan_en
    scan_en = 1'b0;
    @(negedge scan_clk);
    $display("held %02h", scan_out);
    $finish;
  end

endmodule
