// APB slave with the clock control and the APB half of the bridge to clk_core.
// Addresses below 0x0010 are answered here, and any other access toggles request_toggle with address
// and data held until acknowledge_toggle matches it again. After 256 cycles without that the access
// ends with PSLVERR, and core accesses are refused until the late acknowledge or a reset.
// The clock control watches both sources, starts one after reset and sequences every switch.
module trg_apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_pin_reset,
  // Static: high in scan test, where clk_core runs on scan_clk, the clock of this domain
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Byte offset bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        select_bp,
  output logic        select_loc,
  output logic        clear_bp,
  output logic        clear_loc,
  input  logic        enable_bp,
  input  logic        enable_loc,
  input  logic        divider_bp,
  input  logic        divider_loc,

  output logic        drain_request,
  input  logic        drained,

  output logic        request_toggle,
  output logic        held_write,
  output logic [13:0] held_address,
  output logic [31:0] held_wdata,
  output logic        bridge_reset_request,
  input  logic        acknowledge_toggle,
  input  logic [31:0] result_rdata,
  input  logic        result_error,
  input  logic        bridge_reset_taken,
  input  logic        core_in_reset
);

  localparam logic [31:0] BLOCK_ID = 32'h54524701;

  localparam logic [1:0] WORD_ID = 2'd0;
  localparam logic [1:0] WORD_CLK_SELECT = 2'd1;
  localparam logic [1:0] WORD_CLK_STATUS = 2'd2;
  localparam logic [1:0] WORD_BRIDGE_STATUS = 2'd3;

  // A source whose divider has not changed for 32 cycles counts as stopped
  localparam logic [5:0] QUIET_LIMIT = 6'd32;
  localparam logic [5:0] WATCH_CYCLES = 6'd32;

  localparam logic [2:0] CLOCK_WATCH = 3'd0;
  localparam logic [2:0] CLOCK_START = 3'd1;
  localparam logic [2:0] CLOCK_IDLE = 3'd2;
  localparam logic [2:0] CLOCK_DRAIN = 3'd3;
  localparam logic [2:0] CLOCK_SWITCH = 3'd4;
  localparam logic [2:0] CLOCK_RELEASE = 3'd5;

  // Crossings into this domain
  logic [1:0] divider_synced;
  logic [1:0] enabled_synced;
  logic       acknowledge_synced;
  logic       drained_synced;
  logic       reset_taken_synced;
  logic       core_reset_synced;

  trg_sync #(
    .WIDTH (2)
  ) u_bp_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  ({divider_bp, enable_bp}),
    .data_out ({divider_synced[0], enabled_synced[0]})
  );

  trg_sync #(
    .WIDTH (2)
  ) u_loc_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  ({divider_loc, enable_loc}),
    .data_out ({divider_synced[1], enabled_synced[1]})
  );

  trg_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  ({acknowledge_toggle, drained, bridge_reset_taken, core_in_reset}),
    .data_out ({acknowledge_synced, drained_synced, reset_taken_synced, core_reset_synced})
  );

  // Source monitors
  logic [1:0]      divider_last;
  logic [1:0][5:0] quiet;
  logic [1:0]      runs;

  always_ff @(posedge clk) begin
    divider_last <= divider_synced;
    for (int source = 0; source < 2; source++) begin
      if (reset) begin
        quiet[source] <= QUIET_LIMIT;
      end else if (divider_synced[source] != divider_last[source]) begin
        quiet[source] <= '0;
      end else if (quiet[source] != QUIET_LIMIT) begin
        quiet[source] <= quiet[source] + 1'b1;
      end
    end
  end

  assign runs[0] = quiet[0] != QUIET_LIMIT;
  assign runs[1] = quiet[1] != QUIET_LIMIT;

  // Access decode
  logic       waiting;
  logic       access;
  logic       start;
  logic       local_start;
  logic       core_start;
  logic [1:0] word;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign start = access && !waiting;
  assign local_start = start && apb_paddr[13:4] == '0;
  assign core_start = start && apb_paddr[13:4] != '0;
  assign word = apb_paddr[3:2];

  logic local_error;
  logic select_write;
  logic status_write;
  logic bridge_status_write;

  assign local_error = apb_pwrite && word == WORD_ID;
  assign select_write = local_start && apb_pwrite && word == WORD_CLK_SELECT;
  assign status_write = local_start && apb_pwrite && word == WORD_CLK_STATUS;
  assign bridge_status_write = local_start && apb_pwrite && word == WORD_BRIDGE_STATUS;

  // Switch commands
  logic [2:0] clock_state;
  logic [5:0] watch_count;
  logic       target;
  logic       previous;
  logic       active;
  logic [1:0] select;
  logic [1:0] clear;
  logic       switch_value;
  logic       switch_start;
  logic       switch_refused;

  assign previous = !target;
  assign switch_value = apb_pwdata[0];
  assign switch_start = select_write && clock_state == CLOCK_IDLE && switch_value != target && runs[switch_value];
  assign switch_refused = select_write && (clock_state != CLOCK_IDLE || (switch_value != target && !runs[switch_value]));

  // Clock control
  always_ff @(posedge clk) begin
    if (reset) begin
      clock_state <= CLOCK_WATCH;
      watch_count <= '0;
      target <= 1'b0;
      active <= 1'b0;
      select <= '0;
      clear <= '0;
      drain_request <= 1'b0;
    end else begin
      case (clock_state)
        CLOCK_WATCH: begin
          if (watch_count != WATCH_CYCLES) begin
            watch_count <= watch_count + 1'b1;
          end else if (runs[0]) begin
            target <= 1'b0;
            select[0] <= 1'b1;
            clear[1] <= !runs[1];
            clock_state <= CLOCK_START;
          end else if (runs[1]) begin
            target <= 1'b1;
            select[1] <= 1'b1;
            clear[0] <= 1'b1;
            clock_state <= CLOCK_START;
          end
        end

        CLOCK_START: begin
          if (enabled_synced[target]) begin
            active <= target;
            clock_state <= CLOCK_IDLE;
          end
        end

        CLOCK_IDLE: begin
          if (switch_start) begin
            target <= switch_value;
            clear[switch_value] <= 1'b0;
            drain_request <= 1'b1;
            clock_state <= CLOCK_DRAIN;
          end
        end

        CLOCK_DRAIN: begin
          if (drained_synced || core_reset_synced || !runs[previous]) begin
            select[previous] <= 1'b0;
            select[target] <= 1'b1;
            clear[previous] <= !runs[previous];
            clock_state <= CLOCK_SWITCH;
          end
        end

        // Clear the old source if it stops here, because its enable may still be high and can
        // then only fall through the clear.
        CLOCK_SWITCH: begin
          if (!runs[previous]) begin
            clear[previous] <= 1'b1;
          end
          if (enabled_synced[target] && !enabled_synced[previous] && (drained_synced || core_reset_synced)) begin
            drain_request <= 1'b0;
            active <= target;
            clock_state <= CLOCK_RELEASE;
          end
        end

        CLOCK_RELEASE: begin
          if (!drained_synced) begin
            clock_state <= CLOCK_IDLE;
          end
        end

        default: begin
          clock_state <= CLOCK_WATCH;
        end
      endcase
    end
  end

  assign select_bp = select[0];
  assign select_loc = select[1];
  assign clear_bp = clear[0];
  assign clear_loc = clear[1];

  // Sticky clock status
  logic [1:0] clear_last;
  logic       refused;
  logic       clear_used;

  always_ff @(posedge clk) begin
    clear_last <= clear;
    if (reset) begin
      refused <= 1'b0;
      clear_used <= 1'b0;
    end else begin
      if (switch_refused) begin
        refused <= 1'b1;
      end else if (status_write && apb_pwdata[4]) begin
        refused <= 1'b0;
      end
      if ((clear & ~clear_last) != '0) begin
        clear_used <= 1'b1;
      end else if (status_write && apb_pwdata[6]) begin
        clear_used <= 1'b0;
      end
    end
  end

  // Core clock settling after the APB reset
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic [3:0] settle_count;
  logic       core_clock_settled;

  // The answers from clk_core keep their power-up or pre-reset value until clk_core has run with the
  // request high, so they are ignored for 8 cycles after the clock control has started a source. In
  // test mode clk_core runs on scan_clk, this domain's clock, whatever the clock control does, so
  // the 8 cycles count from the APB reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if ((clock_state == CLOCK_IDLE || test_mode) && !core_clock_settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign core_clock_settled = settle_count == SETTLE_CYCLES;

  // Bridge state
  logic       bridge_idle;
  logic       core_blocked;
  logic       core_resetting;
  logic       bridge_ready;
  logic       launch;
  logic [7:0] timer;
  logic       timed_out;
  logic [15:0] timeouts;

  assign bridge_idle = request_toggle == acknowledge_synced;
  assign core_blocked = core_pin_reset || !core_clock_settled || core_reset_synced;
  assign core_resetting = core_blocked || bridge_reset_request || reset_taken_synced;
  assign bridge_ready = bridge_idle && !core_resetting;
  assign launch = core_start && bridge_ready;
  assign timed_out = waiting && !core_blocked && !bridge_idle && timer == 8'hFF;

  // The core half is reset first, and the request toggle follows one cycle later, so the
  // core half never sees the toggle move without the reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      bridge_reset_request <= 1'b1;
    end else if (core_clock_settled && reset_taken_synced) begin
      bridge_reset_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_reset_request || core_reset_synced) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      held_write <= apb_pwrite;
      held_address <= {apb_paddr[13:2], 2'b00};
      held_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timeouts <= '0;
    end else if (timed_out && timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 1'b1;
    end else if (bridge_status_write) begin
      timeouts <= '0;
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (word)
      WORD_ID: local_rdata = BLOCK_ID;
      WORD_CLK_SELECT: local_rdata[0] = target;
      WORD_CLK_STATUS: local_rdata[6:0] = {clear_used, core_resetting, refused, runs[1], runs[0], clock_state != CLOCK_IDLE, active};
      default: local_rdata[16:0] = {!bridge_idle, timeouts};
    endcase
  end

  // Transfer end
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      waiting <= 1'b0;
      timer <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (local_start) begin
        apb_pready <= 1'b1;
        apb_pslverr <= local_error;
        apb_prdata <= apb_pwrite ? '0 : local_rdata;
      end else if (core_start && !bridge_ready) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (launch) begin
        waiting <= 1'b1;
        timer <= '0;
      end else if (waiting) begin
        if (core_blocked || timed_out) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          waiting <= 1'b0;
        end else if (bridge_idle) begin
          apb_pready <= 1'b1;
          apb_pslverr <= result_error;
          apb_prdata <= held_write || result_error ? '0 : result_rdata;
          waiting <= 1'b0;
        end else begin
          timer <= timer + 1'b1;
        end
      end
    end
  end

  // Toggle rule of the bridge
  assert property (@(posedge clk) disable iff (reset) !launch || request_toggle == acknowledge_synced);
  assert property (@(posedge clk) disable iff (reset)
    !$past(request_toggle != acknowledge_synced) || (held_address == $past(held_address) && held_wdata == $past(held_wdata) && held_write == $past(held_write)));

endmodule
