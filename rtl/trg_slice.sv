// One sensor row: its encoders, row sums, patch row, rate counters and histogram bank
module trg_slice #(
    parameter int ROW = 0,
    parameter int POSITIONS = 8
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         scan_en,

    // front end
    input  logic [63:0]                  thermo,

    // configuration
    input  logic [31:0]                  delays,
    input  logic [3:0]                   window_length,
    input  logic [5:0]                   threshold,

    // row sums to and from the neighbouring rows
    output logic [6*POSITIONS*4-1:0]     sums,
    input  logic [6*POSITIONS*4-1:0]     sums_above,
    input  logic [6*POSITIONS*4-1:0]     sums_below,
    output logic [6*POSITIONS-1:0]       fire,

    // rate counters
    input  logic                         rate_count_enable,
    input  logic                         rate_clear,
    input  logic [2:0]                   rate_select,
    input  logic                         rate_clock_request,
    output logic [11:0]                  rate_count,

    // histogram bank
    input  logic                         intake_close,
    output logic                         bank_idle,

    // core register bus
    input  logic                         bus_request,
    input  logic                         bus_write,
    input  logic [13:0]                  bus_address,
    input  logic [31:0]                  bus_wdata,
    output logic                         response_valid,
    output logic [31:0]                  response_rdata,
    output logic                         response_error
);

    // local copies
    // Each slice keeps its own registered copy of the reset, the configuration
    // and the requests addressed to its bank, so no path from the west end
    // crosses the strip in the same cycle as the logic behind it. The copies
    // are kept apart, or synthesis would merge the eight into one flop.
    logic        reset_local;
    logic        intake_close_local;
    logic [31:0] delays_local;
    logic [3:0]  window_length_local;
    logic [5:0]  threshold_local;

    (* keep *) always_ff @(posedge clk) begin
        reset_local <= reset;
        intake_close_local <= intake_close;
        delays_local <= delays;
        window_length_local <= window_length;
        threshold_local <= threshold;
    end

    localparam logic [9:0] BANK_REGISTERS = 10'h040 + 10'(ROW);
    localparam logic [3:0] BANK_WORDS = 4'h8 + 4'(ROW);

    logic        bank_hit;
    logic        bank_request;
    logic        bank_write;
    logic [13:0] bank_address;
    logic [31:0] bank_wdata;

    assign bank_hit = bus_address[13:4] == BANK_REGISTERS || bus_address[13:10] == BANK_WORDS;

    always_ff @(posedge clk) begin
        if (reset_local) begin
            bank_request <= 1'b0;
        end else begin
            bank_request <= bus_request & bank_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (bus_request && bank_hit) begin
            bank_write <= bus_write;
            bank_address <= bus_address;
            bank_wdata <= bus_wdata;
        end
    end

    logic [63:0] hits;
    logic [7:0]  all_high;
    logic [7:0]  tot_valid;
    logic [47:0] tot_value;

    // edge encoders, E1 and E2
    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_pixel
        trg_edge_encoder u_encoder (
            .clk       (clk),
            .reset     (reset_local),
            .thermo    (thermo[8*pixel +: 8]),
            .delay     (delays_local[4*pixel +: 4]),
            .hits      (hits[8*pixel +: 8]),
            .all_high  (all_high[pixel]),
            .tot_valid (tot_valid[pixel]),
            .tot_value (tot_value[6*pixel +: 6])
        );
    end

    // row sums, E3
    trg_row_sum #(
        .POSITIONS (POSITIONS)
    ) u_row_sum (
        .clk           (clk),
        .reset         (reset_local),
        .hits          (hits),
        .window_length (window_length_local),
        .sums          (sums)
    );

    // patch row centred on this row, E4
    if (ROW >= 1 && ROW <= 6) begin : g_patch
        trg_patch_sum #(
            .POSITIONS (POSITIONS)
        ) u_patch_sum (
            .clk         (clk),
            .reset       (reset_local),
            .sums_above  (sums_above),
            .sums_middle (sums),
            .sums_below  (sums_below),
            .threshold   (threshold_local),
            .fire        (fire)
        );
    end else begin : g_no_patch
        assign fire = '0;
    end

    // rate counters behind the slice's own gate
    logic rate_clk;

    trg_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_clock_request | reset_local),
        .test_enable (scan_en),
        .gated_clock (rate_clk)
    );

    trg_rate_counter u_rate (
        .clk          (rate_clk),
        .reset        (reset_local),
        .hits         (hits),
        .all_high     (all_high),
        .count_enable (rate_count_enable),
        .clear        (rate_clear),
        .select       (rate_select),
        .count        (rate_count)
    );

    // histogram bank behind its gate
    logic bank_clk;
    logic bank_clock_request;

    trg_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_clock_request | reset_local),
        .test_enable (scan_en),
        .gated_clock (bank_clk)
    );

    trg_hist_bank #(
        .BANK (ROW)
    ) u_bank (
        .clk            (bank_clk),
        .reset          (reset_local),
        .tot_valid      (tot_valid),
        .tot_value      (tot_value),
        .intake_close   (intake_close_local),
        .bus_request    (bank_request),
        .bus_write      (bank_write),
        .bus_address    (bank_address),
        .bus_wdata      (bank_wdata),
        .response_valid (response_valid),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .clock_request  (bank_clock_request),
        .idle           (bank_idle)
    );

endmodule
