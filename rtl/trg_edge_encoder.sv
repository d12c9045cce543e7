// One pixel of the north band. The input register takes the thermometer word
// straight from the pins, and the encoder turns it into rising-edge hit flags,
// using bit 7 of the previous word as the bin before bin 0. The flags of the
// last 23 bins are kept so that the aligned flags can be picked out for any
// delay from 0 to 15 bins, and the pulse that is still high at the end of a
// word carries its ToT count into the next one.
module trg_edge_encoder (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] thermo,
  input  logic [3:0] delay,
  output logic [7:0] hits,
  output logic       all_high,
  output logic       tot_valid,
  output logic [5:0] tot_value
);

  // Input register (E1)
  logic [7:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
    end else begin
      word <= thermo;
    end
  end

  // Raw hit flags
  // The carry needs no reset of its own: the input register holds zero
  // through reset, so the first word after it sees a low bin before bin 0.
  logic       carry;
  logic [7:0] bin_before;
  logic [7:0] raw_hits;

  always_ff @(posedge clk) begin
    carry <= word[7];
  end

  assign bin_before = {word[6:0], carry};
  assign raw_hits = word & ~bin_before;

  // Hit history, 23 bins
  logic [7:0]  history_previous;
  logic [7:1]  history_older;
  logic [22:0] raw_span;
  logic [4:0]  span_start;
  logic [7:0]  aligned_hits;

  always_ff @(posedge clk) begin
    history_previous <= raw_hits;
    history_older <= history_previous[7:1];
  end

  // Delay select
  assign raw_span = {raw_hits, history_previous, history_older};
  assign span_start = 5'd15 - {1'b0, delay};
  assign aligned_hits = raw_span[span_start +: 8];

  // First pulse that ends in the word
  logic [7:0] falling;
  logic [7:0] fallen;
  logic [7:0] first_run;

  assign falling = ~word & bin_before;

  for (genvar bin = 0; bin < 8; bin++) begin : fallen_by
    assign fallen[bin] = |falling[bin:0];
  end

  assign first_run = word & ~fallen;

  // Pulse still high at bin 7
  logic [7:0] high_to_end;

  for (genvar bin = 0; bin < 8; bin++) begin : high_from
    assign high_to_end[bin] = &word[7:bin];
  end

  // ToT sums
  // The running count is zero whenever the carry is low, so one saturating
  // add serves both a pulse carried in from earlier words and one that starts
  // in this word. For an all-high word the first run is all eight bins.
  logic [5:0] running;
  logic [3:0] first_run_bins;
  logic [3:0] end_run_bins;
  logic [6:0] pulse_sum;
  logic [5:0] pulse_total;
  logic [5:0] running_next;

  assign first_run_bins = count_bins(first_run);
  assign end_run_bins = count_bins(high_to_end);
  assign pulse_sum = {1'b0, running} + {3'b000, first_run_bins};
  assign pulse_total = pulse_sum[6] ? 6'd63 : pulse_sum[5:0];
  assign running_next = (&word) ? pulse_total : {2'b00, end_run_bins};

  // Encoder outputs (E2)
  always_ff @(posedge clk) begin
    hits <= aligned_hits;
    all_high <= &word;
    tot_value <= pulse_total;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tot_valid <= 1'b0;
      running <= '0;
    end else begin
      tot_valid <= fallen[7];
      running <= running_next;
    end
  end

  function automatic logic [3:0] count_bins(input logic [7:0] flags);
    logic [1:0] pair_0;
    logic [1:0] pair_1;
    logic [1:0] pair_2;
    logic [1:0] pair_3;
    logic [2:0] half_0;
    logic [2:0] half_1;
    pair_0 = {1'b0, flags[0]} + {1'b0, flags[1]};
    pair_1 = {1'b0, flags[2]} + {1'b0, flags[3]};
    pair_2 = {1'b0, flags[4]} + {1'b0, flags[5]};
    pair_3 = {1'b0, flags[6]} + {1'b0, flags[7]};
    half_0 = {1'b0, pair_0} + {1'b0, pair_1};
    half_1 = {1'b0, pair_2} + {1'b0, pair_3};
    return {1'b0, half_0} + {1'b0, half_1};
  endfunction

endmodule
