// Trigger configuration, trigger counters and pixel delays (0x0100 to 0x01FF)
module trg_core_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         bus_request,
  input  logic         bus_write,
  // Byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  bus_wdata,
  output logic         response_valid,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  input  logic         word_taken,
  input  logic         trigger_dropped,
  output logic         trig_enable,
  output logic [3:0]   window_length,
  output logic [5:0]   threshold,
  output logic [7:0]   holdoff,
  output logic [255:0] delays
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_WINDOW = 6'h01;
  localparam logic [5:0] WORD_THRESHOLD = 6'h02;
  localparam logic [5:0] WORD_HOLDOFF = 6'h03;
  localparam logic [5:0] WORD_COUNT = 6'h04;
  localparam logic [5:0] WORD_DROPPED = 6'h05;

  logic [31:0] trigger_count;
  logic [31:0] dropped_count;

  // Address decode
  logic       selected;
  logic [5:0] word;
  logic       is_ctrl;
  logic       is_window;
  logic       is_threshold;
  logic       is_holdoff;
  logic       is_count;
  logic       is_dropped;
  logic       is_delay;
  logic [2:0] delay_index;

  assign selected = bus_request && bus_address[13:8] == 6'h01;
  assign word = bus_address[7:2];
  assign is_ctrl = word == WORD_CTRL;
  assign is_window = word == WORD_WINDOW;
  assign is_threshold = word == WORD_THRESHOLD;
  assign is_holdoff = word == WORD_HOLDOFF;
  assign is_count = word == WORD_COUNT;
  assign is_dropped = word == WORD_DROPPED;
  assign is_delay = word[5:3] == 3'b010;
  assign delay_index = word[2:0];

  // Errors and accepted writes
  logic mapped;
  logic window_in_range;
  logic threshold_in_range;
  logic bad_value;
  logic error;
  logic write_accepted;

  assign mapped = is_ctrl || is_window || is_threshold || is_holdoff || is_count || is_dropped || is_delay;
  assign window_in_range = bus_wdata[3:0] >= 4'd2 && bus_wdata[3:0] <= 4'd8;
  assign threshold_in_range = bus_wdata[5:0] >= 6'd1 && bus_wdata[5:0] <= 6'd36;
  assign bad_value = (is_window && !window_in_range) || (is_threshold && !threshold_in_range);
  assign error = !mapped || (bus_write && bad_value);
  assign write_accepted = selected && bus_write && !error;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = trig_enable;
    end
    if (is_window) begin
      read_data[3:0] = window_length;
    end
    if (is_threshold) begin
      read_data[5:0] = threshold;
    end
    if (is_holdoff) begin
      read_data[7:0] = holdoff;
    end
    if (is_count) begin
      read_data = trigger_count;
    end
    if (is_dropped) begin
      read_data = dropped_count;
    end
    if (is_delay) begin
      read_data = delays[32*delay_index +: 32];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= selected;
      response_error <= selected && error;
      response_rdata <= (selected && !bus_write && !error) ? read_data : '0;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      trig_enable <= 1'b0;
      window_length <= 4'd4;
      threshold <= 6'd8;
      holdoff <= 8'd0;
      delays <= '0;
    end else if (write_accepted) begin
      if (is_ctrl) begin
        trig_enable <= bus_wdata[0];
      end
      if (is_window) begin
        window_length <= bus_wdata[3:0];
      end
      if (is_threshold) begin
        threshold <= bus_wdata[5:0];
      end
      if (is_holdoff) begin
        holdoff <= bus_wdata[7:0];
      end
      // Each DELAY word is written under its own compare. Yosys lowers a
      // write through a variable part-select to a shift by a negative offset,
      // and the simulator reads that netlist as a shift by zero.
      for (int k = 0; k < 8; k++) begin
        if (is_delay && delay_index == 3'(k)) begin
          delays[32*k +: 32] <= bus_wdata;
        end
      end
    end
  end

  // Trigger counters
  // A clearing write and an event in the same cycle leave the counter at 1,
  // so no event is lost to the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      trigger_count <= '0;
    end else if (write_accepted && is_count) begin
      trigger_count <= {31'd0, word_taken};
    end else if (word_taken) begin
      trigger_count <= trigger_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (write_accepted && is_dropped) begin
      dropped_count <= {31'd0, trigger_dropped};
    end else if (trigger_dropped && dropped_count != '1) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  response_error_has_valid: assert property (@(posedge clk) disable iff (reset) !response_error || response_valid);
  request_single_cycle: assert property (@(posedge clk) disable iff (reset) !(bus_request && $past(bus_request)));

endmodule
