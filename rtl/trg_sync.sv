// Two-flop synchronizer
module trg_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_VALUE = '0
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // The clear is asynchronous. Only the clock multiplexer drives it, every other user ties it low.
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      first_stage <= CLEAR_VALUE;
      second_stage <= CLEAR_VALUE;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
