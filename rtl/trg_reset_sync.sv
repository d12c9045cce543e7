// Reset pin into one clock domain, with an optional hold after release
module trg_reset_sync #(
  parameter int HOLD_CYCLES = 0
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic captured;
  logic first_stage;
  logic second_stage;

  // The capture stage keeps a pulse that arrives while the clock is stopped.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= 1'b0;
    end else begin
      captured <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= captured;
    second_stage <= first_stage;
  end

  generate
    if (HOLD_CYCLES == 0) begin : g_direct
      assign reset = !second_stage;
    end else begin : g_hold
      // Hold counter, up to 63 cycles
      logic [5:0] count;

      always_ff @(posedge clk) begin
        if (!second_stage) begin
          count <= '0;
        end else if (count != 6'(HOLD_CYCLES)) begin
          count <= count + 1'b1;
        end
      end

      // Kept combinational so that the reset reaches the logic on the same edge as a
      // synchronized request that was waiting while the clock was stopped.
      assign reset = !second_stage || count != 6'(HOLD_CYCLES);
    end
  endgenerate

endmodule
