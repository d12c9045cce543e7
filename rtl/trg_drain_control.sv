// Core side of the clock-switch drain
module trg_drain_control (
  input  logic clk,
  input  logic reset,
  input  logic drain_request,
  input  logic hist_idle,
  output logic intake_close,
  output logic drained
);

  logic       requested;
  logic [3:0] tail;
  logic [1:0] closed_for;

  trg_sync u_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (drain_request),
    .data_out (requested)
  );

  // Intake stays closed for 16 cycles after the request falls, which the clock control
  // does once the new source's enable is seen high.
  // The slices register intake_close once more before the banks see it, so the banks'
  // idle is trusted only two cycles after intake closed.
  always_ff @(posedge clk) begin
    if (reset) begin
      closed_for <= '0;
    end else begin
      closed_for <= {closed_for[0], intake_close};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_close <= 1'b0;
      tail <= '0;
      drained <= 1'b0;
    end else begin
      drained <= requested && intake_close && closed_for[1] && hist_idle;
      if (requested) begin
        intake_close <= 1'b1;
        tail <= '0;
      end else if (intake_close) begin
        tail <= tail + 1'b1;
        if (tail == 4'd15) begin
          intake_close <= 1'b0;
        end
      end
    end
  end

endmodule
