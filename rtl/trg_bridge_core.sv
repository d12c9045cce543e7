// Core half of the APB bridge and master of the core register bus.
// A change of the synchronized request toggle starts one bus transfer with the address and data
// that the APB half holds, and the answer is returned by copying the toggle into the acknowledge.
// Addresses that no unit owns are answered here with an error. A bridge reset from the APB side
// drops the transfer in hand, but a bus request already issued is still waited for, because the
// responders are not reset with the bridge.
module trg_bridge_core (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_toggle,
  input  logic        held_write,
  input  logic [13:0] held_address,
  input  logic [31:0] held_wdata,
  input  logic        bridge_reset_request,
  output logic        acknowledge_toggle,
  output logic [31:0] result_rdata,
  output logic        result_error,
  output logic        bridge_reset_taken,
  output logic        core_in_reset,

  output logic        bus_request,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Crossings into clk_core
  logic request_synced;

  trg_sync u_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  trg_sync u_bridge_reset_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (bridge_reset_request),
    .data_out (bridge_reset_taken)
  );

  // The flag is the source of a crossing into the APB half, so it keeps a flip-flop of its own:
  // synthesis would otherwise merge it with a slice's equal copy of the reset, and the crossing
  // would start at that slice's register.
  (* keep *) always_ff @(posedge clk) begin
    core_in_reset <= reset;
  end

  // Address owners
  logic owned;

  assign owned = held_address[13] || held_address[13:9] == 5'b00001 || held_address[13:8] == 6'b000001
    || held_address[13:7] == 7'b0001000;

  // Transfer control
  logic half_reset;
  logic request_taken;
  logic pending;
  logic outstanding;
  logic start;

  assign half_reset = reset || bridge_reset_taken;
  assign start = !half_reset && request_synced != request_taken && !outstanding;

  always_ff @(posedge clk) begin
    if (half_reset) begin
      request_taken <= 1'b0;
      acknowledge_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      request_taken <= request_synced;
      pending <= owned;
      if (!owned) begin
        acknowledge_toggle <= request_synced;
      end
    end else if (pending && response_valid) begin
      acknowledge_toggle <= request_taken;
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_request <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      bus_request <= start && owned;
      if (start && owned) begin
        outstanding <= 1'b1;
      end else if (response_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Bus fields and answer
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= held_write;
      bus_address <= held_address;
      bus_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !owned) begin
      result_rdata <= '0;
      result_error <= 1'b1;
    end else if (pending && response_valid) begin
      result_rdata <= response_rdata;
      result_error <= response_error;
    end
  end

  // Toggle rule and bus stability
  assert property (@(posedge clk) disable iff (half_reset) !start || acknowledge_toggle != request_synced);
  assert property (@(posedge clk) disable iff (reset)
    !$past(outstanding && !response_valid) || (bus_address == $past(bus_address) && bus_wdata == $past(bus_wdata) && bus_write == $past(bus_write)));

endmodule
