// Trigger former (E5 and E6). The candidate register keeps the patch map at the
// first position where any patch fires, with that position's end bin as the
// fine time. At E6 the hold-off decides whether the candidate forms a trigger,
// which then loads the output register or, while the serializer holds an
// earlier word, the single skid entry. A skid entry that still cannot move on
// the next edge is dropped, so no trigger reaches the output register late.
module trg_former #(
  parameter int POSITIONS = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [36*POSITIONS-1:0]     fire,
  input  logic                        enable,
  input  logic [7:0]                  holdoff,
  input  logic                        ser_ready,
  output logic                        ser_valid,
  output logic [55:0]                 ser_data,
  output logic                        word_taken,
  output logic                        trigger_dropped
);

  // Per-position OR
  logic [POSITIONS-1:0] position_fires;

  for (genvar position = 0; position < POSITIONS; position++) begin : position_or
    logic [35:0] patches;

    for (genvar patch = 0; patch < 36; patch++) begin : gather
      assign patches[patch] = fire[patch*POSITIONS + position];
    end

    assign position_fires[position] = |patches;
  end

  // First firing position
  logic [POSITIONS-1:0] first_position;

  assign first_position = position_fires & (~position_fires + 1'b1);

  // Patch map and fine time
  logic [35:0] patch_map;
  logic [2:0]  fine_time;

  for (genvar patch = 0; patch < 36; patch++) begin : select_map
    assign patch_map[patch] = |(fire[patch*POSITIONS +: POSITIONS] & first_position);
  end

  always_comb begin
    fine_time = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (first_position[position]) begin
        fine_time = 3'(8 * (position + 1) / POSITIONS - 1);
      end
    end
  end

  // Candidate register (E5)
  logic        candidate_valid;
  logic [35:0] candidate_map;
  logic [2:0]  candidate_fine;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= enable & (|position_fires);
    end
  end

  always_ff @(posedge clk) begin
    candidate_map <= patch_map;
    candidate_fine <= fine_time;
  end

  // Coarse time
  // The counter starts at -5 because it is read when the candidate of cycle n
  // is at E6, five edges after the input register took that cycle's word.
  logic [16:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= 17'h1FFFB;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  // Hold-off
  logic [7:0] holdoff_left;
  logic       formed;

  assign formed = candidate_valid & (holdoff_left == 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff_left <= '0;
    end else if (formed) begin
      holdoff_left <= holdoff;
    end else if (holdoff_left != 8'd0) begin
      holdoff_left <= holdoff_left - 1'b1;
    end
  end

  // Output register and skid entry
  logic [55:0] candidate_word;
  logic        skid_valid;
  logic [55:0] skid_word;
  logic        output_free;
  logic        output_load;
  logic [55:0] output_word;

  assign candidate_word = {candidate_map, cycle_count, candidate_fine};
  assign output_free = ~ser_valid | ser_ready;
  assign output_load = output_free & (skid_valid | formed);
  assign output_word = skid_valid ? skid_word : candidate_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      ser_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ser_valid <= ~output_free | skid_valid | formed;
      skid_valid <= formed & (skid_valid | ~output_free);
    end
  end

  // The skid word is loaded on every edge. It is read only after an edge on
  // which a trigger was formed, and then it holds that trigger.
  always_ff @(posedge clk) begin
    skid_word <= candidate_word;
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      ser_data <= output_word;
    end
  end

  // Counter strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      word_taken <= 1'b0;
      trigger_dropped <= 1'b0;
    end else begin
      word_taken <= ser_valid & ser_ready;
      trigger_dropped <= skid_valid & ~output_free;
    end
  end

  // Handshake checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!skid_valid || ser_valid)
        else $error("skid entry full behind an empty output register");
      assert (output_free || !output_load)
        else $error("output register changed while the serializer holds it");
    end
  end

endmodule
