// Liardel-TRG: sliding-window photon-count trigger with ToT histograms and dark-rate servo
module trg #(
    parameter int POSITIONS = 4
) (
    // north: front end
    input  logic [511:0] fe_thermo,
    output logic         fe_clk,
    output logic         fe_dac_valid,
    output logic [5:0]   fe_dac_pixel,
    output logic [7:0]   fe_dac_code,

    // south: serializer
    output logic         ser_clk,
    output logic         ser_valid,
    output logic [55:0]  ser_data,
    input  logic         ser_ready,

    // west: clocks and resets
    input  logic         clk_bp,
    input  logic         clk_loc,
    input  logic         pclk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         presetn,

    // west: APB3
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [13:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // west: test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int SUM_BITS = 6 * POSITIONS * 4;
    localparam int FIRE_BITS = 6 * POSITIONS;

    logic        clk_core;
    logic        reset;

    logic        bus_request;
    logic        bus_write;
    logic [13:0] bus_address;
    logic [31:0] bus_wdata;
    logic        response_valid;
    logic [31:0] response_rdata;
    logic        response_error;

    logic        intake_close;
    logic        hist_idle;

    // clocks, resets, APB and bridge
    trg_system u_system (
        .clk_bp         (clk_bp),
        .clk_loc        (clk_loc),
        .pclk           (pclk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .presetn        (presetn),
        .test_mode      (test_mode),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .clk_core       (clk_core),
        .reset          (reset),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_wdata      (bus_wdata),
        .response_valid (response_valid),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .intake_close   (intake_close),
        .hist_idle      (hist_idle)
    );

    // forwarded clocks for the neighbours' port registers
    trg_clock_buffer u_fe_clk_buffer (
        .clk       (clk_core),
        .clock_out (fe_clk)
    );

    trg_clock_buffer u_ser_clk_buffer (
        .clk       (clk_core),
        .clock_out (ser_clk)
    );

    // scan ends, stitched after synthesis
    assign scan_out = '0;

    // core registers
    logic         trig_enable;
    logic [3:0]   window_length;
    logic [5:0]   threshold;
    logic [7:0]   holdoff;
    logic [255:0] delays;
    logic         word_taken;
    logic         trigger_dropped;

    logic         regs_valid;
    logic [31:0]  regs_rdata;
    logic         regs_error;

    trg_core_regs u_regs (
        .clk             (clk_core),
        .reset           (reset),
        .bus_request     (bus_request),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .response_valid  (regs_valid),
        .response_rdata  (regs_rdata),
        .response_error  (regs_error),
        .word_taken      (word_taken),
        .trigger_dropped (trigger_dropped),
        .trig_enable     (trig_enable),
        .window_length   (window_length),
        .threshold       (threshold),
        .holdoff         (holdoff),
        .delays          (delays)
    );

    // servo behind its gate
    logic        servo_clk;
    logic        servo_clock_request;
    logic        rate_count_enable;
    logic        rate_clear;
    logic [2:0]  rate_select;
    logic        rate_clock_request;
    logic [95:0] rate_counts;

    logic        servo_valid;
    logic [31:0] servo_rdata;
    logic        servo_error;

    trg_clock_gate u_servo_gate (
        .clk         (clk_core),
        .enable      (servo_clock_request | reset),
        .test_enable (scan_en),
        .gated_clock (servo_clk)
    );

    trg_servo u_servo (
        .clk                (servo_clk),
        .reset              (reset),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .response_valid     (servo_valid),
        .response_rdata     (servo_rdata),
        .response_error     (servo_error),
        .count_enable       (rate_count_enable),
        .clear              (rate_clear),
        .select             (rate_select),
        .rate_clock_request (rate_clock_request),
        .rate_counts        (rate_counts),
        .fe_dac_valid       (fe_dac_valid),
        .fe_dac_pixel       (fe_dac_pixel),
        .fe_dac_code        (fe_dac_code),
        .clock_request      (servo_clock_request)
    );

    // eight slices, one per sensor row
    logic [SUM_BITS-1:0]  row_sums [8];
    logic [FIRE_BITS-1:0] row_fire [8];
    logic [7:0]           bank_idle;
    logic [7:0]           bank_valid;
    logic [31:0]          bank_rdata [8];
    logic [7:0]           bank_error;

    for (genvar row = 0; row < 8; row++) begin : g_slice
        trg_slice #(
            .ROW       (row),
            .POSITIONS (POSITIONS)
        ) u_slice (
            .clk                (clk_core),
            .reset              (reset),
            .scan_en            (scan_en),
            .thermo             (fe_thermo[64*row +: 64]),
            .delays             (delays[32*row +: 32]),
            .window_length      (window_length),
            .threshold          (threshold),
            .sums               (row_sums[row]),
            .sums_above         (row_sums[row == 0 ? 0 : row - 1]),
            .sums_below         (row_sums[row == 7 ? 7 : row + 1]),
            .fire               (row_fire[row]),
            .rate_count_enable  (rate_count_enable),
            .rate_clear         (rate_clear),
            .rate_select        (rate_select),
            .rate_clock_request (rate_clock_request),
            .rate_count         (rate_counts[12*row +: 12]),
            .intake_close       (intake_close),
            .bank_idle          (bank_idle[row]),
            .bus_request        (bus_request),
            .bus_write          (bus_write),
            .bus_address        (bus_address),
            .bus_wdata          (bus_wdata),
            .response_valid     (bank_valid[row]),
            .response_rdata     (bank_rdata[row]),
            .response_error     (bank_error[row])
        );
    end

    assign hist_idle = &bank_idle;

    // responses, at most one at a time
    // The banks answer from up to 4 mm away, so the merged response is registered
    // here before the bridge takes it.
    logic        merged_valid;
    logic        merged_error;
    logic [31:0] merged_rdata;

    always_comb begin
        merged_valid = regs_valid | servo_valid | (|bank_valid);
        merged_error = regs_error | servo_error | (|bank_error);
        merged_rdata = regs_rdata | servo_rdata;
        for (int row = 0; row < 8; row++) begin
            merged_rdata = merged_rdata | bank_rdata[row];
        end
    end

    always_ff @(posedge clk_core) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= merged_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        response_error <= merged_error;
        response_rdata <= merged_rdata;
    end

    // patch rows 0 to 5 sit in slices 1 to 6
    logic [36*POSITIONS-1:0] fire;

    for (genvar patch_row = 0; patch_row < 6; patch_row++) begin : g_fire
        assign fire[FIRE_BITS*patch_row +: FIRE_BITS] = row_fire[patch_row + 1];
    end

    // trigger former, E5 and E6
    trg_former #(
        .POSITIONS (POSITIONS)
    ) u_former (
        .clk             (clk_core),
        .reset           (reset),
        .fire            (fire),
        .enable          (trig_enable),
        .holdoff         (holdoff),
        .ser_ready       (ser_ready),
        .ser_valid       (ser_valid),
        .ser_data        (ser_data),
        .word_taken      (word_taken),
        .trigger_dropped (trigger_dropped)
    );

endmodule
