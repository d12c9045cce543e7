// Patch counts of one patch row against the threshold (E4)
module trg_patch_sum #(
  parameter int POSITIONS = 8
) (
  input  logic                         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         reset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [6*POSITIONS*4-1:0]     sums_above,
  input  logic [6*POSITIONS*4-1:0]     sums_middle,
  input  logic [6*POSITIONS*4-1:0]     sums_below,
  input  logic [5:0]                   threshold,
  output logic [6*POSITIONS-1:0]       fire
);

  logic [6*POSITIONS-1:0] fire_next;

  for (genvar patch = 0; patch < 6 * POSITIONS; patch++) begin : compare_patch
    logic [4:0] outer_rows;
    logic [5:0] count;

    assign outer_rows = {1'b0, sums_above[4*patch +: 4]} + {1'b0, sums_below[4*patch +: 4]};
    assign count = {1'b0, outer_rows} + {2'b00, sums_middle[4*patch +: 4]};
    assign fire_next[patch] = count >= threshold;
  end

  always_ff @(posedge clk) begin
    fire <= fire_next;
  end

endmodule
