// Clocks, resets, APB slave and bridge
module trg_system (
  input  logic        clk_bp,
  input  logic        clk_loc,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        clk_core,
  output logic        reset,

  output logic        bus_request,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  output logic        intake_close,
  input  logic        hist_idle
);

  // Clock multiplexer
  logic apb_clock;
  logic select_bp;
  logic select_loc;
  // The clears act asynchronously and are also synchronized for their release.
  /* verilator lint_off SYNCASYNCNET */
  logic clear_bp;
  logic clear_loc;
  /* verilator lint_on SYNCASYNCNET */
  logic enable_bp;
  logic enable_loc;
  logic divider_bp;
  logic divider_loc;

  trg_clock_mux u_clock_mux (
    .clk_bp      (clk_bp),
    .clk_loc     (clk_loc),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .presetn     (presetn),
    .select_bp   (select_bp),
    .select_loc  (select_loc),
    .clear_bp    (clear_bp),
    .clear_loc   (clear_loc),
    .enable_bp   (enable_bp),
    .enable_loc  (enable_loc),
    .divider_bp  (divider_bp),
    .divider_loc (divider_loc),
    .clk_core    (clk_core),
    .apb_clock   (apb_clock)
  );

  // Resets
  logic apb_reset;
  logic core_pin_reset;

  trg_reset_sync u_apb_reset (
    .clk     (apb_clock),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  trg_reset_sync u_core_pin_reset (
    .clk     (apb_clock),
    .reset_n (core_rst_n),
    .reset   (core_pin_reset)
  );

  trg_reset_sync #(
    .HOLD_CYCLES (32)
  ) u_core_reset (
    .clk     (clk_core),
    .reset_n (core_rst_n),
    .reset   (reset)
  );

  // APB half
  logic        drain_request;
  logic        drained;
  logic        request_toggle;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_wdata;
  logic        bridge_reset_request;
  logic        acknowledge_toggle;
  logic [31:0] result_rdata;
  logic        result_error;
  logic        bridge_reset_taken;
  logic        core_in_reset;

  trg_apb_slave u_apb_slave (
    .clk                  (apb_clock),
    .reset                (apb_reset),
    .core_pin_reset       (core_pin_reset),
    .test_mode            (test_mode),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .select_bp            (select_bp),
    .select_loc           (select_loc),
    .clear_bp             (clear_bp),
    .clear_loc            (clear_loc),
    .enable_bp            (enable_bp),
    .enable_loc           (enable_loc),
    .divider_bp           (divider_bp),
    .divider_loc          (divider_loc),
    .drain_request        (drain_request),
    .drained              (drained),
    .request_toggle       (request_toggle),
    .held_write           (held_write),
    .held_address         (held_address),
    .held_wdata           (held_wdata),
    .bridge_reset_request (bridge_reset_request),
    .acknowledge_toggle   (acknowledge_toggle),
    .result_rdata         (result_rdata),
    .result_error         (result_error),
    .bridge_reset_taken   (bridge_reset_taken),
    .core_in_reset        (core_in_reset)
  );

  // Core half
  trg_bridge_core u_bridge_core (
    .clk                  (clk_core),
    .reset                (reset),
    .request_toggle       (request_toggle),
    .held_write           (held_write),
    .held_address         (held_address),
    .held_wdata           (held_wdata),
    .bridge_reset_request (bridge_reset_request),
    .acknowledge_toggle   (acknowledge_toggle),
    .result_rdata         (result_rdata),
    .result_error         (result_error),
    .bridge_reset_taken   (bridge_reset_taken),
    .core_in_reset        (core_in_reset),
    .bus_request          (bus_request),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_wdata            (bus_wdata),
    .response_valid       (response_valid),
    .response_rdata       (response_rdata),
    .response_error       (response_error)
  );

  trg_drain_control u_drain_control (
    .clk           (clk_core),
    .reset         (reset),
    .drain_request (drain_request),
    .hist_idle     (hist_idle),
    .intake_close  (intake_close),
    .drained       (drained)
  );

endmodule
