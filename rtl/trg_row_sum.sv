// Window counts of one sensor row (E3). Every pixel's aligned hit flags are
// counted in the window of each position, which can reach back into the
// previous cycle, and the counts of three neighbouring pixels are added for
// each of the six column triples.
module trg_row_sum #(
  parameter int POSITIONS = 8
) (
  input  logic                         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         reset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]                  hits,
  input  logic [3:0]                   window_length,
  output logic [6*POSITIONS*4-1:0]     sums
);

  // Previous cycle, bins 1 to 7
  logic [55:0] previous;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : keep_previous
    always_ff @(posedge clk) begin
      previous[7*pixel +: 7] <= hits[8*pixel+1 +: 7];
    end
  end

  // Window slots by length
  logic [7:2] longer_than;

  for (genvar slot = 2; slot < 8; slot++) begin : length_decode
    assign longer_than[slot] = window_length > 4'(slot);
  end

  // Window masks
  // Bins are numbered 0 to 15 over the previous and the current cycle, and
  // slot 0 of a window is its end bin, which is always counted with slot 1.
  logic [15:0] window_mask [POSITIONS];

  for (genvar position = 0; position < POSITIONS; position++) begin : mask_position
    localparam int END_BIN = 8 * (position + 1) / POSITIONS + 7;
    for (genvar bin = 0; bin < 16; bin++) begin : mask_bin
      localparam int SLOT = END_BIN - bin;
      if (SLOT < 0 || SLOT > 7) begin : outside
        assign window_mask[position][bin] = 1'b0;
      end else if (SLOT < 2) begin : always_counted
        assign window_mask[position][bin] = 1'b1;
      end else begin : by_length
        assign window_mask[position][bin] = longer_than[SLOT];
      end
    end
  end

  // Pixel window counts
  // The two bins of an even-aligned pair lie in one cycle, where hit flags are
  // never adjacent, so each pair is reduced with an OR before counting. A
  // window touches at most five pairs, which keeps every count within 3 bits.
  logic [2:0] pixel_count [8][POSITIONS];

  for (genvar pixel = 0; pixel < 8; pixel++) begin : count_pixel
    logic [15:0] span;

    assign span = {hits[8*pixel +: 8], previous[7*pixel +: 7], 1'b0};

    for (genvar position = 0; position < POSITIONS; position++) begin : count_position
      logic [15:0] windowed;
      logic [7:0]  pair_hit;
      logic [1:0]  quarter [4];
      logic [2:0]  half [2];

      assign windowed = span & window_mask[position];

      for (genvar pair = 0; pair < 8; pair++) begin : pair_reduce
        assign pair_hit[pair] = windowed[2*pair] | windowed[2*pair+1];
      end

      for (genvar quad = 0; quad < 4; quad++) begin : add_quarter
        assign quarter[quad] = {1'b0, pair_hit[2*quad]} + {1'b0, pair_hit[2*quad+1]};
      end

      for (genvar side = 0; side < 2; side++) begin : add_half
        assign half[side] = {1'b0, quarter[2*side]} + {1'b0, quarter[2*side+1]};
      end

      assign pixel_count[pixel][position] = half[0] + half[1];
    end
  end

  // Column triple sums
  logic [6*POSITIONS*4-1:0] sums_next;

  for (genvar column = 0; column < 6; column++) begin : add_triple
    for (genvar position = 0; position < POSITIONS; position++) begin : add_position
      logic [3:0] outer_pair;

      assign outer_pair = {1'b0, pixel_count[column][position]} + {1'b0, pixel_count[column+2][position]};
      assign sums_next[(column*POSITIONS + position)*4 +: 4] = outer_pair + {1'b0, pixel_count[column+1][position]};
    end
  end

  // Row sums (E3)
  always_ff @(posedge clk) begin
    sums <= sums_next;
  end

endmodule
