// Glitch-free multiplexer of clk_bp and clk_loc with the test bypass of clk_core, and the APB clock's bypass.
// Each enable changes on its source's falling edge and rises only once the other enable is seen low
// through a synchronizer on this source, so clk_core carries whole phases of one source.
// A stopped source cannot lower its own enable, and its clear from the clock control then resets the
// enable and the select synchronizer at once and holds them until the source is selected again.
module trg_clock_mux (
  input  logic clk_bp,
  input  logic clk_loc,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic presetn,
  input  logic select_bp,
  input  logic select_loc,
  input  logic clear_bp,
  input  logic clear_loc,
  output logic enable_bp,
  output logic enable_loc,
  output logic divider_bp,
  output logic divider_loc,
  output logic clk_core,
  output logic apb_clock
);

  // clk_bp side
  logic       reset_bp;
  logic       hold_bp;
  logic       selected_bp;
  logic       loc_seen_bp;
  logic [4:0] count_bp;

  trg_reset_sync u_reset_bp (
    .clk     (clk_bp),
    .reset_n (presetn),
    .reset   (reset_bp)
  );

  trg_sync u_hold_bp (
    .clk      (clk_bp),
    .clear    (1'b0),
    .data_in  (clear_bp),
    .data_out (hold_bp)
  );

  trg_sync u_select_bp (
    .clk      (clk_bp),
    .clear    (clear_bp),
    .data_in  (select_bp),
    .data_out (selected_bp)
  );

  trg_sync u_other_bp (
    .clk      (clk_bp),
    .clear    (1'b0),
    .data_in  (enable_loc),
    .data_out (loc_seen_bp)
  );

  // The clear drives the asynchronous pins directly, because a simulation from a random start
  // gives a clear taken from a flop on a source that never ran no edge. Its release meets flops
  // whose inputs are low, and the enable also waits for the synchronized release (hold_bp).
  always_ff @(negedge clk_bp or posedge clear_bp) begin
    if (clear_bp) begin
      enable_bp <= 1'b0;
    end else if (reset_bp) begin
      enable_bp <= 1'b0;
    end else begin
      enable_bp <= selected_bp && !loc_seen_bp && !hold_bp;
    end
  end

  always_ff @(posedge clk_bp) begin
    if (reset_bp) begin
      count_bp <= '0;
    end else begin
      count_bp <= count_bp + 1'b1;
    end
  end

  assign divider_bp = count_bp[4];

  // clk_loc side
  logic       reset_loc;
  logic       hold_loc;
  logic       selected_loc;
  logic       bp_seen_loc;
  logic [4:0] count_loc;

  trg_reset_sync u_reset_loc (
    .clk     (clk_loc),
    .reset_n (presetn),
    .reset   (reset_loc)
  );

  trg_sync u_hold_loc (
    .clk      (clk_loc),
    .clear    (1'b0),
    .data_in  (clear_loc),
    .data_out (hold_loc)
  );

  trg_sync u_select_loc (
    .clk      (clk_loc),
    .clear    (clear_loc),
    .data_in  (select_loc),
    .data_out (selected_loc)
  );

  trg_sync u_other_loc (
    .clk      (clk_loc),
    .clear    (1'b0),
    .data_in  (enable_bp),
    .data_out (bp_seen_loc)
  );

  always_ff @(negedge clk_loc or posedge clear_loc) begin
    if (clear_loc) begin
      enable_loc <= 1'b0;
    end else if (reset_loc) begin
      enable_loc <= 1'b0;
    end else begin
      enable_loc <= selected_loc && !bp_seen_loc && !hold_loc;
    end
  end

  always_ff @(posedge clk_loc) begin
    if (reset_loc) begin
      count_loc <= '0;
    end else begin
      count_loc <= count_loc + 1'b1;
    end
  end

  assign divider_loc = count_loc[4];

  // Hand-over invariant, from the first reset on
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(negedge clk_bp) disable iff (!presetn || reset_bp) !(enable_bp && enable_loc));
  assert property (@(negedge clk_loc) disable iff (!presetn || reset_loc) !(enable_bp && enable_loc));
  /* verilator lint_on SYNCASYNCNET */

  // Gates and merge
  //
  // Each source's NAND gate and one NAND3 of the gates give clk_core in two inverting stages. The
  // test bypass is the third input, and test_mode holds both enables low on their data side so
  // that no bypass cell sits on the functional clock path (0.61 ns for an AND, OR and MUX2 chain
  // at the slow corner against about 0.3 ns for the two NAND stages).
  logic gate_enable_bp;
  logic gate_enable_loc;
  logic gated_bp_n;
  logic gated_loc_n;
  logic gated_scan_n;

  assign gate_enable_bp  = enable_bp && !test_mode;
  assign gate_enable_loc = enable_loc && !test_mode;

  trg_clock_cell_nand u_gate_bp (
    .clk           (clk_bp),
    .enable        (gate_enable_bp),
    .gated_clock_n (gated_bp_n)
  );

  trg_clock_cell_nand u_gate_loc (
    .clk           (clk_loc),
    .enable        (gate_enable_loc),
    .gated_clock_n (gated_loc_n)
  );

  trg_clock_cell_nand u_gate_scan (
    .clk           (scan_clk),
    .enable        (test_mode),
    .gated_clock_n (gated_scan_n)
  );

  trg_clock_cell_merge u_core_bypass (
    .clock_0_n (gated_bp_n),
    .clock_1_n (gated_loc_n),
    .clock_2_n (gated_scan_n),
    .clock_out (clk_core)
  );

  // APB bypass
  trg_clock_cell_mux u_apb_bypass (
    .clock_0   (pclk),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (apb_clock)
  );

endmodule
