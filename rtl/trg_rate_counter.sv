// Rate counters of the eight pixels of one sensor row
module trg_rate_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] hits,
  input  logic [7:0]  all_high,
  input  logic        count_enable,
  input  logic        clear,
  input  logic [2:0]  select,
  output logic [11:0] count
);

  // Servo controls, registered at the slice
  logic       counting;
  logic       clearing;
  logic [2:0] select_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      clearing <= 1'b0;
    end else begin
      counting <= count_enable;
      clearing <= clear;
    end
  end

  always_ff @(posedge clk) begin
    select_held <= select;
  end

  // Per-pixel counters
  logic [11:0] counters [8];

  for (genvar j = 0; j < 8; j++) begin : pixel
    logic [3:0]  increment;
    logic [12:0] sum;

    always_comb begin
      increment = {3'd0, all_high[j]};
      for (int k = 0; k < 8; k++) begin
        increment = increment + {3'd0, hits[8*j+k]};
      end
    end

    assign sum = {1'b0, counters[j]} + {9'd0, increment};

    always_ff @(posedge clk) begin
      if (reset || clearing) begin
        counters[j] <= '0;
      end else if (counting) begin
        counters[j] <= sum[12] ? 12'hFFF : sum[11:0];
      end
    end
  end

  // Selected count, back to the servo
  always_ff @(posedge clk) begin
    count <= counters[select_held];
  end

  clear_not_while_counting: assert property (@(posedge clk) disable iff (reset) !(clearing && counting));

endmodule
