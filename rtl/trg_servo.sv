// The dark-rate servo holds the 64 threshold DAC codes and steps them towards a target rate.
// While enabled, it clears the rate counters in the slices, lets them count for 2^G cycles,
// and then reads them back one pixel per cycle through registers at both ends of the long wires.
// Each count is compared with the target and dead band, and every code that moves by one
// within its limits leaves on the DAC port.
// After a core reset, and after an accepted APB code write, the codes concerned are sent unchanged.
module trg_servo (
  input  logic        clk,
  input  logic        reset,
  input  logic        bus_request,
  input  logic        bus_write,
  // Byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        count_enable,
  output logic        clear,
  output logic [2:0]  select,
  output logic        rate_clock_request,
  input  logic [95:0] rate_counts,
  output logic        fe_dac_valid,
  output logic [5:0]  fe_dac_pixel,
  output logic [7:0]  fe_dac_code,
  output logic        clock_request
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    COUNT,
    WALK,
    SEND
  } state_t;

  state_t state;
  state_t state_next;

  // Configuration and status
  logic        enable;
  logic [4:0]  gate_exponent;
  logic [11:0] target;
  logic [11:0] band;
  logic [7:0]  code_min;
  logic [7:0]  code_max;
  logic [7:0]  gates_completed;
  logic        busy;

  logic [7:0]  codes [64];

  assign busy = state == WALK || state == SEND;

  // Address decode
  // A request is decoded in its own cycle and served in the next, because the
  // decode and the write enables of all 64 codes do not fit one cycle together.
  // Address and data stay stable until the response.
  logic       selected;
  logic [6:0] word;
  logic       request_held;
  logic       is_ctrl;
  logic       is_target;
  logic       is_band;
  logic       is_limits;
  logic       is_status;
  logic       is_code;
  logic [3:0] code_word;

  assign selected = bus_request && bus_address[13:9] == 5'b00001;
  assign word = bus_address[8:2];
  assign code_word = word[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= 1'b0;
    end else begin
      request_held <= selected;
    end
  end

  always_ff @(posedge clk) begin
    is_ctrl <= word == 7'h00;
    is_target <= word == 7'h01;
    is_band <= word == 7'h02;
    is_limits <= word == 7'h03;
    is_status <= word == 7'h04;
    is_code <= word[6:4] == 3'b100;
  end

  // Errors and accepted writes
  logic mapped;
  logic exponent_in_range;
  logic bad_write;
  logic error;
  logic write_accepted;
  logic code_write;

  assign mapped = is_ctrl || is_target || is_band || is_limits || is_status || is_code;
  assign exponent_in_range = bus_wdata[12:8] >= 5'd8 && bus_wdata[12:8] <= 5'd20;

  always_comb begin
    bad_write = 1'b0;
    if (is_ctrl && !exponent_in_range) begin
      bad_write = 1'b1;
    end
    if (is_limits && bus_wdata[7:0] > bus_wdata[15:8]) begin
      bad_write = 1'b1;
    end
    if (is_status) begin
      bad_write = 1'b1;
    end
    if (is_code && (enable || state != IDLE)) begin
      bad_write = 1'b1;
    end
  end

  assign error = !mapped || (bus_write && bad_write);
  assign write_accepted = request_held && bus_write && !error;
  // The register decodes are exclusive, so no other register's data check can
  // refuse a code write. Leaving them out keeps the write data out of the write
  // enable of all 64 codes, which did not fit one cycle through them.
  assign code_write = request_held && bus_write && is_code && !enable && state == IDLE;

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = enable;
      read_data[12:8] = gate_exponent;
    end
    if (is_target) begin
      read_data[11:0] = target;
    end
    if (is_band) begin
      read_data[11:0] = band;
    end
    if (is_limits) begin
      read_data[7:0] = code_min;
      read_data[15:8] = code_max;
    end
    if (is_status) begin
      read_data[0] = busy;
      read_data[15:8] = gates_completed;
    end
    if (is_code) begin
      read_data[7:0] = codes[{code_word, 2'd0}];
      read_data[15:8] = codes[{code_word, 2'd1}];
      read_data[23:16] = codes[{code_word, 2'd2}];
      read_data[31:24] = codes[{code_word, 2'd3}];
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_valid <= request_held;
      response_error <= request_held && error;
      response_rdata <= (request_held && !bus_write && !error) ? read_data : '0;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      gate_exponent <= 5'd12;
      target <= 12'd100;
      band <= 12'd10;
      code_min <= 8'h00;
      code_max <= 8'hFF;
    end else if (write_accepted) begin
      if (is_ctrl) begin
        enable <= bus_wdata[0];
        gate_exponent <= bus_wdata[12:8];
      end
      if (is_target) begin
        target <= bus_wdata[11:0];
      end
      if (is_band) begin
        band <= bus_wdata[11:0];
      end
      if (is_limits) begin
        code_min <= bus_wdata[7:0];
        code_max <= bus_wdata[15:8];
      end
    end
  end

  // Gate timer
  // The gate length is taken when the gate starts, so a new exponent written
  // while enabled applies from the next gate.
  logic [19:0] gate_counter;
  logic [19:0] gate_last;
  logic        gate_done;

  assign gate_done = gate_counter == gate_last;

  always_ff @(posedge clk) begin
    if (reset || state == START) begin
      gate_counter <= '0;
    end else if (state == COUNT) begin
      gate_counter <= gate_counter + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      gate_last <= ~(20'hFFFFF << gate_exponent);
    end
  end

  // Walk issue
  // select leaves from the issue register. The slice registers it, registers
  // the chosen counter, and we register the counts on arrival, so the count of
  // an issued pixel is seen three cycles later.
  logic       issue_valid;
  logic [5:0] issue_pixel;
  logic       issue_last;

  assign issue_last = issue_pixel == 6'd63;
  assign select = issue_pixel[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_pixel <= '0;
    end else if (state == COUNT && state_next == WALK) begin
      issue_valid <= 1'b1;
      issue_pixel <= '0;
    end else if (issue_valid) begin
      issue_valid <= !issue_last;
      issue_pixel <= issue_pixel + 6'd1;
    end
  end

  // Walk pipeline
  logic [95:0] counts_held;
  logic [3:0]  walk_valid;
  logic [5:0]  walk_pixel [4];

  always_ff @(posedge clk) begin
    counts_held <= rate_counts;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= '0;
    end else begin
      walk_valid <= {walk_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    walk_pixel[0] <= issue_pixel;
    walk_pixel[1] <= walk_pixel[0];
    walk_pixel[2] <= walk_pixel[1];
    walk_pixel[3] <= walk_pixel[2];
  end

  // Compare with the band
  logic [11:0] pixel_count;
  logic        count_above;
  logic        count_below;

  assign pixel_count = counts_held[12*walk_pixel[2][5:3] +: 12];

  always_ff @(posedge clk) begin
    count_above <= {1'b0, pixel_count} > {1'b0, target} + {1'b0, band};
    count_below <= {1'b0, pixel_count} + {1'b0, band} < {1'b0, target};
  end

  // Code read, shared by the walk and the sends
  // The read address is registered from the next state and the next send pixel,
  // because the state decode ahead of the 64-way code multiplexer and its select
  // fanout did not fit one cycle. It holds what the state and pixel registers
  // select in the same cycle.
  logic [5:0] send_pixel;
  logic [5:0] send_pixel_next;
  logic [5:0] send_last;
  logic [5:0] read_pixel;
  logic [7:0] code_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pixel <= 6'd0;
    end else begin
      read_pixel <= state_next == SEND ? send_pixel_next : walk_pixel[1];
    end
  end

  always_ff @(posedge clk) begin
    code_now <= codes[read_pixel];
  end

  // Code step
  // The stepped code is registered before it is stored and sent, because the
  // limit compare and the write enables of all 64 codes do not fit one cycle.
  logic       step_raise;
  logic       step_lower;
  logic       step_valid;
  logic [5:0] step_pixel;
  logic [7:0] step_code;

  assign step_raise = count_above && code_now < code_max;
  assign step_lower = count_below && code_now > code_min;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= walk_valid[3] && (step_raise || step_lower);
    end
  end

  always_ff @(posedge clk) begin
    step_pixel <= walk_pixel[3];
    step_code <= step_raise ? code_now + 8'd1 : code_now - 8'd1;
  end

  // Code store
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 64; p++) begin
        codes[p] <= 8'h80;
      end
    end else if (code_write) begin
      for (int j = 0; j < 4; j++) begin
        codes[{code_word, j[1:0]}] <= bus_wdata[8*j +: 8];
      end
    end else if (step_valid) begin
      codes[step_pixel] <= step_code;
    end
  end

  // Code sends
  // A send puts out one code per cycle. The code of a pixel is read in the
  // cycle before it leaves, so the pixel register runs one ahead of the port.
  logic send_reading;
  logic send_out;

  assign send_reading = state == SEND;

  always_comb begin
    send_pixel_next = send_pixel;
    if (code_write) begin
      send_pixel_next = {code_word, 2'd0};
    end else if (send_reading) begin
      send_pixel_next = send_pixel + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_pixel <= 6'd0;
      send_last <= 6'd63;
      send_out <= 1'b0;
    end else begin
      send_pixel <= send_pixel_next;
      if (code_write) begin
        send_last <= {code_word, 2'd3};
      end
      send_out <= send_reading;
    end
  end

  // DAC port
  logic [5:0] send_out_pixel;

  always_ff @(posedge clk) begin
    send_out_pixel <= send_pixel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_dac_valid <= 1'b0;
      fe_dac_pixel <= '0;
      fe_dac_code <= '0;
    end else begin
      fe_dac_valid <= step_valid || send_out;
      if (step_valid) begin
        fe_dac_pixel <= step_pixel;
        fe_dac_code <= step_code;
      end else if (send_out) begin
        fe_dac_pixel <= send_out_pixel;
        fe_dac_code <= code_now;
      end
    end
  end

  // Sequence
  logic walk_empty;

  assign walk_empty = !issue_valid && walk_valid == '0 && !step_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (code_write) begin
          state_next = SEND;
        end else if (enable) begin
          state_next = START;
        end
      end
      START: begin
        if (enable) begin
          state_next = COUNT;
        end else begin
          state_next = IDLE;
        end
      end
      COUNT: begin
        if (!enable) begin
          state_next = IDLE;
        end else if (gate_done) begin
          state_next = WALK;
        end
      end
      WALK: begin
        if (walk_empty) begin
          state_next = IDLE;
        end
      end
      SEND: begin
        if (send_pixel == send_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SEND;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gates_completed <= '0;
    end else if (state == WALK && walk_empty) begin
      gates_completed <= gates_completed + 8'd1;
    end
  end

  // Controls to the slices
  // When a gate is cut short, the rate gates close with count_enable still
  // high in the slices. That is harmless because every gate begins with a clear.
  logic rate_active_next;

  assign rate_active_next = state_next == START || state_next == COUNT || state_next == WALK;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b0;
      clear <= 1'b0;
      rate_clock_request <= 1'b0;
    end else begin
      count_enable <= state_next == COUNT;
      clear <= state_next == START;
      rate_clock_request <= rate_active_next;
    end
  end

  // Own clock gate
  assign clock_request = enable || state != IDLE || selected || request_held || response_valid || fe_dac_valid;

  dac_pixel_order: assert property (@(posedge clk) disable iff (reset) !(fe_dac_valid && $past(fe_dac_valid)) || fe_dac_pixel == $past(fe_dac_pixel) + 6'd1);
  walk_only_in_walk: assert property (@(posedge clk) disable iff (reset) !(issue_valid || walk_valid != '0 || step_valid) || state == WALK);

endmodule
